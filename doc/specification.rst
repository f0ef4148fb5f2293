Stereo Pedestrian Detector Specification
========================================

The detector scores every second 1080p30 stereo pair on an LFE5U-85F-8BG554.
Two mono 12-bit sensors stream at full rate into their own receivers. The
speed bridge writes every second pair into SDRAM and replays it to the 50 MHz
core, which rectifies both views, computes a disparity map at half scale,
fits the road, proposes obstacle columns and scores gradient-histogram windows
at the pyramid scale that each column's disparity implies. Detections leave
as 64-bit records through a USB FIFO bridge that also carries the register
bus and reads back a trace buffer.

This document fixes every format, algorithm constant and rule that the RTL,
the reference models and the testbench share. The units, clocks, memories,
pins and budgets are those of the architecture, and where this document
departs from it the arithmetic is given.

.. contents::
   :local:
   :depth: 1

Conventions
-----------

You can read every integer formula here literally as C on 64-bit signed
integers. ``>>`` on a signed value is an arithmetic shift, so it rounds toward
minus infinity. ``/`` is C division, which truncates toward zero.
``clamp(v, lo, hi)`` is ``min(max(v, lo), hi)``. Image coordinates are
``(x, y)`` with ``x`` the column and ``y`` the row, counted from the top left
at zero. ``W`` and ``H`` are the active width and height of the sensor frame
(1920 and 1080 at full size, smaller in short test frames). Half-scale images
are ``W2 = W/2`` by ``H2 = H/2``. ``ND`` is the number of disparity levels,
a synthesis parameter that is 64 in this release. ``W`` must be a multiple of
8 and ``H`` a multiple of 4.

Tie rules are part of every argmin and argmax here: the smallest index wins
unless stated otherwise.

Sensor link
-----------

Each sensor sends 12-bit pixels over four LVDS data lanes with a forwarded
DDR clock of 111.375 MHz, so every lane runs at 222.75 Mb/s. Pixel ``4m + j``
of a line travels on lane ``j`` as one 12-bit word, most significant bit
first. A lane word lasts six clock periods, and the four lanes together carry
74.25 Mpixel/s. On the forwarded clock the first bit of each bit pair is sent
with the rising edge and the second with the falling edge, and the clock
edges sit in the middle of the data eyes.

Every lane carries the same sequence of words at the same time. The lanes are
length-matched on the board, and the receiver tolerates skew between lanes of
up to one bit time, because it aligns every lane on its own.

Line format
~~~~~~~~~~~

A frame contains ``H`` active lines and a sensor line lasts ``LINE_TOTAL``
pixel clocks (2,200 at full size), which is ``LINE_TOTAL / 4`` words per lane.
The vertical blanking lasts ``FRAME_LINES - H`` line times (45 at full size).
An active line is sent on every lane as:

1. a sync sequence ``0xFFF 0x000 0x000 CODE`` with ``CODE`` = ``SOF`` for
   line 0 and ``SOL`` for every other line,
2. ``W / 4`` pixel words,
3. a sync sequence with ``CODE`` = ``EOF`` for line ``H - 1`` and ``EOL``
   otherwise,
4. blanking words ``0x000`` until the next line starts.

.. list-table:: Sync codes
   :header-rows: 1

   * - Name
     - Code
   * - SOF (start of frame, replaces SOL on line 0)
     - ``0x800``
   * - SOL (start of line)
     - ``0x900``
   * - EOL (end of line)
     - ``0xA00``
   * - EOF (end of frame, replaces EOL on the last line)
     - ``0xB00``

Pixel values are limited to 1 to 4094 by the sensor, so ``0xFFF 0x000 0x000``
never appears inside pixel data. Vertical blanking lines carry only
``0x000``.

Frame sync
~~~~~~~~~~

The sensors run in triggered mode. A frame starts (the first word of the SOF
sync sequence) between 2 and 3 line times after the rising edge of
``sen_*_fsync``, measured in the sensor's own clock. A pulse that arrives
while a frame is still being sent is ignored. The SDRAM domain drives both
``fsync`` outputs with the same pulse every ``FSYNC_PERIOD`` SDRAM clocks
(4,166,667 at full size, so 30.000 Hz from a 125 MHz clock).

Receiver
~~~~~~~~

Each lane is captured with a DDR input cell on ``clk_cap`` (111.375 MHz),
two bits per clock. The receiver finds the word boundary of every lane from
the 36-bit pattern of twelve ones and twenty-four zeros of the sync sequence
and locks a lane after two sync sequences in a row at the same bit offset.
It loses lock after a sync sequence at another offset, and realigns. Four
words, one per lane, form four pixels. Pixels leave the capture domain as
pairs through a 4-entry asynchronous FIFO into the sensor pixel domain
(``clk_sen``, 74.25 MHz). The receiver reports per lane lock, per frame the
number of lines and pixels per line that it saw, and a count of frames whose
geometry differed from ``W`` by ``H``.

Streams between domains
-----------------------

Every asynchronous FIFO of the design is the ``async_fifo`` cell of
``rtl/common``. It is first-word-fall-through on the read side, and each side
sees the port as busy (write side) or empty (read side) while either domain is
in reset and until the reset protocol of section `Clocks and resets`_ has
completed.

.. list-table:: ``async_fifo`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``wr_clk``, ``wr_rst_n``
     - in
     - write clock and that domain's synchronized reset
   * - ``wr_en``, ``wr_data[WIDTH-1:0]``
     - in
     - push, accepted only when ``wr_ready`` is high
   * - ``wr_ready``
     - out
     - not full and both sides out of reset
   * - ``wr_level[ADDR_WIDTH:0]``
     - out
     - entries in use as seen by the write side
   * - ``rd_clk``, ``rd_rst_n``
     - in
     - read clock and that domain's synchronized reset
   * - ``rd_en``
     - in
     - pop, honoured only when ``rd_valid`` is high
   * - ``rd_data[WIDTH-1:0]``, ``rd_valid``
     - out
     - head entry and its valid flag
   * - ``rd_level[ADDR_WIDTH:0]``
     - out
     - entries in use as seen by the read side

Sensor to SDRAM domain
~~~~~~~~~~~~~~~~~~~~~~

Each receiver pushes 14-bit entries into its own 2,048-entry FIFO. Start of
frame also leaves through its own pulse synchronizer, so that frame pairing
times it to a few SDRAM clocks.

.. list-table:: Sensor FIFO entry
   :header-rows: 1

   * - Bits [13:12]
     - Bits [11:0]
     - Meaning
   * - ``00``
     - pixel value
     - next pixel of the current line
   * - ``01``
     - line number
     - start of line (line 0 is also the start of frame)
   * - ``10``
     - zero
     - end of frame, after the last pixel of line ``H - 1``
   * - ``11``
     - error code
     - the receiver lost alignment inside a line; the frame is dropped

SDRAM domain to core
~~~~~~~~~~~~~~~~~~~~

The bridge replays a taken pair through two 2,048-entry FIFOs of 16-bit
entries, one per view, in lock step: both FIFOs receive the same sequence of
markers.

.. list-table:: Replay FIFO entry
   :header-rows: 1

   * - Bits [15:14]
     - Bits [13:0]
     - Meaning
   * - ``00``
     - ``[11:0]`` pixel value
     - next pixel of the current line
   * - ``01``
     - ``[10:0]`` line number
     - start of line
   * - ``10``
     - ``[13]`` stereo lost, ``[12]`` empty pair, ``[11:0]`` pair sequence
     - start of pair
   * - ``11``
     - ``[0]`` abort
     - end of pair, or abort when bit 0 is set

An empty pair contains only its start and its end. The pair sequence counts
every pair presented to the core, empty and aborted ones included, modulo
4,096.

Core timeline
~~~~~~~~~~~~~

The replay unit ``core_input`` turns the two FIFOs into one deterministic
timeline in the core domain. After a start-of-pair marker reaches the head of
both FIFOs, it asserts ``pair_start`` for one clock and then runs
``PAIR_LINES`` line periods of ``LINE_PERIOD`` clocks each (1,125 and 2,940 at
full size). Line period ``k`` begins with ``line_start`` for one clock. In
each of the first ``H`` line periods, ``pix_valid`` is high for exactly ``W``
consecutive clocks beginning 8 clocks after ``line_start``, with one pixel of
each view per clock. The unit starts line ``k`` only when both FIFOs hold
its line marker and ``W`` pixels, or it aborts the pair (counted as a replay
underrun). One clock after the last line period, it asserts ``pair_end``, or
``pair_abort`` when the bridge marked the pair aborted. Nothing is presented
between ``pair_end`` and the next ``pair_start``. For an empty pair,
``pair_start`` is followed by ``pair_end`` after one clock with no line
periods.

.. list-table:: Core timeline signals (driven by ``core_input``)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pair_start``
     - 1
     - first clock of a pair
   * - ``pair_sequence``, ``pair_stereo_lost``, ``pair_empty``
     - 12, 1, 1
     - pair attributes, stable from ``pair_start`` to the next ``pair_start``
   * - ``line_start``, ``line_index``
     - 1, 11
     - first clock of line period ``line_index``
   * - ``pix_valid``, ``pix_x``, ``pix_y``
     - 1, 11, 11
     - pixel strobe and its coordinates
   * - ``pix_left``, ``pix_right``
     - 12, 12
     - raw pixel of each view
   * - ``pair_end``, ``pair_abort``
     - 1, 1
     - end of the pair, normal or aborted

Every unit of the core derives its own schedule from this timeline. A unit
may need line periods after line ``H - 1`` to flush, and the blanking
``PAIR_LINES - H`` must cover the longest flush plus the ground-plane and
packing work of section `Ground plane and proposals`_. The minimum blanking
for a given geometry is derived in section `Sizes and margins`_.

Image streams inside the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Image streams inside the core carry their coordinates with every sample:
``valid``, ``x``, ``y`` and the data. A stream never stalls, and a consumer
must take a sample in the clock it is valid. The half-scale streams and the
disparity stream sit on the half-rate phase: a sample is valid only in a
clock where the divider's ``phase`` output is high.

Algorithm
---------

Rectify and half scale
~~~~~~~~~~~~~~~~~~~~~~

Each view has its own ``rectify`` unit. It resamples the raw view ``S`` into
the rectified view ``R`` from a coarse remap grid with bilinear interpolation,
and averages ``R`` 2x2 into the half-scale view ``Q`` for the matcher. Only
the left unit's full-resolution output is used further, by the pyramid
lanes.

The remap grid has a node every 64 pixels. Node ``N[gy][gx]`` (``gx`` 0 to
30, ``gy`` 0 to 17) holds ``dx`` and ``dy`` as signed values in 1/16 pixel.
``dx`` lies in -512 to 511 and ``dy`` in -32 to 31, so a rectified pixel is
taken from at most 2 rows above or below its own row. The grid is loaded by
the host as one 32-bit word per node at index ``gy * 32 + gx``, with ``dx`` in
bits [9:0] and ``dy`` in bits [25:16], both two's complement. A ``dy``
outside its range is clamped to it when the word is written.

For rectified pixel ``(x, y)``, with ``gx = x >> 6``, ``fx = x & 63``,
``gy = y >> 6`` and ``fy = y & 63``, each offset component ``o`` (``dx`` or
``dy``) is interpolated as::

    v0  = (64 - fy) * N[gy][gx].o     + fy * N[gy + 1][gx].o
    v1  = (64 - fy) * N[gy][gx + 1].o + fy * N[gy + 1][gx + 1].o
    o16 = ((64 - fx) * v0 + fx * v1 + 2048) >> 12

The source position in 1/16 pixel is then ``sx = clamp(16 * x + dx16, 0,
16 * (W - 1))`` and ``sy = clamp(16 * y + dy16, 0, 16 * (H - 1))``, with
``ix = sx >> 4``, ``ax = sx & 15``, ``iy = sy >> 4``, ``ay = sy & 15``,
``ix1 = min(ix + 1, W - 1)`` and ``iy1 = min(iy + 1, H - 1)``::

    top    = S[iy][ix]  * (16 - ax) + S[iy][ix1]  * ax
    bottom = S[iy1][ix] * (16 - ax) + S[iy1][ix1] * ax
    R[y][x] = (top * (16 - ay) + bottom * ay + 128) >> 8

Rectified row ``y`` is produced in line period ``y + 3``, when source rows
``y - 2`` to ``y + 2`` are complete, so each unit holds six source rows. The
half-scale view is::

    Q[y][x] = (R[2y][2x] + R[2y][2x + 1] + R[2y + 1][2x] + R[2y + 1][2x + 1] + 2) >> 2

and half-scale row ``y`` is produced in line period ``2y + 4``, at most one
sample every second clock, on the half-rate phase. ``R`` and ``Q`` are
12-bit values.

Stereo matcher
~~~~~~~~~~~~~~

``stereo_match`` works on the half-scale views ``QL`` and ``QR`` at half
rate. Coordinates outside the image are clamped to its border in every step
below, so ``Q[y][x]`` means ``Q[clamp(y, 0, H2 - 1)][clamp(x, 0, W2 - 1)]``.

1. Census. Bit ``i`` of the 24-bit code ``T(x, y)`` belongs to the ``i``-th
   neighbour ``(x + dx, y + dy)`` with ``dy`` and then ``dx`` running from -2
   to 2 in raster order, the centre skipped. The bit is 1 when the neighbour
   is smaller than the centre pixel.
2. Cost. ``C(x, d) = popcount(TL(x, y) ^ TR(x - d, y))`` for ``x - d >= 0``
   and 24 otherwise, for ``d`` from 0 to ``ND - 1``.
3. Aggregation. ``A(x, d)`` is the sum of ``C(clamp(x + k, 0, W2 - 1), d)``
   over ``k`` from -2 to 2, a value of 0 to 120.
4. Winner. ``DL(x) = argmin over d of A(x, d)``, the smallest ``d`` on ties.
5. Right winner. ``DR(xr) = argmin of A(xr + d, d)`` over ``d`` from 0 to
   ``min(ND - 1, W2 - 1 - xr)``, the smallest ``d`` on ties.
6. Left-right check. The disparity of ``(x, y)`` is valid when
   ``x >= ND - 1`` and ``|DL(x) - DR(x - DL(x))| <= 1``.

The disparity stream carries ``disp_valid``, ``disp_x[9:0]``,
``disp_y[9:0]``, ``disp_value`` (``DL``, 6 bits for 64 levels) and
``disp_ok`` (the check passed) for every half-scale pixel, one sample every
second clock at most.

Ground plane and proposals
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ground_plane`` keeps two histograms of 9-bit counts that saturate at 511:
the v-disparity ``V[b][d]`` with ``b = y >> 1`` (``NB = H / 4`` bins of two
half-scale rows) and the u-disparity ``U[c][d]`` with ``c = x >> 2`` (``NC =
W / 8`` bins of four half-scale columns). A valid disparity ``d`` at
``(x, y)`` increments ``V[y >> 1][d]`` when ``x`` is a multiple of 4, so that
a bin of the road, which collects 480 pixels at most, stays below
saturation. Every valid disparity increments ``U[x >> 2][d]``
when the pixel stands above the road of the plane in force, that is when
``d >= road(y >> 1) + U_MARGIN``, where::

    road(b) = (PLANE_A * b + PLANE_B) >> 16

with ``PLANE_A`` and ``PLANE_B`` signed 32-bit values. The plane in force for
a pair is the one fitted from the previous pair, or the default plane
(``DEFAULT_PLANE_A``, ``DEFAULT_PLANE_B``) for the first pair after a core
reset, after an empty pair and after an aborted pair.

After the last disparity row of the pair, the unit fits a new plane. For
every bin ``b`` from ``FIT_FIRST_BIN`` to ``min(FIT_LAST_BIN, NB - 1)``, ``m(b)`` is the largest
``V[b][d]`` for ``d`` from 1 to ``ND - 1`` and ``dm(b)`` the smallest ``d``
that reaches it. The bin is a fit point when ``m(b) >= FIT_MIN_COUNT``. Over
the ``N`` fit points::

    Sb  = sum of b       Sd  = sum of dm(b)
    Sbb = sum of b * b   Sbd = sum of b * dm(b)
    den = N * Sbb - Sb * Sb
    A   = ((N * Sbd - Sb * Sd) * 65536) / den
    B   = (Sd * 65536 - A * Sb) / N

The fit fails when ``N < FIT_MIN_POINTS``, when ``den <= 0`` or when
``A <= 0``, and then the plane in force stays. ``A`` and ``B`` are clamped to
the signed 32-bit range before use. The fit result becomes the plane in force
for the next pair, and the counter ``FIT_FAILURES`` counts failures.

Then the unit proposes columns from ``U``. For every bin ``c``, ``mu(c)`` is
the largest ``U[c][d]`` for ``d`` from ``PROP_MIN_DISPARITY`` to ``ND - 1``
and ``du(c)`` the smallest ``d`` that reaches it, with ``mu(-1) = mu(NC) =
0``. Bin ``c`` is proposed when ``mu(c) >= PROP_MIN_COUNT``,
``mu(c) > mu(c - 1)`` and ``mu(c) >= mu(c + 1)``. Proposals are ordered by
descending ``du`` and then ascending ``c``, and only the first 128 are kept.
Both histograms are then cleared. An aborted pair clears them without a fit
and leaves no proposals.

ROI placement and lane packing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each kept proposal, in order, becomes a region of interest (ROI) at pyramid
scale ``k = SCALE_OF_D[du]`` from a host-loaded table of ``ND`` 5-bit
entries. The value 31 means no scale, and the proposal is dropped. Scale
``k`` shrinks the image by ``2^(-k/6)``, and ``STEP[k] = round(4096 *
2^(k/6))`` is the distance between scaled pixels in 1/4096 pixel (table
below). An ROI is ``RW`` cells wide and ``RH`` cells high (``ROI_WIDTH``,
``ROI_HEIGHT``, 10 and 18 by default, at most 15 and 18), and it is sampled
with a border of one scaled pixel, so ``4 * RW + 2`` by ``4 * RH + 2`` scaled
pixels are taken. With ``st = STEP[k]``::

    span_x = (((4 * RW + 1) * st) >> 12) + 1
    span_y = (((4 * RH + 1) * st) >> 12) + 1
    bf     = smallest b in 0 .. NB - 1 with road(b) >= du, or NB - 1
    X0     = clamp(8 * c + 4 - (span_x >> 1), 0, W - 1 - span_x)
    Y0     = clamp(4 * bf + 2 - (((4 * (RH - 1) + 1) * st) >> 12), 0, H - 1 - span_y)

where ``road`` is the plane in force after the fit. The ROI is dropped when
``span_x > W - 1`` or ``span_y > H - 1``. Its footprint is the pixel
rectangle ``X0 .. X0 + span_x`` by ``Y0 .. Y0 + span_y``, inclusive. The
ROI goes to the first lane, from 0 to 3, that holds fewer than 32 ROIs and
none whose footprint intersects its own, into the next free slot of that
lane. An ROI with the same ``X0``, ``Y0`` and ``k`` as one already placed is
dropped as a duplicate before the lanes are tried, because two neighbouring
columns clamped at the image border give the same ROI. An ROI that fits no
lane is dropped.

.. list-table:: Proposal drop reasons
   :header-rows: 1

   * - Code
     - Reason
   * - 1
     - no scale (``SCALE_OF_D`` is 31)
   * - 2
     - too large for the image
   * - 3
     - no lane
   * - 4
     - over the cap of 128
   * - 5
     - duplicate of a placed ROI

.. list-table:: Pyramid steps ``STEP[k]``
   :header-rows: 1

   * - k
     - 0 to 5
     - 6 to 11
     - 12 to 17
     - 18 to 23
   * - STEP
     - 4096 4598 5161 5793 6502 7298
     - 8192 9195 10321 11585 13004 14596
     - 16384 18390 20643 23170 26008 29193
     - 32768 36781 41285 46341 52016 58386

The default ``SCALE_OF_D[d]`` is 31 for ``d < 4`` and
``min(23, round(6 * log2(d / 4)))`` otherwise, so that a figure of 1.8 m
fills about three quarters of the window height for the camera of section
`Scene model`_.

Pyramid lanes
~~~~~~~~~~~~~

Each of the four ``pyramid_lane`` units resamples its ROIs from the
rectified left stream ``R`` and computes cell histograms. For an ROI at
``(X0, Y0)`` and scale ``k``, scaled pixel ``(u', v')`` for ``u'`` from 0 to
``4 * RW + 1`` and ``v'`` from 0 to ``4 * RH + 1`` is::

    xs = u' * st     ix = X0 + (xs >> 12)     fx = (xs >> 8) & 15
    ys = v' * st     iy = Y0 + (ys >> 12)     fy = (ys >> 8) & 15
    top    = R[iy][ix]     * (16 - fx) + R[iy][ix + 1]     * fx
    bottom = R[iy + 1][ix] * (16 - fx) + R[iy + 1][ix + 1] * fx
    P(u', v') = min(255, (top * (16 - fy) + bottom * fy + 2048) >> 12)

It can be formed when the stream reaches ``R[iy + 1][ix + 1]``, with row
``iy`` from a previous-row buffer that all lanes share. The histogram image
is ``G(u, v)`` for ``u`` from 0 to ``4 * RW - 1`` and ``v`` from 0 to ``4 *
RH - 1``, at scaled pixel ``(u + 1, v + 1)``::

    gx = P(u + 2, v + 1) - P(u, v + 1)
    gy = P(u + 1, v + 2) - P(u + 1, v)

Magnitude and orientation come from an 8-iteration CORDIC in vectoring
mode. The vector is folded into the right half plane, which leaves its
unsigned orientation unchanged, and scaled by 4::

    if gx < 0 then X = -4 * gx, Y = -4 * gy else X = 4 * gx, Y = 4 * gy
    Z = 0
    for i = 0 .. 7:
        if Y >= 0: X, Y, Z = X + (Y >> i), Y - (X >> i), Z + ATAN[i]
        else:      X, Y, Z = X - (Y >> i), Y + (X >> i), Z - ATAN[i]
    magnitude = X >> 4
    bin       = (Z & 2047) >> 8

with ``ATAN = {512, 302, 160, 81, 41, 20, 10, 5}``, which is
``round(atan(2^-i) * 2048 / pi)``, so 2,048 units make 180 degrees and a bin
is 22.5 degrees wide, bin 0 starting at a horizontal gradient. The magnitude
is at most 148. Cell ``(i, j) = (u >> 2, v >> 2)`` accumulates
``h[j][i][bin] += magnitude`` over its 16 pixels, so a bin holds at most
2,368 and fits in 12 bits.

Each lane slot keeps one cell row that is accumulating and the last two
complete cell rows. Block row ``by`` (cell rows ``by`` and ``by + 1``) can be
fetched from the time cell row ``by + 1`` is complete until cell row ``by +
3`` starts to accumulate, which is four scaled lines later.

Block features and window score
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block ``(bx, by)`` of an ROI contains cells ``(bx, by)``, ``(bx + 1, by)``,
``(bx, by + 1)`` and ``(bx + 1, by + 1)`` (top left, top right, bottom left,
bottom right). Its 32 raw values ``a[k]`` are the cells' bins in that order,
``k = cell * 8 + bin``. The 8-bit features are::

    n    = sum of a[k] over k
    r    = (1 << 22) / (n + 64)
    f[k] = min(255, (a[k] * r) >> 14)

An ROI contains ``(RW - 7) * (RH - 15)`` windows of 8 by 16 cells (9 by
default). Window ``(i, j)``, ``i`` from 0 to ``RW - 8`` and ``j`` from 0 to
``RH - 16``, contains the 105 blocks ``(i + bx, j + by)`` for ``bx`` 0 to 6
and ``by`` 0 to 14, block index ``q = by * 7 + bx``. Its score is::

    score = CLF_BIAS + sum over q and k of WEIGHT[q][k] * f[k]

with 12-bit two's complement weights (the weight width is a synthesis
parameter, section `Classifier weights`_) and a signed 32-bit sum. A window
is a detection when ``score >= CLF_THRESHOLD``. It is reported at::

    x = X0 + (((4 * i + 1) * st) >> 12)      width  = (32 * st) >> 12
    y = Y0 + (((4 * j + 1) * st) >> 12)      height = (64 * st) >> 12

in full-resolution rectified left coordinates. Because integer addition is
exact, the score does not depend on the order in which blocks are added.

Merge
~~~~~

``det_merge`` collects the detections of a pair, at most 256 (further ones
are dropped and flagged in the end-of-frame record). At ``pair_end`` it
orders them by descending score, then ascending ``k``, ``y`` and ``x``, and
keeps them greedily: a detection is suppressed when it overlaps one already
kept, that is when both::

    |(2 * x1 + width1)  - (2 * x2 + width2)|  < min(width1, width2)
    |(2 * y1 + height1) - (2 * y2 + height2)| < min(height1, height2)

The kept detections leave in that order, followed by the end-of-frame record
of the pair. An empty or aborted pair gives only its end-of-frame record.

Classifier weights
~~~~~~~~~~~~~~~~~~

The weight RAMs are loaded at configuration from
``data/classifier/weights_q12.hex`` and can be rewritten by the host. The
file holds 3,360 values in the order ``q`` and then ``k``, one per line as
three hex digits. ``CLF_BIAS`` and ``CLF_THRESHOLD`` come from
``data/classifier/classifier.json`` and are registers. The files are
generated by ``tools/train_classifier.py``.

Records and trace
-----------------

Detection records
~~~~~~~~~~~~~~~~~

Every record is 64 bits. It is sent to the host most significant byte first.

.. list-table:: Detection record
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - ``00``
   * - [61:57]
     - scale index ``k``
   * - [56:45]
     - window ``x``
   * - [44:33]
     - window ``y``
   * - [32]
     - zero
   * - [31:0]
     - score, two's complement

.. list-table:: End-of-frame record
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - ``10``
   * - [61]
     - stereo lost, latched when the pair was formed
   * - [60]
     - empty pair
   * - [59]
     - aborted pair
   * - [58]
     - detection overflow (more than 256 detections)
   * - [57:46]
     - pair sequence
   * - [45:37]
     - detections sent for this pair
   * - [36:29]
     - ROIs placed
   * - [28:21]
     - proposals dropped, saturating at 255
   * - [20:0]
     - windows scored

Trace entries
~~~~~~~~~~~~~

The trace ring holds 64-bit entries in SDRAM. Bits [63:60] give the type,
bits [59:32] a timestamp in units of 16 SDRAM clocks (128 ns), taken when the
entry reaches the trace writer, and bits [31:0] the payload.

.. list-table:: Trace entry types
   :header-rows: 1

   * - Type
     - Event
     - Payload
   * - 1
     - pair taken
     - [11:0] pair sequence, [13:12] buffer, [14] stereo lost
   * - 2
     - pair dropped
     - [3:0] reason (table `Drop reasons`_)
   * - 3
     - stereo lost
     - [0] left lost, [1] right lost
   * - 4
     - stereo regained
     - zero
   * - 5
     - proposal
     - [7:0] column bin, [14:8] disparity, [19:15] scale, [21:20] lane,
       [26:22] slot, [29:27] drop reason (0 when placed)
   * - 6
     - detection
     - [31:27] scale, [26:15] x, [14:3] y
   * - 7
     - end of pair
     - [11:0] pair sequence, [12] stereo lost, [13] empty, [14] aborted
   * - 8
     - replay underrun
     - [11:0] pair sequence
   * - 9
     - trace entries lost
     - [15:0] count, saturating

Drop reasons
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Reason
     - Counter
   * - 1
     - start-of-frame skew above ``SKEW_LIMIT``
     - ``DROP_SKEW``
   * - 2
     - one view missing (no start of frame of the other view within the
       limit, or a sensor lost)
     - ``DROP_MISSING``
   * - 3
     - no free pair buffer
     - ``DROP_NO_BUFFER``
   * - 4
     - the core had not started the previous pair when this one completed
     - ``DROP_CORE_BUSY``
   * - 5
     - sensor FIFO overflow
     - ``DROP_OVERFLOW``
   * - 6
     - receiver alignment lost inside the frame
     - ``DROP_LINK``
   * - 7
     - pair aborted during replay
     - ``DROP_ABORT``

Host port
---------

The host port is an FT245-style synchronous FIFO at 60 MHz on the host's
``usb_clkout``. The host sends commands and the device answers and streams
packets, all byte-wise.

.. list-table:: Host to device
   :header-rows: 1

   * - Command
     - Bytes
   * - register write
     - ``0x57``, address [15:8], address [7:0], data [31:24] .. [7:0]
   * - register read
     - ``0x52``, address [15:8], address [7:0]

.. list-table:: Device to host
   :header-rows: 1

   * - Packet
     - Bytes
   * - register response (to every write and read)
     - ``0xA5``, status, data [31:24] .. [7:0] (zero for writes)
   * - detection or end-of-frame record
     - ``0xD1``, record [63:56] .. [7:0]
   * - trace entry
     - ``0x7E``, entry [63:56] .. [7:0]

Status 0 is success, 1 means that the register's domain was in reset or the
access timed out, and 2 an unmapped address. Packets are never interleaved.
Register responses go first, then records, then trace entries, which are
sent only while ``TRACE_READ_ENABLE`` is set.

Configuration
-------------

Core units take their settings as input ports named ``cfg_<name>`` in
lower case, driven from registers of the core domain that change only while
the core is idle between pairs. The register map (section `Registers`_)
gives their addresses.

.. list-table:: Core settings
   :header-rows: 1

   * - Name
     - Width
     - Default
     - Meaning
   * - ``WIDTH``
     - 11
     - 1920
     - active width ``W``
   * - ``HEIGHT``
     - 11
     - 1080
     - active height ``H``
   * - ``LINE_PERIOD``
     - 12
     - 2940
     - core clocks per replayed line
   * - ``PAIR_LINES``
     - 11
     - 1125
     - line periods per pair
   * - ``U_MARGIN``
     - 6
     - 2
     - disparity margin above the road
   * - ``FIT_FIRST_BIN``
     - 9
     - 135
     - first v-disparity bin of the fit
   * - ``FIT_LAST_BIN``
     - 9
     - 259
     - last v-disparity bin of the fit, where the road still lies inside
       the disparity range
   * - ``FIT_MIN_COUNT``
     - 9
     - 20
     - least count of a fit point
   * - ``FIT_MIN_POINTS``
     - 9
     - 8
     - least number of fit points
   * - ``DEFAULT_PLANE_A``, ``DEFAULT_PLANE_B``
     - 32, 32
     - 32768, -4423680
     - default plane (``road(b) = b / 2 - 67.5``)
   * - ``PROP_MIN_DISPARITY``
     - 6
     - 4
     - least disparity of a proposal
   * - ``PROP_MIN_COUNT``
     - 9
     - 24
     - least u-disparity count of a proposal
   * - ``ROI_WIDTH``, ``ROI_HEIGHT``
     - 4, 5
     - 10, 18
     - ROI size in cells
   * - ``SCALE_OF_D``
     - 5 per entry
     - see `ROI placement and lane packing`_
     - scale of each disparity
   * - ``CLF_BIAS``, ``CLF_THRESHOLD``
     - 32, 32
     - from the weight files
     - classifier bias and threshold

Core units and their boundaries
-------------------------------

The core is built from these units, connected in ``core_top``. Every port
not listed (clock, reset, settings) follows the names of the tables above.
The stereo matcher and the ground plane sit behind the ``lib_clock_div2``
cell and receive ``clk_half`` and ``phase`` at their boundary.

.. list-table:: Core units
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``core_input``
     - two replay FIFOs
     - core timeline (section `Core timeline`_)
   * - ``rectify`` (left and right)
     - timeline, ``pix_left`` or ``pix_right``, remap grid writes
     - ``rect_valid``, ``rect_x[10:0]``, ``rect_y[10:0]``, ``rect_data[11:0]``;
       ``half_valid``, ``half_x[9:0]``, ``half_y[9:0]``, ``half_data[11:0]``
   * - ``stereo_match``
     - both half-scale streams
     - disparity stream (section `Stereo matcher`_)
   * - ``ground_plane``
     - disparity stream, timeline
     - ROI list, proposal trace events, fit and drop counters
   * - ``pyramid`` (four ``pyramid_lane`` and the shared previous-row buffer)
     - left rectified stream, ROI list, fetch requests
     - cell-row events, fetch data
   * - ``window_clf``
     - ROI list, cell-row events, fetch data, weight writes
     - fetch requests, closed-window stream
   * - ``det_merge``
     - closed-window stream, timeline, pair counters
     - records, detection trace events

ROI list
~~~~~~~~

``ground_plane`` writes the ROIs of the next pair with ``roi_write``,
``roi_lane[1:0]``, ``roi_slot[4:0]``, ``roi_x0[10:0]``, ``roi_y0[10:0]`` and
``roi_scale[4:0]``, and then pulses ``roi_commit`` with ``roi_count[7:0]``
(ROIs placed) and ``roi_dropped[7:0]`` (proposals dropped, saturating). Every
consumer keeps two tables: it writes the pending one, and swaps it in at the
next ``pair_start``. A commit that has not arrived by then leaves the pair
without ROIs. Slots are written in increasing order per lane, and a lane's
ROIs are the slots below its count.

Cell rows and fetches
~~~~~~~~~~~~~~~~~~~~~

Each lane ``n`` pulses ``cellrow_done[n]`` with ``cellrow_slot[4:0]`` and
``cellrow_index[4:0]`` when cell row ``j`` of a slot is complete, so block
row ``j - 1`` becomes fetchable. It pulses ``cellrow_start[n]`` with the same
fields when cell row ``j`` starts to accumulate, which ends the fetch window
of block row ``j - 3``. A fetch request ``fetch_valid[n]``,
``fetch_slot[4:0]``, ``fetch_row[4:0]`` (``by``), ``fetch_column[3:0]``
(``bx``) is answered exactly two clocks later on ``fetch_data[383:0]``, with
``a[k]`` in bits ``[12k + 11 : 12k]``. A lane accepts one fetch per clock.
The classifier counts ``CLF_OVERRUNS`` when a block row's fetch window ends
before it has fetched every block it needs from it.

Closed windows
~~~~~~~~~~~~~~

``window_clf`` reports every window it closes with ``win_valid``,
``win_x[11:0]``, ``win_y[11:0]``, ``win_width[11:0]``, ``win_height[11:0]``,
``win_scale[4:0]``, ``win_score[31:0]`` and ``win_detect``. Engine 0 serves
lanes 0 and 1 and engine 1 lanes 2 and 3, and the two engines share this
output through a fixed-priority merge with a small FIFO, so a closed window
is never lost. Every window of the pair is closed before ``pair_end``, and a
window still open then is counted in ``CLF_UNFINISHED`` and cleared.

Records and trace events
~~~~~~~~~~~~~~~~~~~~~~~~

``det_merge`` drives ``rec_valid``, ``rec_data[63:0]`` into the record FIFO
and waits on its ``wr_ready``. Core units raise trace events with
``trace_valid``, ``trace_type[3:0]`` and ``trace_payload[31:0]``, and the
core's trace arbiter forwards them to the SDRAM domain's trace writer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset sources
   * - capture, left and right
     - ``clk_cap_l``, ``clk_cap_r``, 111.375 MHz
     - reset pin, sensor PLL lock, sensor loss
   * - sensor, left and right
     - ``clk_sen_l``, ``clk_sen_r``, 74.25 MHz
     - as the capture domain, and the sensor soft reset
   * - SDRAM
     - ``clk_sdram``, 125 MHz (and ``clk_sdram_io``)
     - reset pin, core PLL lock, SDRAM soft reset
   * - core
     - ``clk_core``, 50 MHz, with the half-rate phase
     - reset pin, core PLL lock, core soft reset
   * - USB
     - ``clk_usb``, 60 MHz from ``usb_clkout``
     - reset pin, ``usb_reset_n``

Each domain's reset is asserted asynchronously and released through a
``lib_reset_sync`` cell. No port accepts a transfer while the logic behind it
is in reset: the far side of every crossing sees the port as busy or empty,
and a register access to a domain in reset completes with status 1.

Sensor loss is detected in the SDRAM domain from an activity divider that is
clocked by the forwarded clock pin itself, ahead of the PLL, and never reset.
When its output stops toggling for more than 4 us, or the sensor PLL drops
lock, the sensor is lost: its PLL and its domains are held in reset until the
pin clock has toggled again for 1 us. The pair-buffer protocol, the reset of
each domain alone and what it does to the others are in section
`Pair-buffer protocol`_.

Reference models
----------------

The bit-exact model ``build/model/detector_model`` implements section
`Algorithm`_ for a sequence of pairs. It reads a settings file and a pair
list, and writes the expected records and intermediate dumps that the
testbench compares against.

.. code-block:: text

    detector_model --settings SETTINGS --pairs PAIRS --out DIR [--float]

``SETTINGS`` is a text file of ``name value`` lines with the setting names
of section `Configuration`_, plus ``remap_left FILE``, ``remap_right FILE``,
``weights FILE`` and ``scale_of_d v0 v1 ... v63``. ``PAIRS`` lists one pair
per line as ``left.pgm right.pgm`` or the word ``empty``. Each pair is
processed as the core processes it, with the plane and proposals carried from
pair to pair.

.. list-table:: Model outputs in ``DIR``
   :header-rows: 1

   * - File
     - Contents
   * - ``records.hex``
     - every record in output order, 16 hex digits a line
   * - ``disparity_N.txt``
     - pair ``N``: ``H2`` lines of ``W2`` values, the disparity or -1
   * - ``plane_N.txt``
     - the plane in force for pair ``N`` and the fit result: ``A B`` on two lines
   * - ``rois_N.txt``
     - ROIs for pair ``N + 1``: ``lane slot x0 y0 scale column disparity``,
       then dropped proposals as ``drop reason column disparity``
   * - ``windows_N.txt``
     - every window of pair ``N``: ``scale x y score detect``, sorted by
       scale, y, x
   * - ``windows_float_N.txt``
     - with ``--float``, the same windows scored by the floating-point
       reference: ``scale x y score detect``

The floating-point reference scores the same windows as the bit-exact model
(the same ROIs) with double-precision rectification, resampling and
interpolation, ``atan2`` and ``hypot`` for angle and magnitude (the
magnitude scaled by the CORDIC gain and the factor 1/4 of the fixed-point
path, so that both have the same units), exact features ``256 * a / (n + 64)``
without rounding or saturation, and the floating-point weights of ``data/classifier/weights_float.txt``.
``tools/agreement.py`` compares ``windows_N.txt`` with
``windows_float_N.txt`` and reports the share of windows whose decisions
agree, listing every window that differs with both scores.

Scene model
-----------

The synthetic scenes use two rectified pinhole cameras with a focal length
of 2,000 pixels at full resolution, the principal point at (960, 540), a
baseline of 0.30 m and a height of 1.20 m above a flat road. A road point at
row ``y`` below the horizon lies at depth ``Z = 2400 / (y - 540)`` metres, and
its half-scale disparity is ``300 / Z``. In v-disparity bins this is
``road(b) = b / 2 - 67.5``, the default plane of section `Configuration`_. A
figure of height ``h`` at depth ``Z`` is ``2000 * h / Z`` pixels tall, so a
1.8 m figure at half-scale disparity ``d`` is ``12 d`` pixels tall, and the
window of scale ``SCALE_OF_D[d]``, ``64 * 2^(k/6)`` or about ``16 d`` pixels
high, holds it at three quarters of its height.

Short test frames are windows of the full camera image, so the geometry stays
that of the full camera. A 160-row window holds ROIs up to scale 6, which
are figures at 37.5 m or more (disparity 8 or less), because an ROI at scale
``k`` spans ``((73 * STEP[k]) >> 12) + 2`` rows with the default height of 18
cells.

Sizes and margins
-----------------

Bandwidth
~~~~~~~~~

A view is 1,920 by 1,080 pixels of 2 bytes, 4.15 MB. The bridge writes and
reads two views of every second pair, 15 pairs a second, which is 124.4 MB/s
each way and 248.8 MB/s together, plus under 2 MB/s of trace. The
requirements' 356 MB/s is this total at 70% efficiency, against 500 MB/s
available from 32 bits at 125 MHz.

The average hides the peak. While a taken frame is written, both views
deliver 7,680 bytes per sensor line of 29.63 us (2,200 clocks at 74.25 MHz),
259.2 MB/s, and the replay reads 7,680 bytes per core line of 58.8 us,
130.6 MB/s. Together they need 389.8 MB/s, or 78% of the peak, so the
controller must reach at least 85% efficiency on this traffic to leave room
for refresh and the trace.

SDRAM map
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Byte addresses
     - Contents
   * - pair buffer 0, 1, 2
     - ``p * 10 MiB`` to ``p * 10 MiB + 10 MiB - 1``
     - left view at offset 0, right view at 5 MiB, line ``y`` at ``y * 4096``
   * - trace ring
     - 30 MiB to 64 MiB - 1
     - 4,456,448 entries of 8 bytes

A line takes 3,840 of its 4,096 bytes. The controller maps byte address ``A``
to bank ``A[11:10]``, column ``{A[12], A[9:2]}`` and row ``A[25:13]``, so the
four 1 KiB bursts of a line fall in four banks of one row, and activation
hides behind the previous burst.

FIFO depths
~~~~~~~~~~~

The sensor FIFO holds 2,048 pixels, 27.6 us at 74.25 Mpixel/s. The longest
gap in which the controller serves one view's FIFO is about 11 us (the other
view's burst, a replay burst of each view, a trace burst and a refresh), so
the FIFO never fills. A replay FIFO holds 2,048 entries, enough for a line of
1,920 pixels and its marker, so ``core_input`` can require a whole line
before it starts one.

Core time
~~~~~~~~~

A pair lasts 66.67 ms, 3.33 million core clocks. The core timeline takes
1,125 line periods of 2,940 clocks, 66.15 ms, and 2.07 million of these
clocks carry pixels. A replayed line takes 58.8 us against 29.63 us for a
written line. Replay starts one sensor line after the write, so the read never
overtakes the write. The 45 blanking line periods after the last active line
give 132,300 clocks for flushing the units and for the ground-plane fit, the
proposals and the packing.

Pairs are taken every two frame periods of the frame sync, which the SDRAM
clock times. The core clock comes from the same oscillator, so the pair
period and the core timeline never drift against each other, and the replay
ends 0.5 ms before the next taken pair can start.

Classifier
~~~~~~~~~~

With 128 ROIs of 9 windows, a pair holds 1,152 windows of 105 blocks, which
is 120,960 (block, window) pairs, or 60,480 clocks for each of the two
engines. The worst block row is 128 scale-0 ROIs side by side, 64 per engine:
each ROI row of blocks meets 9 windows of 7 blocks, 63 pairs, so an engine
needs 4,032 clocks, and the fetch of each block adds at most one clock per
block, against 11,760 clocks (four line periods) for which the block row stays
in the band.

Recovery after a clock returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a PLL lock time assumed at 15 ms, the next frame sync comes at most one
frame period (33.3 ms) later, and replay starts one line (29.6 us) after the
start of frame, so the first pair reaches the core at most 48.4 ms after the
clock returns, inside the requirements' limit of two frames (66.7 ms). The
requirement counts from the clock's return and the 1 us activity filter of
section `Clocks and resets`_ adds to it.

