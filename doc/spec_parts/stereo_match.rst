Stereo matcher pipeline
~~~~~~~~~~~~~~~~~~~~~~~

``stereo_match`` computes section `Stereo matcher`_ as one pipeline that
takes a step on every clock with ``phase`` high and never stalls. A step is
one half-scale column of both views. It comes either from the two half-scale
streams or from the matcher's own step generator, which runs every row on
past its last column and adds the two rows below the image. Every stage
carries the column and row of its data, so you can follow a sample through
the pipeline by its tag.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Steps
     - Work
   * - Line buffers
     - 1
     - Read rows ``y - 4`` to ``y - 1`` of the column and write them back
       shifted by one row, with the new pixel at the bottom.
   * - Census
     - 2
     - 5x5 window of both views and the two 24-bit codes.
   * - Cost
     - 3
     - History of the last ``ND`` right codes, Hamming distance for every
       ``d``, and 24 where ``x - d < 0``.
   * - Aggregation
     - 3
     - Five-wide window and sum for every ``d``, and 127 for columns right of
       the image, which are never a right-image match.
   * - Left winner
     - ``L``
     - Compare-and-select tree over ``ND`` costs, one level per step, with
       ``L = ceil(log2(ND))``.
   * - Right winner
     - 1
     - Running minimum along every diagonal ``x - d``. Slot ``d`` keeps the
       best of ``A(xr + d', d')`` for ``d' <= d``, so slot ``ND - 1`` gives
       ``DR(x - ND + 1)`` in the step of column ``x``.
   * - Left-right check
     - 3
     - Histories of the last ``ND`` left and right winners, the selection of
       ``DR(x - DL(x))`` in two steps, and the comparison.

A row of ``W2`` columns runs on for ``ND + 3`` generated steps, two for the
census window, two for the aggregation window and ``ND - 1`` for the right
winner. Past the right border the census window and the cost stage repeat
their last column, which gives the clamped values of the algorithm without a
multiplexer per bit. At the left border, column 0 is loaded into two window
slots at once. The top rows are clamped by writing row 0 into all four rows
of the line buffer, and the two rows below the image by repeating the last
row from the line buffer.

Boundary
^^^^^^^^

.. list-table:: ``stereo_match`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_half``, ``phase``, ``rst_n``
     - in
     - clock and phase from ``lib_clock_div2``, reset of the core domain
   * - ``cfg_width``, ``cfg_height``
     - in
     - ``W`` and ``H`` of section `Configuration`_
   * - ``pair_start``, ``pair_abort``
     - in
     - timeline pulses, which clear every pipeline stage and the generator
   * - ``half_left_*``, ``half_right_*``
     - in
     - ``valid``, ``x[9:0]``, ``y[9:0]``, ``data[11:0]`` of both
       ``rectify`` units
   * - ``disp_valid``, ``disp_x[9:0]``, ``disp_y[9:0]``, ``disp_value``,
       ``disp_ok``
     - out
     - the disparity stream, ``disp_value`` with ``ceil(log2(ND))`` bits
   * - ``stream_error``
     - out
     - the two streams differ in ``valid``, ``x`` or ``y``, or a half-scale
       sample arrived while the generator was running. It stays set until
       the next ``pair_start``.

``pair_start`` and ``pair_abort`` come from the full-rate core timeline. They
must be held for two core clocks at this boundary, because a one-clock pulse
falls between two divided clock edges half of the time. The half-scale
streams follow the same rule, which ``rectify`` meets by holding every sample
for two clocks. ``disp_valid`` is gated with ``phase``, so it is high in one
core clock per sample on the FPGA.

The disparity stream leaves in raster order, every half-scale pixel exactly
once. The matcher needs no setting besides ``W`` and ``H``, and the line
buffers need no clearing between pairs.

Timing in line periods
^^^^^^^^^^^^^^^^^^^^^^

A step takes two core clocks. Disparity row ``r`` is computed while half row
``r + 2`` arrives, in line period ``2r + 8``. Its last sample leaves
``2 * ND + 2 * L + 30`` core clocks after the last sample of half row
``r + 2`` (170 clocks at 64 levels, 184 at 70). At full size the half row
ends 1,952 clocks into its line period (section `Rectify pipeline`_), so
every row is complete inside line period ``2r + 8``.

The last two rows are generated right after the last half row (half row
``H2 - 1`` in line period ``H + 2``), from the line buffers. Each takes
``W2 + ND + 3`` steps, so the last disparity sample leaves
``2 * W + 6 * ND + 2 * L + 42`` core clocks after the last half-scale sample,
which is 4,278 clocks at full size and 64 levels. It leaves in line period
``H + 4``, and the matcher is idle from line period ``H + 5`` on. The
ground-plane fit can therefore start in line period ``H + 5``.

The generator must finish a row before the next half row starts, which
requires::

    2 * LINE_PERIOD >= W + 2 * ND + 6

At full size this is 5,880 against 2,054 clocks. Short test frames with
``W`` below ``2 * ND`` need a line period well above ``W``. A row that
arrives too early raises ``stream_error`` and the row's disparities are
wrong.

Memories and resources
^^^^^^^^^^^^^^^^^^^^^^

Each view has one ``lib_ram_1r1w`` of 1,024 words of 48 bits (four rows of
12 bits), which maps to three DP16KD tiles. No other memory is used. The
histories of the right codes and winners are registers, because every stage
reads all ``ND`` entries in each step.

The figures below come from ``yosys`` ``synth_ecp5 -nowidelut`` of
``stereo_match`` with the ECP5 library cells, and from ``nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --freq 66.7`` on three seeds
side by side. LUTs count a CCU2C as two.

.. list-table:: Resources and timing
   :header-rows: 1

   * - ND
     - LUT4
     - CCU2C
     - LUTs
     - TRELLIS_COMB (nextpnr)
     - Flip-flops
     - EBR
     - Fmax, seeds 1, 2, 3
   * - 64
     - 6,737
     - 1,578
     - 9,893
     - 11,681
     - 8,957
     - 6
     - 132.4, 132.9, 132.5 MHz
   * - 70
     - 7,252
     - 1,692
     - 10,636
     - 12,568
     - 9,925
     - 6
     - 131.5, 127.7, 128.4 MHz

The budget is 14,000 LUTs and 20 EBRs. Every path is closed as a
single-cycle path at 66.7 MHz, so the matcher does not rely on the two-clock
spacing of its steps. The slowest path runs from the line buffer output
through the write-back multiplexer into the line buffer input.

Verification
^^^^^^^^^^^^

The unit testbench ``tests/unit/stereo_match/run_tests.sh`` drives both
half-scale streams with the timing of section `Rectify and half scale`_ and
compares every disparity and check flag with its own reference of section
`Stereo matcher`_. It covers random, shifted, flat, tied, ramp and
checkerboard images at 160 by 40 and at 960 by 8 half-scale pixels, a clock
with a toggling phase and a divided clock with the phase tied high, gaps in
the stream, an aborted pair, the smallest frame (4 by 2), the shortest line
period and one below it, 70 levels, and the ECP5 RAM wrappers. It also checks
the latency limits above and the raster order. Two deliberately wrong
references (largest ``d`` on ties, no ``x >= ND - 1`` margin) must make it
fail.
