Pyramid lanes
~~~~~~~~~~~~~

``pyramid`` holds the four ``pyramid_lane`` units, the previous-row buffer
that they share and the ROI table of every lane. It runs on the full-rate
core clock and takes the left rectified stream one pixel per clock. The row
buffer is read at the incoming column and written one clock later, so each
lane sees the current pixel, the pixel to its left and the two pixels above
them in the clock after the stream pixel arrives.

A lane produces at most one scaled pixel per clock. It keeps the ROI whose
scaled columns are being produced (the segment) and the next ROI of the same
row, and it compares the stream column with the next trigger column
``X0 + (u' * st >> 12) + 1`` of the segment. Because a lane's footprints
never overlap, the ROIs of one stream row follow each other from left to
right, and the next one takes over in the clock of the last column of the
current one.

Row schedule
^^^^^^^^^^^^

After ``pair_start`` the lane ranks its ROIs by ``X0`` (rank is the number
of ROIs with a smaller ``X0``, or the same ``X0`` and a lower slot). For
every stream row it then scans its ROIs once and marks, by rank, each ROI
whose next scaled row ``v'`` is formed on that row, that is when
``Y0 + (v' * st >> 12) + 1`` equals the row. The scan writes the marked ROIs
into a row list with ``v'`` and ``fy`` and advances ``v'``. During the row a
loader takes the lowest marked rank and reads its slot, ``X0`` and scale, so
the ROIs start in column order.

The scan for row ``y + 1`` starts as soon as every ROI of row ``y`` has been
loaded, which is usually long before the row ends, and its result becomes
active when the last pixel of row ``y`` has passed.

.. list-table:: Timing conditions of the row schedule
   :header-rows: 1

   * - Step
     - Clocks
     - Condition
   * - ranking after ``pair_start``
     - ``n * (n + 1) + 3`` for ``n`` ROIs, 1,059 at 32
     - ranking and the scan of row 1 end before the last pixel of row 0,
       ``3 * LINE_PERIOD + W + 31 > 1,100``
   * - scan of one row
     - ``n + 4``
     - ends before the last pixel of the row before it
   * - first ROI of a row
     - 4 after the last pixel of the previous row
     - ``LINE_PERIOD >= W + 5``

The rectify unit's own minimum of ``W + 33`` covers the last condition. A
scan that is still running when its row begins is taken late and the lane
reports it (table `Lane overrun`_).

Lane pipeline
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - compare the stream column with the segment's trigger column, step the
       segment by ``st``
   * - 1
     - ``top`` and ``bottom`` as ``16 * a + fx * (b - a)``, one multiplier
       each, and ``cellrow_start`` when the segment begins histogram row
       ``4j``
   * - 2
     - ``16 * top + fy * (bottom - top) + 2048``, one multiplier
   * - 3
     - shift by 12, limit to 255, read the two scaled rows above at
       ``{slot, u'}``
   * - 4
     - write back ``{P(u', v'), P(u', v' - 1)}``, form ``gx`` and ``gy`` of
       column ``u' - 1`` from the last two reads
   * - 5 to 13
     - fold and 8 CORDIC iterations, magnitude and bin
   * - 14
     - add into the partial sums of the cell's histogram row
   * - 15 to 16
     - queue the cell update, read the old cell when its bank is free, add
       and write
   * - 17 to 18
     - ``cellrow_done`` after the last write of the cell row

The gradient of histogram pixel ``(u, v)`` is formed at scaled pixel
``(u + 2, v + 2)``, so a cell row completes with scaled row ``4j + 5``.
``cellrow_start`` for row ``j`` leaves two clocks after the first stream
pixel of scaled row ``4j + 2`` and at least 19 clocks before the first write
of row ``j``. ``cellrow_done`` leaves at least 18 clocks after the last
stream pixel of scaled row ``4j + 5``. A done that meets a start of the same
lane waits one clock, so the two never share a clock.

Band and fetch port
^^^^^^^^^^^^^^^^^^^

Cell row ``j`` of a slot is kept in bank ``j mod 3``, at address
``{slot, i}``, as one 96-bit word with bin ``b`` in bits ``[12b + 11 : 12b]``.
The two complete rows of a block row are therefore always in two different
banks and the accumulating row in the third. A cell is updated once per
histogram row: its four pixels are summed in registers, and the sum is added
to the old word, which is read from the bank in a clock when no fetch uses
that bank's read port. The first histogram row of a cell row writes the sum
without a read.

A fetch of block ``(bx, by)`` reads column ``bx`` of banks ``by mod 3`` and
``(by + 1) mod 3`` in the clock of the request and column ``bx + 1`` in the
next clock. The first pair of cells is held in registers and the answer is
complete two clocks after the request. A fetch presented in the clock of the
``cellrow_start`` that ends its block row is answered from that row, because
the new row's first write comes much later.

Two rules follow from the shared read ports, and the lane reports a breach
of either:

1. A fetch in the clock after another fetch must be the next block of the
   same row (same slot and ``by``, ``bx`` one higher), whose first column is
   the second column of the fetch before it.
2. A cell update needs its bank's read port in one of the clocks before the
   next cell completes. The update queue holds two cells, so two fetches in
   consecutive clocks must be followed by two clocks without a fetch.

The classifier meets both. A job fetches its blocks in order, and a block
buffer becomes free only after the reciprocal divider has finished, so an
engine fetches at most two blocks in consecutive clocks and then waits more
than ten clocks. Note that this is narrower than a fetch in every clock,
which the section `Cell rows and fetches`_ allows.

Lane overrun
^^^^^^^^^^^^

``lane_overrun[n]`` is an output beyond the contract. Lane ``n`` pulses it
for one clock when data of the pair may be wrong.

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect
   * - a fetch that breaks rule 1
     - the answer holds the wrong first column
   * - a cell update that finds the queue full
     - the cell loses the partial sums of one histogram row
   * - a segment, loaded ROI or marked rank left at the end of a row
     - that ROI misses a scaled row (footprint beyond the image, or
       overlapping footprints in one lane)
   * - the scan of a row not ready at its start
     - ROIs of the row start late and may miss columns
   * - a second done while one is held
     - one ``cellrow_done`` is lost

ROI tables
^^^^^^^^^^

Every lane has two ROI tables of 32 entries (``X0``, ``Y0``, scale). As in
the classifier, ``roi_write`` writes the pending table and sets the lane's
pending count to ``roi_slot + 1``, ``roi_commit`` marks it complete, and at
``pair_start`` a committed table becomes active with its counts. Without a
commit the pair runs with no ROIs. ``pair_abort`` does not withdraw a
commit. A write held for two clocks writes the same entry twice, which is
harmless. The step of scale ``k`` is ``round(4096 * 2^(k/6))`` for every
``k`` up to 30. ``pair_start`` and ``pair_abort`` clear the lane's schedule,
pipelines and events, and no event leaves for a slot at or above its lane's
count.

Memories and resources
^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Words
     - Per lane
     - EBRs, four lanes
   * - cell banks, three per lane
     - 512 x 96 (32 slots of 16 cells)
     - 9 EBRs
     - 36
   * - two scaled rows per slot
     - 2,048 x 16 (32 slots of 64 columns)
     - 2 EBRs
     - 8
   * - previous-row buffer, shared
     - 2,048 x 12
     -
     - 2
   * - ROI tables, rank, scaled-row counter and row list
     - 2 x 32 x 27, 32 x 5, 32 x 7, 32 x 16
     - 44 TRELLIS_DPR16X4
     - 0

The pyramid uses 46 EBRs against a budget of 32 and the plan's 38. The
plan's figure counts contents only: three cell rows of 15 cells are 138 kbit
per lane, 7.5 EBRs, and the scaled rows 32 kbit. A cell word of 96 bits
needs three tiles of 36 bits, and a fetch must read two rows while the
third is updated, so each row needs its own tiles and read port. A bank of
480 cells then fills three tiles of 512 words, and three banks take 9 EBRs.

The figures below come from ``yosys`` ``synth_ecp5 -nowidelut`` of
``pyramid`` with the ECP5 library cells, and from ``nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --freq 66.7`` on three seeds
side by side (``tests/unit/pyramid/ooc.sh``). LUTs count a CCU2C as two.

.. list-table:: Resources and timing of the four lanes
   :header-rows: 1

   * - LUT4
     - CCU2C
     - LUTs
     - TRELLIS_COMB (nextpnr)
     - Flip-flops
     - DPR16X4
     - EBR
     - MULT18X18D
     - Fmax, seeds 1, 2, 3
   * - 10,089
     - 1,514
     - 13,117
     - 15,327
     - 6,894
     - 176
     - 46
     - 16
     - 73.4, 72.8, 73.6 MHz

The budget is 12,000 LUTs, 32 EBRs and 24 multipliers, so the LUTs are over
by 1,117 and the EBRs by 14. The fetch answer takes each of its four cells
from one of three banks, a 3:1 multiplexer on 384 bits per lane, which costs
about 770 LUTs per lane at two LUT4 per bit. Each lane uses four multipliers, three
for the resampler and one for the row scan. The slowest path runs from the
row buffer through ``up - up_left`` and the horizontal multiplier.

Verification
^^^^^^^^^^^^

The unit testbench ``tests/unit/pyramid/run_tests.sh`` streams random,
ramp and edge images through the pyramid with the stream timing of the
rectify unit, writes and commits the ROI lists as the ground-plane unit
does, and serves the fetch port as the classifier does: it fetches every
block row from its ``cellrow_done`` on, checks that no row is still open at
the ``cellrow_start`` that ends it, and compares every answer with cells
computed from section `Pyramid lanes`_ in the testbench. It also checks that
every slot starts and completes each cell row once and in order, that no
event comes for a slot outside the list, and that ``lane_overrun`` stays
low.

The cases cover mixed scales, ROIs at all four image corners, side-by-side
ROIs whose footprints are one pixel apart, the same ROI in two lanes, 128
scale-0 ROIs on one row of a 1,920-pixel frame, 32 nearly touching ROIs in
every lane, ROI sizes 8 x 18, 10 x 18 and 15 x 16 cells, writes held for two
clocks, an aborted pair, a pair without a commit, a line period of ``W +
34``, one full-size pair up to scale 23, and the ECP5 RAM wrappers. The
fetch patterns are bursts of two with random gaps, bursts of two with gaps
of exactly two, whole rows in consecutive clocks, and the last block of a
row fetched in the clock of the start that ends it. A small program checks
the testbench's cells against the bit-exact model on 60 random, saturated
and flat ROIs.

A wrong rounding constant or a rounded magnitude in the reference must make
the testbench fail, and so must a fetch that breaks rule 1 and bursts of two
with one idle clock, which break rule 2 and are reported by
``lane_overrun``.
