Open-window pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi model ``model/murphi/window_rmw.m`` checks one engine's
read-modify-write of its open-window bank, clock by clock, as section
`Open-window pipeline`_ states it. You run it with ``make model``, together
with the pair-buffer model, and ``make model-mutants`` checks that each
planted fault is caught.

The model holds the bank, the pipeline registers from issue to cycle 9 with
the bypass flag of every pair, the RAM read data register, the bypass
register and the clearing sweep. In every clock the issue stage takes a pair
of any window that has blocks left, or nothing. An idle clock stands for
every stall and for a FEAT, because a FEAT never uses the bank. The blocks of
a window are issued in increasing ``q``. A pair end or abort can come at any
time in a pair, and the next pair start at any time after it. The bank holds
unknown data after reset until the first sweep has cleared it, and a read of
the address written in the same clock returns an undefined value, as the
``lib_ram_1r1w`` model does.

The score is kept as the set of partials added to the entry, so a lost or
repeated partial is seen at once. A generation bit tells the windows of
consecutive camera pairs apart.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Model
   * - bank entries (windows)
     - 2
   * - blocks per window
     - 3, so a window closes in the update of the pair whose old count is 2
   * - pipeline
     - issue to cycle 9 as specified, entry read in cycle 8
   * - drain before the sweep
     - 12 clocks

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - every partial is added exactly once
     - assertion on every add, and an invariant that each entry holds
       exactly the partials issued to it whenever the pipeline is empty
       inside a pair
   * - a window closes after its last block, and once
     - assertions on every close
   * - no undefined RAM value is used
     - assertions on the RAM data and the bypass register taken in cycle 9,
       and on the data that the sweep counts
   * - no read and write of one address in one clock
     - assertion on every RAM access, pairs and sweep together
   * - ``CLF_UNFINISHED`` counts exactly the windows left open at
       ``pair_end``
     - assertion on every entry that the sweep reads after a pair end

.. list-table:: Result
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - pipeline as specified
     - 5,386,939
     - 12,059,309
     - 13 s
     - no error

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Caught by
   * - no bypass flag, every pair reads the bank in cycle 8
     - read and write of one address in one clock
   * - the closing pair writes its count back instead of zero
     - no partial lost
   * - the window closes one block early
     - window closed before its last partial
   * - the sweep starts 8 clocks after the pair end instead of 12
     - read and write of one address in one clock
   * - the bypass register keeps the entry read instead of the one written
     - no partial lost

The model shows that the pipeline needs no other stall or bypass than those
specified. Because an address is never reused inside a pair, the zero written
at a close matters only for ``CLF_UNFINISHED``.

The model leaves out the partial values, the bias and threshold, the weight
RAM, the features and the fetch, the second engine, which has its own bank
and never shares a window, and the record FIFO. It assumes that a pair lasts
longer than a clearing, and it does not reuse an address inside a pair.
