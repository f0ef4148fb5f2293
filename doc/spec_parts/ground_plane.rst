Ground plane unit
-----------------

``ground_plane`` sits behind the clock divider and does all of its work on
the divided clock. In this section a tick is one divided cycle, which is two
core clocks. The unit builds both histograms while the disparity stream runs,
and after the last sample of the pair it reads and clears them, fits the
road, orders the proposals, places the ROIs and writes the ROI list. The
list is committed when the pair ends normally, so an aborted pair leaves no
ROIs.

Pipeline
~~~~~~~~

A disparity sample is taken in two ticks. The first tick registers the
sample and reads both histogram RAMs at ``bin * ND + d``. The second tick
compares ``d`` with the road of the plane in force, adds one with
saturation at 511 and writes the count back. A sample can arrive in every
tick, so a sample that hits the address written in the previous tick takes
its count from the write register instead of the RAM. The V-disparity RAM is
read only for columns that are a multiple of 4.

The road limit is ``(A * b + B + (U_MARGIN << 16)) >> 16``. The margin is
added to ``B`` when the plane is selected at ``pair_start``, which gives the
same result as adding it after the shift.

The sample at ``(W2 - 1, H2 - 1)`` starts the work, which runs in these
steps:

1. Read and clear. One pass reads address ``bin * ND + d`` of both RAMs, one
   per tick, for ``max(NB, NC)`` bins, and writes zero behind the read. The
   V side forms ``m(b)`` and ``dm(b)`` and adds the fit point to the sums
   (``b * b`` is kept as a running square). The U side forms ``mu(c)`` and
   ``du(c)`` and decides column ``c - 1`` when ``mu(c)`` is known. The last
   column is decided against zero after the pass. Proposals are stored in
   column order.
2. Fit. A serial engine forms the four products and the two C divisions of
   section `Ground plane and proposals`_ from magnitudes, with one bit per
   tick. It applies the failure rules and the clamps.
3. Foot table. One sweep over the bins with ``road(b)`` kept as a running
   sum finds ``bf`` for every disparity under the plane after the fit. It
   takes ``NB + ND`` ticks and holds for any sign of ``A``.
4. Ordering. For every disparity from ``ND - 1`` down to
   ``PROP_MIN_DISPARITY``, the stored proposals are scanned in column order,
   so they leave by descending ``du`` and then ascending ``c``.
5. Placement. For each proposal the unit looks up the scale, forms the three
   spans with one multiplier, checks the size, clamps the origin and then
   compares the footprint with every ROI placed so far, one per tick. That
   scan gives the duplicate flag and the overlap flag of each lane. The ROI
   goes to the first lane with room and no overlap. Every proposal gives one
   trace event of type 5.
6. Commit. ``roi_commit`` with ``roi_count`` and ``roi_dropped`` follows
   ``pair_end`` by one tick, or the end of placement when ``pair_end`` came
   first. The fit result becomes the plane for the next pair and the pair's
   counts are added to the counters at the same time.

Every output is registered on the divided clock, so ``roi_write``,
``roi_commit`` and ``trace_valid`` are high for exactly one tick (two core
clocks on the FPGA). A consumer on the full core clock must take each of
them once. The inputs ``pair_start``, ``pair_end``, ``pair_abort`` and
``sod_wr_en`` must likewise be held for one whole tick, as the disparity
stream is.

Proposal cap
~~~~~~~~~~~~

Two neighbouring bins can never both be proposed, because ``c`` needs
``mu(c) >= mu(c + 1)`` and ``c + 1`` needs ``mu(c + 1) > mu(c)``. A frame
therefore has at most ``ceil(NC / 2)`` proposals, which is 120 at 1,920
pixels and 128 at the widest frame that the 11-bit ``WIDTH`` allows (2,040
pixels). The cap of 128 and drop reason 4 can never take effect, so the
proposal list holds exactly 128 entries and has no cap check.

Pairs that do not end normally
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default plane is used for the first pair after a core reset and after an
empty pair, an aborted pair or a pair whose work was cut short. The table
below lists what the unit does in each case.

.. list-table::
   :header-rows: 1

   * - Event
     - Action
   * - core reset
     - clears both RAMs over their full size (``max(MAX_BINS, MAX_COLUMNS) * ND``
       ticks), the counters and the scale table, which returns to the
       default of section `ROI placement and lane packing`_
   * - ``pair_abort`` during accumulation
     - clears the RAMs over the current geometry, no commit
   * - ``pair_abort`` during the work
     - the pass goes on as a clear, later steps stop, no commit
   * - ``pair_end`` of an empty pair
     - no work, no commit
   * - ``pair_end`` without the last sample
     - ``overrun`` is asserted and the RAMs are cleared, no commit
   * - ``pair_start`` during the work
     - ``overrun`` is asserted, the pass finishes as a clear, no commit, and
       the new pair uses the default plane
   * - a sample while the unit is not accumulating
     - the sample is dropped and ``overrun`` is asserted for one tick

An aborted pair counts no fit failure and no drops, because the counters are
updated at the commit. Its proposal trace events may already have been sent
when the abort arrives.

Ports beyond the contract
~~~~~~~~~~~~~~~~~~~~~~~~~

Settings use the names of section `Configuration`_. The other ports follow
section `Core units and their boundaries`_, plus these.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``pair_empty``, ``pair_end``
     - 1, 1
     - from the core timeline
   * - ``sod_wr_en``, ``sod_wr_index``, ``sod_wr_data``
     - 1, 7, 5
     - writes ``SCALE_OF_D[index]``, ignored for an index of ``ND`` or more
   * - ``plane_a``, ``plane_b``
     - 32, 32
     - plane in force for the current pair
   * - ``fit_failures``
     - 16
     - ``FIT_FAILURES``, saturating
   * - ``drop_no_scale``, ``drop_too_large``, ``drop_no_lane``,
       ``drop_duplicate``
     - 16 each
     - drops by reason 1, 2, 3 and 5, saturating
   * - ``overrun``
     - 1
     - one tick for each event marked ``overrun`` above

Parameters are ``ND``, ``MAX_BINS`` (270, so ``H`` up to 1,080) and
``MAX_COLUMNS`` (255, so ``W`` up to 2,040). Note that the trace field for
the disparity has 6 bits, so with ``ND = 70`` the disparities 64 to 69 are
traced modulo 64.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Contents
     - Cell
     - EBR (ND 64, ND 70)
   * - V-disparity
     - ``MAX_BINS * ND`` counts of 9 bits
     - ``lib_ram_1r1w``, 2,048 x 9 tiles
     - 9, 10
   * - U-disparity
     - ``MAX_COLUMNS * ND`` counts of 9 bits
     - ``lib_ram_1r1w``, 2,048 x 9 tiles
     - 8, 9
   * - proposals
     - 128 entries of column and ``du``
     - ``lib_ram_1r1w``
     - 1, 1
   * - placed footprints
     - 128 entries of lane, scale, ``X0``, ``Y0``, ``X1``, ``Y1`` (51 bits)
     - ``lib_ram_1r1w``, 512 x 36 tiles
     - 2, 2
   * - foot table
     - ``ND`` entries of 9 bits
     - ``lib_ram_1r1w``, distributed RAM
     - 0, 0
   * - scale table
     - ``ND`` entries of 5 bits
     - registers with the default as reset value
     - 0, 0

Clocks after the last row
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``P`` proposals the work takes at most this many ticks from the last
sample to the commit::

    T = max(NB, NC) * ND         read and clear
      + (ND - PROP_MIN_DISPARITY) * (P + 2) + P
                                 ordering scan
      + 9 * P + P * (P - 1) / 2  placement and footprint checks
      + NB + ND                  foot table
      + 210                      fit, pipeline and hand-over

The unit testbench checks the measured time against the bound ``T`` with
``PROP_MIN_DISPARITY`` taken as zero. ``P`` is at most ``ceil(NC / 2)``.
The core clocks are ``2 * T``, and the matcher delivers the last row a few
line periods into the blanking, so that ``(PAIR_LINES - H - F) *
LINE_PERIOD >= 2 * T`` must hold for a matcher flush of ``F`` line periods.

.. list-table::
   :header-rows: 1

   * - Frame
     - Worst ``P``
     - Core clocks ``2 * T`` (ND 64)
     - Blanking at 2,940 clocks a line
     - Line periods needed
   * - 1920 x 1080
     - 120
     - 67,944
     - 45 lines, 132,300
     - 23.1, so ``F`` up to 21
   * - 640 x 160
     - 40
     - 18,604
     - 20 lines, 58,800
     - 6.3, so ``F`` up to 13
   * - 1920 x 112
     - 120
     - 63,620
     - 20 lines, 58,800
     - 21.6, which is more than 20
   * - 2040 x 160
     - 128
     - 68,724
     - not used in the top-level tests
     - 23.4

At ``ND = 70`` the full frame needs 72,660 core clocks. A full-width short
frame such as 1920 x 112 needs at least ``22 + F`` blanking lines to be safe
with 120 proposals. With a dozen proposals it needs about 33,500 clocks,
which 20 lines cover. The testbench measured 18,804 ticks (37,608 core
clocks) for a full frame with 12 proposals, against a bound of 18,906.

After an abort during accumulation the clear takes ``2 * max(NB, NC) * ND``
core clocks (34,560 at full size). A sample of the next pair that arrives
before the clear ends is dropped and flagged, so the next pair must not
deliver disparity sooner. After a core reset the clear takes 34,560 core
clocks at ``ND = 64`` whatever the geometry.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

You run the out-of-context flow with ``tests/unit/ground_plane/ooc.sh``
(``LEVELS=70`` for seventy levels). It runs ``synth_ecp5 -nowidelut`` and
three nextpnr seeds at 66.7 MHz.

.. list-table::
   :header-rows: 1

   * - Item
     - ND 64
     - ND 70
     - Budget
   * - LUT4 (yosys)
     - 3,050
     - 3,221
     - 4,000
   * - CCU2C carry cells (two LUTs each)
     - 662
     - 682
     -
   * - TRELLIS_COMB (nextpnr)
     - 4,802
     - 5,043
     -
   * - flip-flops
     - 1,984
     - 2,045
     -
   * - EBR
     - 20
     - 22
     - 24
   * - MULT18X18D
     - 5
     - 5
     - 6
   * - Fmax at 66.7 MHz
     - 76.2, 79.4, 74.0 MHz (seeds 1, 2, 3)
     - 75.7 MHz (seed 1)
     -

The LUT budget is met by the LUT4 count but not when every carry cell is
counted as two LUTs (4,374) or by the nextpnr figure. The fit engine is the
largest part (995 LUT4 and 194 carry cells), and sharing one shift register
between its product and its quotient is the first saving to make. The
critical path runs from the V-disparity EBR output through the peak compare
and the saturating increment to the EBR write data, 13.5 ns on the slowest
seed.

Verification
~~~~~~~~~~~~

``tests/unit/ground_plane/run_tests.sh`` builds the Verilator bench for the
ASIC cells at 64 and 70 levels and for the ECP5 wrappers with their
primitive models, and ends with ``N passed, N failed``. The bench feeds
synthetic disparity maps (road line, obstacle columns, invalid pixels and
random disparities) at one sample per tick. For every pair it compares the
plane in force, the ROI writes, the commit counts, the proposal trace and
the counters with a reference written from this specification. The same
reference is checked against the bit-exact model's functions in
``model/src/ground_plane.cpp``, which are linked into the bench.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Covers
   * - ``short``
     - 640 x 160 with the fit range inside the crop, aborts during and
       after accumulation, empty pairs, ``pair_end`` before and after the
       work ends
   * - ``timing``
     - the measured ticks against ``T``
   * - ``dense``
     - 2040 x 160 with 128 proposals, every drop reason, duplicates at both
       borders, scales 24 to 30 in the scale table, a failed fit
   * - ``reset``
     - a core reset during accumulation, then the default plane and clean
       RAMs (uninitialized state is randomized)
   * - ``overrun``
     - a new pair during the work
   * - ``full``
     - 1920 x 1080: the default plane, a carried plane, an abort after the
       last row and an empty pair
   * - ``--mutate``
     - a wrong ROI origin, a swapped order, a wrong plane and a bound that is
       too tight must each make the bench fail
