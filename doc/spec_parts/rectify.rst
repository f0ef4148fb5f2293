Rectify pipeline
~~~~~~~~~~~~~~~~

Each ``rectify`` unit runs on the full-rate core clock. It writes the
incoming source row into one of six row buffers and, in the same line
period, resamples rectified row ``y = line_index - 3`` from the five rows
written before it. Rectified pixels leave one per clock. The 2x2 average is
formed on the fly from the pixel pairs of the even row, kept in a half-row
buffer, and the pairs of the odd row.

The offsets follow section `Rectify and half scale`_ exactly, but they are
computed with one multiplier. At the start of a row, and then one grid cell
ahead of the output, the unit reads the two nodes above and below the row
and forms ``v = 64 * N0 + fy * (N1 - N0)`` for ``dx`` and ``dy``. Along the
row, the sum ``(64 - fx) * v0 + fx * v1`` grows by ``v1 - v0`` per pixel, and
it runs on into the next cell without a correction. The bilinear weights are
applied as ``16 * S0 + a * (S1 - S0)``, which equals the formula and takes
one multiplier per product.

Boundary
^^^^^^^^

.. list-table:: ``rectify`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``, ``phase``
     - in
     - core clock, core reset, and the phase of ``lib_clock_div2``
   * - ``cfg_width``, ``cfg_height``
     - in
     - ``W`` and ``H`` of section `Configuration`_
   * - ``pair_start``, ``pair_abort``, ``line_start``, ``line_index``,
       ``pix_valid``, ``pix_x``
     - in
     - the core timeline
   * - ``pix_data[11:0]``
     - in
     - ``pix_left`` or ``pix_right``
   * - ``grid_wr_en``, ``grid_wr_index[9:0]``, ``grid_wr_data[31:0]``
     - in
     - remap grid writes in the word format of section
       `Rectify and half scale`_
   * - ``rect_valid``, ``rect_x[10:0]``, ``rect_y[10:0]``,
       ``rect_data[11:0]``
     - out
     - the rectified view ``R``
   * - ``half_valid``, ``half_x[9:0]``, ``half_y[9:0]``,
       ``half_data[11:0]``
     - out
     - the half-scale view ``Q``

The unit takes the row number of every source pixel from ``line_index``, so
``pix_y`` is not a port. The grid must be written only while the core is
idle between pairs, because a write to the node being read gives an unknown
value in the ASIC RAM model. ``pair_start`` and ``pair_abort`` stop the row
in progress and clear every output.

Timing
^^^^^^

.. list-table:: Output timing, counted from the ``line_start`` of the line period
   :header-rows: 1

   * - Sample
     - Line period
     - Clocks after ``line_start``
   * - ``R(x, y)``
     - ``y + 3``
     - ``31 + x``
   * - ``Q(x, y)``
     - ``2y + 4``
     - held in ``33 + 2x`` and ``34 + 2x``

``half_valid`` is the two-clock hold gated with ``phase``. On the FPGA it is
therefore high in one clock per sample, and on the ASIC, where ``phase`` is
tied high, exactly one divided clock edge falls in the hold. The last
half-scale sample of a row must leave inside its line period, which
requires::

    LINE_PERIOD >= W + 33

At full size this is 1,953 against 2,940 clocks.

Memories and resources
^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Memories of one unit
   :header-rows: 1

   * - Memory
     - Words x bits
     - Count
     - EBR
   * - Source rows, even and odd column banks
     - 1,024 x 12
     - 12
     - 12
   * - Remap grid, ``dy`` (6 bits) and ``dx`` (10 bits)
     - 1,024 x 16
     - 1
     - 1
   * - Half-row pair sums of the even row
     - 1,024 x 13
     - 1
     - 1

A bank holds 960 pixels of 12 bits, which needs one EBR in the 1,024 x 18
mode, so the six source rows take 12 EBRs on their own. With the grid and
the half-row buffer a unit uses 14 EBRs, two more than its budget of 12, and
both units use 28 against 24. A source row cannot share a tile with another
row, because all rows are read at the same data-dependent column in every
clock while the incoming row is written at another.

The figures below come from ``yosys`` ``synth_ecp5 -nowidelut`` of
``rectify`` with the ECP5 library cells, and from ``nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --freq 66.7`` on three seeds
side by side. LUTs count a CCU2C as two.

.. list-table:: Resources and timing of one unit
   :header-rows: 1

   * - LUT4
     - CCU2C
     - LUTs
     - TRELLIS_COMB (nextpnr)
     - Flip-flops
     - EBR
     - MULT18X18D
     - Fmax, seeds 1, 2, 3
   * - 604
     - 223
     - 1,050
     - 1,206
     - 777
     - 14
     - 4
     - 98.8, 95.3, 96.9 MHz

The budget of a unit is 2,200 LUTs, 12 EBRs and 4 multipliers. The slowest
path runs from a source row buffer through the neighbour selection into the
subtraction ``S1 - S0``.

Verification
^^^^^^^^^^^^

The unit testbench ``tests/unit/rectify/run_tests.sh`` loads a remap grid
(random, smooth, alternating extremes with ``dy`` outside its range, or
zero), drives the core timeline and compares every rectified and half-scale
sample with its own reference of section `Rectify and half scale`_. It checks
the line period and clock of every sample from the table above, the phase
gating and the two-clock hold, an aborted pair, the shortest line period and
one below it, the smallest frame (8 by 4), a full-size pair, and the ECP5
RAM wrappers. A reference with
the wrong rounding constant must make it fail.
