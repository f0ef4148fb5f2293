Window classifier
-----------------

``window_clf`` contains two engines and a shared output stage. Engine 0
serves lanes 0 and 1 and engine 1 lanes 2 and 3, so an engine owns 64 slots
(slot ``s`` of its first lane and ``32 + s`` of its second) and no window is
ever seen by both. Each engine fetches blocks from its lanes, turns them into
features, and then adds one (block, window) pair per clock into its own
open-window bank. A closed window leaves the engine as a record of lane,
slot, ``i``, ``j``, score and decision. The output stage merges both engines,
looks up the ROI of the window and computes the window position.

Ports
~~~~~

The ROI list, the cell-row and fetch signals and the closed-window stream
keep the names of section `Core units and their boundaries`_. Per-lane
fields are packed as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Lane ``n``
   * - ``cellrow_done``, ``cellrow_start``, ``fetch_valid``
     - 4
     - bit ``n``
   * - ``cellrow_slot``, ``cellrow_index``, ``fetch_slot``, ``fetch_row``
     - 20
     - ``[5n + 4 : 5n]``
   * - ``fetch_column``
     - 16
     - ``[4n + 3 : 4n]``
   * - ``fetch_data``
     - 1,536
     - ``[384n + 383 : 384n]``

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and the core reset
   * - ``pair_start``, ``pair_end``, ``pair_abort``
     - in
     - core timeline
   * - ``cfg_roi_width[3:0]``, ``cfg_roi_height[4:0]``
     - in
     - ROI size in cells, 8 to 15 and 16 to 18, otherwise no job is taken
   * - ``cfg_clf_bias[31:0]``, ``cfg_clf_threshold[31:0]``
     - in
     - classifier bias and threshold
   * - ``weight_wr_en``, ``weight_wr_index[11:0]``, ``weight_wr_data``
     - in
     - host weight write, index ``q * 32 + k``, data ``WEIGHT_BITS`` wide
   * - ``clf_overruns[15:0]``, ``clf_unfinished[15:0]``
     - out
     - counters ``CLF_OVERRUNS`` and ``CLF_UNFINISHED``

The parameters are ``WEIGHT_BITS`` (12) and ``WEIGHT_INIT_FILE``.
``roi_count`` and ``roi_dropped`` are not used by the classifier, which
counts the slots of each lane from ``roi_write``.

Engine sizes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Memory
   * - weight RAM, one copy per engine
     - 105 words (``q``) of 32 weights, ``32 * WEIGHT_BITS`` bits a word
     - ``lib_ram_1r1w``, 11 EBRs at 12-bit weights, 8 at 9-bit
   * - open-window bank, one per engine
     - 2,048 entries of 39 bits (32-bit score, 7-bit block count)
     - ``lib_ram_1r1w``, 5 EBRs as 2,048 x 9 tiles
   * - ROI table, shared
     - 256 entries of 27 bits (``X0``, ``Y0``, scale), two banks of four
       lanes of 32 slots
     - ``lib_ram_1r1w``, 1 EBR
   * - record FIFO of engine 1
     - 16 entries of 45 bits
     - ``lib_ram_1r1w``, LUT RAM
   * - job queues, two per engine
     - 64 entries of 10 bits (slot, block row)
     - ``lib_ram_1r1w``, LUT RAM
   * - last ``cellrow_start`` of each slot, per engine
     - 64 slots of 6 bits
     - registers
   * - block and feature buffers, per engine
     - two of each, 32 x 12 and 32 x 8 bits
     - registers
   * - multipliers
     - 32 per engine
     - MULT18X18D

The unit therefore takes 33 EBRs at 12-bit weights (27 at 9-bit) and 64
multipliers. The open-window address is ``{lane bit, slot[4:0], j[1:0],
i[2:0]}``, which holds the 24 windows of the largest ROI (15 by 18 cells),
and addresses with ``j = 3`` are never used. The weight word ``q`` holds
``WEIGHT[q][k]`` in bits ``[WEIGHT_BITS * k + WEIGHT_BITS - 1 : WEIGHT_BITS
* k]``. Its initialization file therefore has 105 lines of ``8 *
WEIGHT_BITS`` hex digits, weight 31 first, and it is generated from the
3,360-line weight file. The 32 multipliers of an engine compute the 32
products of a pair and, in one extra clock per block, the 32 products ``a[k]
* r`` of the features.

Block scheduling
~~~~~~~~~~~~~~~~

A ``cellrow_done`` with index ``c >= 1`` queues block row ``c - 1`` of its
slot as a job in the 64-entry job queue of its lane. Each slot also keeps
the index of its last ``cellrow_start``, tagged with the pair, so that
``pair_start`` retires every slot at once. The engine takes the oldest job
of one lane, then of the other when both queues hold jobs, and runs one job
at a time. Jobs are taken only between ``pair_start`` and ``pair_end`` or
``pair_abort``, and both events empty the queues. Events for a slot at or
above its lane's count, and ``cellrow_done`` indexes at or above ``RH``, are
ignored. A lane must not pulse ``cellrow_done[n]`` and ``cellrow_start[n]``
in the same clock, because both use the same fields.

A job fetches the blocks ``bx = 0`` to ``RW - 2`` of its row in that order,
one fetch per block and never twice. Every block of a row belongs to at
least one window, so all of them are needed. For each block the engine
issues its pairs with ``j`` ascending and, within one ``j``, ``i``
ascending, over ``i`` from ``max(0, bx - 6)`` to ``min(bx, RW - 8)`` and
``j`` from ``max(0, by - 14)`` to ``min(by, RH - 16)``. The pair uses weight
word ``q = (by - j) * 7 + (bx - i)``. Jobs, blocks and pairs of one engine
therefore reach every window in increasing ``q``, and window ``(i, j)``
closes at its first pair in block ``(i + 6, j + 14)``.

A fetch is decided one clock before it is presented, and a
``cellrow_start`` in the deciding clock already stops it. A fetch presented
in the clock of the ``cellrow_start`` pulse that ends its block row must
therefore still be answered from that row by the lane.

Block row ``by`` leaves the band at the ``cellrow_start`` with index ``by +
3``. The engine adds one to ``CLF_OVERRUNS`` when it takes a job whose row
has already left, when the row of the running job leaves before its last
fetch, and when a job arrives at a full queue. The rest of such a row is not
fetched, and the windows that needed it never reach 105 blocks and are
counted in ``CLF_UNFINISHED`` at ``pair_end``. A job still queued at
``pair_end`` is dropped without counting.

Features
~~~~~~~~

Each engine has two block buffers, used in turn. A block buffer holds the 32
raw values ``a[k]`` of a fetched block, its sum ``n`` and the reciprocal
``r``. The answer of the lane is registered at the boundary, the sum takes
two more clocks, and one serial divider per engine computes ``r = (1 << 22)
/ (n + 64)`` by restoring division, two quotient bits per clock, in 9
clocks. A fetch is issued only when a block buffer is free, and a buffer is
freed when the feature operation of its block issues.

The feature operation (FEAT) of a block takes one issue slot of the pipeline
below. Its multipliers compute ``a[k] * r``, and the 32 features ``(a[k] *
r) >> 14`` are written into the feature buffer of the block at the end of
cycle 3. There are two feature buffers, used by blocks in turn. Note that
``a[k] <= n`` gives ``a[k] * r < 1 << 22``, so the ``min(255, ...)`` of the
feature formula never acts and is not built.

Open-window pipeline
~~~~~~~~~~~~~~~~~~~~

One operation enters the pipeline per clock at the issue stage. It is a FEAT
of a block, or a pair of a block and a window. Every stall happens at issue,
and once issued an operation moves one stage per clock to the end, so two
operations that entered in consecutive clocks are in consecutive stages in
every later clock. Cycles are counted from the issue clock of the
operation.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - issue
     - choose the operation, register it with its weight address ``q``,
       window address and bypass flag
   * - 1
     - weight read
     - present ``q`` to the weight RAM, register the multiplier ``A``
       operands (feature buffer for a pair, block buffer for a FEAT)
   * - 2
     - operands
     - weight RAM data valid (one clock of read latency), register the
       ``B`` operands (weights for a pair, ``r`` for a FEAT)
   * - 3
     - multiply
     - 32 products registered, and a FEAT writes its features
   * - 4 to 7
     - tree
     - four levels of two-input adds, 32 products down to 2 sums
   * - 8
     - tree, entry read
     - last add gives the block partial, and the window address goes to the
       open-window bank unless the bypass flag is set
   * - 9
     - update
     - entry (RAM data after one clock of read latency, or the bypass
       register) plus partial and count plus one, written back, or written
       as zero when it closes, and the bypass register loaded with the value
       written
   * - 10
     - close 1
     - add ``cfg_clf_bias`` (modulo 2^32)
   * - 11
     - close 2
     - compare with ``cfg_clf_threshold`` (signed)
   * - 12
     - record
     - the record leaves the engine

Bypass. A pair issued in the clock right after a pair to the same window
carries the bypass flag. In cycle 8 it reads nothing, because in that clock
the pair ahead of it writes the same entry in its cycle 9, and the RAM would
return an undefined value. In cycle 9 it takes the entry from the bypass
register, which holds exactly what the pair ahead wrote. A pair two or more
clocks behind reads the RAM after that write has completed and needs no
bypass. A same-address read and write in one clock therefore never happens.
FEAT operations and idle issue clocks break the chain, because the flag is
set only for two pairs issued in consecutive clocks. The sum of 3,360
products of 8-bit features and 12-bit weights stays within the 32-bit
score, so only the bias addition can wrap.

Stalls. Issue waits while any of these holds:

1. No FEAT is ready, and no block has its features ready and pairs left.
2. A pair of a block would issue less than 3 clocks after its FEAT.
3. A FEAT would overwrite a feature buffer whose block still has pairs to
   issue.
4. A weight write is in progress (three clocks, both engines).
5. The bank is being cleared.
6. The engine is outside a pair, from ``pair_end`` or ``pair_abort`` to the
   next ``pair_start``.
7. The record FIFO of engine 1 holds more than 2 records (engine 1 only).

FEAT has priority over a pair in the same clock. Pairs of a block issue in
block order, after every pair of the block before.

Closing. A window closes in cycle 9 of the pair whose old count is 104.
That pair writes the entry as zero, so the entry is clear for the next pair,
and the window record continues through cycles 10 to 12. Because the windows
of an engine receive blocks in increasing ``q``, the closing pair is the one
of block ``q = 104``. Engine 1 records pass a 16-entry FIFO, which is read in
clocks in which engine 0 has no record, and engine 0 records wait one clock
beside it. At most 12 operations of engine 1 are between issue and the FIFO,
so holding issue while the FIFO has more than 2 records means that no record
is lost.

Clearing. At ``pair_end`` or ``pair_abort`` an engine drops every job, block
and operation not yet issued, waits 12 clocks until its pipeline is empty,
and then reads and writes zero to each of the 2,048 entries, one per clock,
each write one clock after its read. At ``pair_end`` every entry with a
nonzero count is added to ``CLF_UNFINISHED``. At ``pair_abort`` the entries
are cleared without counting. The same clearing runs once after reset. A
clearing takes 2,063 clocks. It may overlap the start of the next pair,
because issue waits for it and no block becomes fetchable in the first line
periods of a pair.

Weight writes. The classifier reads word ``q`` from the weight RAM of
engine 0, replaces weight ``k`` and writes the word into both copies, which
takes three clocks and stalls issue in both engines. Writes must be at least
four clocks apart. A write that comes sooner is ignored, and so is a write
with an index of 3,360 or more.

Output stage and counters
~~~~~~~~~~~~~~~~~~~~~~~~~

The output stage takes one record per clock from the merge, reads the
active ROI table at ``{lane, slot}`` and computes in four clocks::

    win_x      = X0 + (((4 * i + 1) * st) >> 12)
    win_y      = Y0 + (((4 * j + 1) * st) >> 12)
    win_width  = st >> 7
    win_height = st >> 6

with ``st = STEP[scale]``. ``win_score`` is the score with the bias, and
``win_detect`` is set when it is at least ``cfg_clf_threshold``.

The ROI table has two banks. ``roi_write`` writes the pending bank and sets
the count of its lane to ``roi_slot + 1``, ``roi_commit`` marks the bank
complete, and at ``pair_start`` a complete bank becomes active. Without a
commit the pair runs with no ROIs.

.. list-table::
   :header-rows: 1

   * - Counter
     - Width
     - Counts
   * - ``CLF_OVERRUNS``
     - 16, saturating
     - block rows whose fetch window ended before all their blocks were
       fetched
   * - ``CLF_UNFINISHED``
     - 16, saturating
     - windows with at least one block still open at ``pair_end``

Both counters are cleared only by the core reset.

Throughput
~~~~~~~~~~

In the worst row, 128 scale-0 ROIs of 10 by 18 cells side by side, a middle
block row gives each engine 64 x 63 = 4,032 pairs and 64 x 9 = 576 FEATs,
so 4,608 issue clocks. The blocks themselves arrive more slowly, because the
serial divider takes 10 clocks per block and each block buffer is held for
more than 20 clocks from fetch to FEAT. A block row of 576 blocks therefore
takes about 6,300 clocks, against the 11,760 clocks for which it stays
fetchable. The unit testbench measures 6,325 clocks from the first
``cellrow_done`` of a block row to its last fetch, with at least 6,736
clocks left before the ``cellrow_start`` that ends it, and no overrun.

An engine fetches at most two blocks in consecutive clocks, both of one
row, and then waits for a block buffer, which takes more than ten clocks.
The fetch port rules of the lanes therefore hold.
