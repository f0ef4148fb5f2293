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
departs from it the arithmetic is given. What you see at the device's ports
and registers, with the outcome wherever two requests meet, is given in the
interface guide, Detector Interface.

.. contents::
   :local:
   :depth: 1

.. _Registers: interface.html#register-map

Conventions
-----------

You can read every integer formula here literally as C on 64-bit signed
integers. ``>>`` on a signed value is an arithmetic shift, so it rounds toward
minus infinity. ``/`` is C division, which truncates toward zero.
``clamp(v, lo, hi)`` is ``min(max(v, lo), hi)``. Image coordinates are
``(x, y)`` with ``x`` the column and ``y`` the row, counted from the top left
at zero. ``W`` and ``H`` are the active width and height of the sensor frame
(1920 and 1080 at full size, smaller in short test frames). Half-scale images
are ``W2 = W/2`` by ``H2 = H/2``. ``W`` must be a multiple of 8 and ``H`` a
multiple of 4.

``ND`` is the number of disparity levels, a synthesis parameter set at the
board top. It is 70 from release 1.1 and was 64 in release 1.0, and the
64-level build remains a parameter value. The board top, the testbench, the
out-of-context wrappers and the netlist flow take it and the release number
from ``rtl/top/release.vh``. A disparity, and every setting,
port and field that holds one, is ``DB = ceil(log2(ND))`` bits wide (7 at
70 levels, 6 at 64). The largest level is ``ND - 1``, so with the camera of
section `Scene model`_, where a half-scale disparity is ``300 / Z`` for a
range ``Z`` in metres, the search reaches ``300 / (ND - 1)`` m, which is
4.35 m at 70 levels and 4.76 m at 64. Anything nearer takes a wrong
minimum.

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
and locks a lane at the first sync sequence after a reset. Each later sync
sequence must land on the same bit offset. One at another offset unlocks the
lane, which locks again at the next sync sequence at the new offset. Four
words, one per lane, form four pixels. Pixels leave the capture domain as
pairs through a 4-entry asynchronous FIFO into the sensor pixel domain
(``clk_sen``, 74.25 MHz). The receiver reports per lane lock, per frame the
number of lines and pixels per line that it saw, and a count of frames whose
geometry differed from ``W`` by ``H``. The phase of ``clk_cap`` against the
pin clock can be stepped at run time from the USB-domain registers in steps
of an eighth of a VCO cycle (7.5 degrees, 187 ps), so that the sampling point
is centred on the eye of a board without a new bitstream.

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
timeline in the core domain. It takes a start-of-pair marker from the head of
both FIFOs and looks at the entries behind it. When these are line 0, it
waits until both FIFOs hold the line marker and ``W`` pixels, asserts
``pair_start`` for one clock and then runs ``PAIR_LINES`` line periods of
``LINE_PERIOD`` clocks each (1,125 and 2,940 at full size). Line period ``k``
begins with ``line_start`` for one clock. In each of the first ``H`` line
periods, ``pix_valid`` is high for exactly ``W`` consecutive clocks beginning
8 clocks after ``line_start``, with one pixel of each view per clock. The
unit starts line ``k`` only when both FIFOs hold its line marker and ``W``
pixels, or it aborts the pair (counted as a replay underrun). One clock after
the last line period, it asserts ``pair_end``, or ``pair_abort`` when the
bridge marked the pair aborted. Nothing is presented between ``pair_end`` and
the next ``pair_start``. When the end-of-pair entry follows the start-of-pair
marker directly, as for an empty pair or a pair that the bridge aborts before
it replays line 0, ``pair_start`` is followed two clocks later by
``pair_end``, or by ``pair_abort`` when the entry carries the abort bit, with
no line periods.

Any two of the pulses ``pair_start``, ``pair_end`` and ``pair_abort`` are at
least two clocks apart, because the units on the half-rate phase see each
pulse stretched over two clocks and must see it in a tick of its own. An
abort that falls in the clock after ``pair_start`` (the replay port going
down, or an underrun at line 0) is asserted one clock later.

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
for a given geometry follows from section `Clocks after the last row`_, with
the matcher's flush from section `Timing in line periods`_. ``core_input``
holds the next ``pair_start`` while the ground plane is still busy with the
previous pair, so no gap is needed after ``pair_end``.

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
``disp_y[9:0]``, ``disp_value`` (``DL``, ``DB`` bits) and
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
below). An ROI is ``RW`` cells wide and ``RH`` cells high. ``RW`` is
``ROI_WIDTH`` and ``RH`` is ``ROI_HEIGHT`` (10 and 18 by default, at most 15
and 18) at scales 0 to 23, and ``min(ROI_HEIGHT, 16)`` from scale 24 up, so
that the ROI of scale 24 holds one row of windows and spans 1,041 rows, which
fits the 1,080 of the frame where 18 cells would span 1,169. The ROI is
sampled with a border of one scaled pixel, so ``4 * RW + 2`` by ``4 * RH +
2`` scaled pixels are taken. With ``st = STEP[k]``::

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
     - 24 to 30
   * - STEP
     - 4096 4598 5161 5793 6502 7298
     - 8192 9195 10321 11585 13004 14596
     - 16384 18390 20643 23170 26008 29193
     - 32768 36781 41285 46341 52016 58386
     - 65536 73562 82570 92682 104032 116772 131072

The default ``SCALE_OF_D[d]`` is 31 for ``d < 4``, ``min(23, round(6 *
log2(d / 4)))`` for ``d`` from 4 to 63 and 24 for ``d`` from 64 to 69, so
that a figure of 1.8 m fills about three quarters of the window height for
the camera of section `Scene model`_ (75% to 81% at scale 24). Scales 25 to
30 are accepted in the table, and at full size their ROIs are dropped as too
large. From ``d = 68`` the feet of a standing figure leave the bottom of the
frame, and the clamp of ``Y0`` places the ROI against the bottom edge.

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
     - pair presented to the core, empty pairs included
     - [11:0] pair sequence, [13:12] buffer (3 for an empty pair), [14]
       stereo lost
   * - 2
     - pair dropped
     - [3:0] reason, 1 to 7 (table `Drop reasons`_)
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
     - pair dropped by the bridge while it is replayed (a replay underrun
       counts in ``REPLAY_UNDERRUNS`` only)
     - ``DROP_ABORT``
   * - 8
     - pair held by the bridge when the SDRAM domain is reset
     - ``DROP_RESET``

A pair is dropped with exactly one reason. Reason 8 has no trace entry,
because the reset that causes it also clears the trace store, so the
payload of a type 2 entry holds a reason from 1 to 7. ``DROP_RESET`` takes
only the board reset and counts the pairs held at the reset: the pair being
written, a pair whose skew drop is not yet counted, the waiting pair and the
presented pair until its pair done is seen, as section `Reset of one
domain`_ states. The interface guide gives what each counter reads across a
reset of each domain.

Reasons 3 and 5 cannot be reached by any input of the design as built, and
their counters are kept so that a fault shows.

Reason 3 needs all three pair buffers busy when a pair is taken. Pairs are
taken two frame periods apart, and a pair's write ends within one frame
period, so at a take the buffers hold at most the pair being replayed and
one complete pair waiting for the core. When a pair completes while the
core has not started the one before, the older waiting pair is dropped with
reason 4 and its buffer is freed at once, and a core reset frees the buffer
it held. The case
``drop_core_busy`` keeps the core from starting pairs and reads
``DROP_NO_BUFFER`` as 0.

Reason 5 needs a view's sensor FIFO (2,048 entries, 27.6 us of pixels at
74.25 MHz) to fill while its frame is written. The view being written stops
emptying the FIFO only while its burst waits for the controller, which
serves views before every other port, so the longest wait is about 11 us.
A start of frame that waits for its frame sync pulse (at most 4,095 SDRAM
clocks) stops the FIFO only in a frame that is not written, and an overflow
there counts nothing. The case ``drop_overflow_nearest`` runs lines as short
as the line format allows, with both views in phase, and reads
``DROP_OVERFLOW`` as 0.

Host port
---------

The host port is an FT245-style synchronous FIFO at 60 MHz on the host's
``usb_clkout``. It carries the register commands and their responses, the
records of section `Detection records`_ and the entries of section `Trace
entries`_. Its bus cycle, command and packet formats, status codes and
priorities are given in the interface guide, section Host FIFO.

Configuration
-------------

Core units take their settings as input ports named ``cfg_<name>`` in
lower case, driven from registers of the core domain. The register map of
the interface guide (section `Registers`_) gives their addresses. The
settings, ``SCALE_OF_D``, the remap grids and the weights are locked while
capture runs and while a frame or pair is in flight, and a write to them
is then refused with status 3 (section `Settings lock`_). A unit therefore
never sees a setting change during a pair, and it reads its settings
directly without a copy taken at ``pair_start``. The SDRAM-domain settings
``FSYNC_PERIOD``, ``SKEW_LIMIT``, ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` are
locked in the same way, and ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` reach the
sensor domains as one word.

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
     - ``DB``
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
     - ``DB``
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
``a[k]`` in bits ``[12k + 11 : 12k]``. A lane accepts one fetch per clock
within the two rules of section `Band and fetch port`_, which the built
lanes need because of their shared read ports and which the classifier
meets.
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

Units as built
--------------

This section records how each core unit carries out the algorithm: its
pipeline, boundary, timing, memories, resources and unit testbench. The
algorithm sections remain the rule. Figures of resources and timing are
those of the runs named in each unit's text.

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
``pix_y`` is not a port. A write to the node being read would give an
unknown value in the ASIC RAM model, and the settings lock refuses every
grid write while a pair is in flight, so the two never meet. ``pair_start`` and ``pair_abort`` stop the row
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
side by side. The 70-level row is of the unit inside its wrapper from
``flow/ooc``, which registers every port (``make ooc-unit``,
``runs/pnr-19-ooc-70-levels``), so its flip-flops include 122 port
registers. LUTs count a CCU2C as two.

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
     - 7,605
     - 1,692
     - 10,989
     - 12,921
     - 10,045
     - 6
     - 109.1, 109.5, 114.4 MHz

The budget is 14,000 LUTs and 20 EBRs. Every path is closed as a
single-cycle path at 66.7 MHz, so the matcher does not rely on the two-clock
spacing of its steps. At 64 levels the slowest path runs from the line
buffer output through the write-back multiplexer into the line buffer
input. At 70 levels it is 9.17 ns, 8.05 ns of it routing, from the column
register of the cost stage to the aggregation window of level 69, which
lies at the far end of the widened cost array.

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

Ground plane unit
~~~~~~~~~~~~~~~~~

``ground_plane`` sits behind the clock divider and does all of its work on
the divided clock. In this section a tick is one divided cycle, which is two
core clocks. The unit builds both histograms while the disparity stream runs,
and after the last sample of the pair it reads and clears them, fits the
road, orders the proposals, places the ROIs and writes the ROI list. The
list is committed when the pair ends normally, so an aborted pair leaves no
ROIs.

Pipeline
^^^^^^^^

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
   spans with one multiplier and the ROI height of that scale, checks the
   size, clamps the origin and then compares the footprint with every ROI
   placed so far, one per tick. That scan gives the duplicate flag and the
   overlap flag of each lane. The ROI goes to the first lane with room and
   no overlap. Every proposal gives one trace event of type 5.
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
^^^^^^^^^^^^

Two neighbouring bins can never both be proposed, because ``c`` needs
``mu(c) >= mu(c + 1)`` and ``c + 1`` needs ``mu(c + 1) > mu(c)``. A frame
therefore has at most ``ceil(NC / 2)`` proposals, which is 120 at 1,920
pixels and 128 at the widest frame that the 11-bit ``WIDTH`` allows (2,040
pixels). The cap of 128 and drop reason 4 can never take effect, so the
proposal list holds exactly 128 entries and has no cap check.

Pairs that do not end normally
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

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
^^^^^^^^^^^^^^^^^^^^^^^^^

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
``MAX_COLUMNS`` (255, so ``W`` up to 2,040). The proposal trace carries the
disparity in 7 bits, so 70 levels fit.

Memories
^^^^^^^^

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
     - ``scale_table`` registers with the default as reset value, the cell
       that also holds the register file's read-back copy
     - 0, 0

Clocks after the last row
^^^^^^^^^^^^^^^^^^^^^^^^^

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
^^^^^^^^^^^^^^^^^^^^

You run the out-of-context flow with ``tests/unit/ground_plane/ooc.sh``
(``LEVELS=70`` for seventy levels). It runs ``synth_ecp5 -nowidelut`` and
three nextpnr seeds at 66.7 MHz. The ND 70 column is of the unit inside its
wrapper from ``flow/ooc``, which registers every port (``make ooc-unit``
with the analytic placer, ``runs/pnr-19-ooc-70-levels``), so its flip-flops
include 437 port registers.

.. list-table::
   :header-rows: 1

   * - Item
     - ND 64
     - ND 70
     - Budget
   * - LUT4 (yosys)
     - 3,050
     - 3,218
     - 4,000
   * - CCU2C carry cells (two LUTs each)
     - 662
     - 692
     -
   * - TRELLIS_COMB (nextpnr)
     - 4,802
     - 5,068
     -
   * - flip-flops
     - 1,984
     - 2,477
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
     - 72.2, 69.5, 77.6 MHz (seeds 1, 2, 3)
     -

The LUT budget is met by the LUT4 count but not when every carry cell is
counted as two LUTs (4,602 at 70 levels) or by the nextpnr figure. The fit
engine is the largest part (995 LUT4 and 194 carry cells), and sharing one
shift register between its product and its quotient is the first saving to
make. The
critical path runs from the V-disparity EBR output through the peak compare
and the saturating increment to the EBR write data, 13.5 ns on the slowest
seed at 64 levels and 14.38 ns (8.12 ns of routing) at 70 levels, where the
V-disparity RAM spans ten tiles and the path runs from the seventh tile
row to the first. That leaves 4% of margin at 66.7 MHz.

Verification
^^^^^^^^^^^^

``tests/unit/ground_plane/run_tests.sh`` builds the Verilator bench for the
ASIC cells at 64 and 70 levels and for the ECP5 wrappers with their
primitive models, and ends with ``N passed, N failed``. At 70 levels it runs
the ``short``, ``dense`` and ``full`` scenarios, and the full frame places
ROIs at scale 24 with their 16-cell height. The bench feeds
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
   * - ``interrupt``
     - ``pair_abort`` in the pass, the fit and the placement, a new pair in
       the fit, in the placement and after the work without ``pair_end``,
       ``pair_end`` in the fit and in the placement, ``pair_end`` without
       the last sample, and an aborted, an ended and an empty pair during
       the clear that follows it
   * - ``full``
     - 1920 x 1080: the default plane, a carried plane, an abort after the
       last row and an empty pair
   * - ``--mutate``
     - a wrong ROI origin, a swapped order, a wrong plane and a bound that is
       too tight must each make the bench fail

Pyramid pipeline
~~~~~~~~~~~~~~~~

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
than ten clocks. Section `Cell rows and fetches`_ states the same limit.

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

Every lane has two ROI tables of 32 entries (``X0``, ``Y0``, scale), used
as section `ROI list`_ states, and ``roi_write`` sets the lane's pending
count to ``roi_slot + 1``. ``pair_abort`` does not withdraw a commit. A write held for two clocks writes the same entry twice, which is
harmless. The step of scale ``k`` is ``round(4096 * 2^(k/6))`` for every
``k`` up to 30, held in an 18-bit table. The row scan takes the ROI height
from the scale of each slot as it reads the slot's entry, so a slot at scale
24 or above stops after 16 cell rows (66 scaled rows) when ``ROI_HEIGHT`` is
larger. ``pair_start`` and ``pair_abort`` clear the lane's schedule,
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
34``, one full-size pair up to scale 23, one full-size pair up to scale 24
whose scale-24 ROIs are 16 cells high, and the ECP5 RAM wrappers. The
testbench takes each ROI's height from its scale, so it expects 16 cell rows
from every scale-24 slot. The
fetch patterns are bursts of two with random gaps, bursts of two with gaps
of exactly two, whole rows in consecutive clocks, and the last block of a
row fetched in the clock of the start that ends it. A small program checks
the testbench's cells against the bit-exact model on 60 random, saturated
and flat ROIs.

A wrong rounding constant or a rounded magnitude in the reference must make
the testbench fail, and so must a fetch that breaks rule 1 and bursts of two
with one idle clock, which break rule 2 and are reported by
``lane_overrun``.

Window classifier
~~~~~~~~~~~~~~~~~

``window_clf`` contains two engines and a shared output stage. Each engine
serves the two lanes of section `Closed windows`_, so it owns 64 slots (slot
``s`` of its first lane and ``32 + s`` of its second) and no window is ever
seen by both. Each engine fetches blocks from its lanes, turns them into
features, and then adds one (block, window) pair per clock into its own
open-window bank. A closed window leaves the engine as a record of lane,
slot, ``i``, ``j``, score and decision. The output stage merges both engines,
looks up the ROI of the window and computes the window position.

Ports
^^^^^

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
^^^^^^^^^^^^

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
   * - 16-cell flag of each slot (scale 24 or above), shared
     - two banks of 128 bits, like the ROI table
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
^^^^^^^^^^^^^^^^

A ``cellrow_done`` with index ``c >= 1`` queues block row ``c - 1`` of its
slot as a job in the 64-entry job queue of its lane. Each slot also keeps
the index of its last ``cellrow_start``, tagged with the pair, so that
``pair_start`` retires every slot at once. The engine takes the oldest job
of one lane, then of the other when both queues hold jobs, and runs one job
at a time. Jobs are taken only between ``pair_start`` and ``pair_end`` or
``pair_abort``, and both events empty the queues. Events for a slot at or
above its lane's count, and ``cellrow_done`` indexes at or above the slot's
``RH``, are ignored. ``RH`` is that of the slot's scale (16 from scale 24
up), which the classifier keeps as one flag per slot, written with
``roi_write`` and swapped in with the ROI table. A lane must not pulse
``cellrow_done[n]`` and ``cellrow_start[n]`` in the same clock, because both
use the same fields.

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
^^^^^^^^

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
^^^^^^^^^^^^^^^^^^^^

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
^^^^^^^^^^^^^^^^^^^^^^^^^

The output stage takes one record per clock from the merge, reads the
active ROI table at ``{lane, slot}`` and computes in four clocks::

    win_x      = X0 + (((4 * i + 1) * st) >> 12)
    win_y      = Y0 + (((4 * j + 1) * st) >> 12)
    win_width  = st >> 7
    win_height = st >> 6

with ``st = STEP[scale]`` from an 18-bit table of scales 0 to 30, so that
scale 24 (65,536) and the scales above it are held. ``win_width`` and
``win_height`` are bits ``[17:7]`` and ``[17:6]`` of the step, 512 and
1,024 at scale 24. ``win_score`` is the score with the bias, and
``win_detect`` is set when it is at least ``cfg_clf_threshold``.

The ROI table has two banks, used as section `ROI list`_ states, and
``roi_write`` sets the count of its lane to ``roi_slot + 1``.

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
^^^^^^^^^^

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

Verification
^^^^^^^^^^^^

The unit testbench ``tests/unit/window_clf/run.sh`` drives the cell-row
events and answers the fetches from random cells, and compares every closed
window (position, size, scale, score and decision) with windows computed
from section `Block features and window score`_. Its cases are the worst
row, random ROIs of 8 to 15 by 16 to 18 cells, host weight writes during a
pair, an abort, stray events, a pair without a commit, a starved engine, one
ROI at each scale from 8 to 23, and scale-24 ROIs of 16 cells beside
18-cell ROIs of scales 20 and 23 in both engines, whose windows must lie at
``X0 + (((4 * i + 1) * 65536) >> 12)`` with a size of 512 by 1,024.

.. include:: spec_parts/sensor_rx.rst

.. include:: spec_parts/bridge_rtl.rst

.. include:: spec_parts/host.rst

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
pin clock has toggled again for 1 us. The PLL then starts again at its
built-in capture phase, and the stepping logic drops its position. The
pair-buffer protocol, the reset of
each domain alone and what it does to the others are in section
`Pair-buffer protocol`_.

Pair-buffer protocol
--------------------

The speed bridge in the SDRAM domain owns the three pair buffers of section
`SDRAM map`_. A buffer belongs to at most one pair at a time, and the bridge
keeps the state of every buffer in its own registers. The core never
addresses a buffer. It holds the pair that the bridge presents to it until it
returns the buffer with the buffer-release toggle.

.. list-table:: Buffer states
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - ``FREE``
     - no pair
     - the first start of frame of a taken pair
   * - ``FILL``
     - pair being written, not presented
     - pairing failure or loss of a view (to ``FREE``), completion (to
       ``FULL``), presentation (to ``FILL_READ``)
   * - ``FILL_READ``
     - pair being written and replayed one line behind
     - completion (to ``READ``), loss of a view (abort, to ``READ``)
   * - ``FULL``
     - complete pair waiting for the core
     - presentation (to ``READ``), completion of a newer pair (to ``FREE``)
   * - ``READ``
     - write finished, replay in progress
     - end-of-pair or abort entry pushed (to ``HELD``)
   * - ``HELD``
     - the core still holds the pair
     - buffer release seen (to ``FREE``)

Events between domains
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - From, to
     - Mechanism
     - Sent when
   * - frame sync
     - SDRAM, both sensors
     - ``sen_*_fsync`` pins
     - every ``FSYNC_PERIOD``
   * - start of frame
     - sensor, SDRAM
     - pulse synchronizer
     - the receiver sees the SOF sync sequence
   * - start of line, pixels, end of frame, error
     - sensor, SDRAM
     - sensor FIFO
     - as in section `Sensor to SDRAM domain`_
   * - start of pair, lines, end of pair, abort
     - SDRAM, core
     - replay FIFOs
     - as in section `SDRAM domain to core`_
   * - pair done
     - core, SDRAM
     - toggle synchronizer
     - ``core_input`` asserts ``pair_end`` or ``pair_abort``
   * - buffer release
     - core, SDRAM
     - toggle synchronizer
     - the end-of-pair entry of the pair has left both replay FIFOs
   * - activity, PLL lock
     - sensor pin, SDRAM
     - divider on the pin clock, lock through a synchronizer
     - continuously

Taking a pair
~~~~~~~~~~~~~

Each frame sync starts a frame period. The bridge counts frame periods since
the last pair that it paired, saturating at 2. A period is a take period when
both sensors are up and the count is 2. The count is set to 2 when the SDRAM
domain leaves reset and when a lost or reset sensor comes back up, so the
first pairable frame after either is taken whatever the phase was. It is
also held at 2 while ``CAPTURE_ENABLE`` is 0, so with both sensors up the
first frame sync after the register is set starts a take period.

At the first start-of-frame pulse of a take period, the bridge moves the
lowest free buffer to ``FILL`` and starts the skew timer, which counts SDRAM
clocks. The model shows that a free buffer always exists at this point, so
``DROP_NO_BUFFER`` can only count a fault. Each view is written from its own
start-of-frame entry. A view's start-of-frame entry is taken from its sensor
FIFO only after that view's pulse has been seen, because the FIFO and the
pulse synchronizer have about the same latency and the write must never
start before the pairing knows the view.

The second pulse pairs the two frames when the skew timer is at most
``SKEW_LIMIT``, and the count of frame periods is then cleared.
``SKEW_LIMIT`` is an SDRAM-domain setting. Two sensor lines of 29.63 us
are 7,407.4 SDRAM clocks. Each start-of-frame synchronizer adds two or three
clocks, so the measured skew differs from the true one by up to one clock,
and the frequency offsets of the sensors and the oscillator (up to 100 ppm
together) add less than one more. The limit is therefore two lines rounded up
plus 4 clocks, 7,412, and a skew of exactly two lines always pairs. A skew is
always dropped from two lines plus 60 ns, a small fraction of one row of the
half-scale image. The testbench sets the limit by the same rule for its short
frames. When the timer passes ``SKEW_LIMIT`` before the second pulse, the pair
is dropped, its buffer returns to ``FREE`` at once and the rest of both
frames is discarded. The drop is counted as ``DROP_SKEW`` when the other
view's pulse comes later in the same frame period, and as ``DROP_MISSING``
when it does not. A dropped pair leaves the count at 2, so the next frame
period takes the next pair.

The pair is complete when both end-of-frame entries have been written. A pair
that completes while an older complete pair is still waiting in ``FULL``
replaces it, and the older pair is dropped with ``DROP_CORE_BUSY``. A pair
that completes in the clock in which the waiting pair is presented becomes
the waiting pair, and nothing is dropped. Every
pair in the bridge has been taken at a frame sync at least two periods after
the one before, so at most one pair is written, one waits and one is held by
the core.

Presenting a pair to the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge presents one pair at a time. It pushes a start-of-pair entry only
when the replay port is up, no pair is presented, and it has seen both the
buffer release and the pair done of the pair before. A waiting pair in
``FULL`` is always presented before the pair being written, so pairs reach the
core in capture order. A pair being written is presented once it is paired
(``FILL`` to ``FILL_READ``), and its line 0 follows the start-of-pair entry
once both views have written it.

The bridge replays line ``k`` of a pair being written only when both views
have written line ``k``. Replay normally starts one sensor line after the
start of frame and then runs slower than the write, so the comparison only
holds the replay back when the views are skewed or the controller falls
behind. After the last line and both end-of-frame entries, the bridge pushes
the end-of-pair entry and the buffer goes to ``HELD``.

``core_input`` toggles pair done when it asserts ``pair_end`` or
``pair_abort``, and buffer release when the end-of-pair entry has left both
FIFOs. The two toggles cross separately and the bridge accepts them in either
order. Because the next pair is presented only after both have been seen,
neither toggle can change twice before the bridge has seen the first change.
On a replay underrun ``core_input`` ends the pair with ``pair_abort`` at once
and discards entries up to the end-of-pair entry, which it then releases.

The model shows that no toggle, FIFO entry or start of pair ever reaches a
state that does not expect it, so the RTL needs no recovery path for one.

Drops while a pair is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair whose view is lost, reset or ends with an error entry during the write
is dropped. In ``FILL`` its buffer returns to ``FREE`` at once. In
``FILL_READ`` the bridge stops writing, pushes an abort entry after the lines
already replayed, counts ``DROP_ABORT`` and waits for the buffer release as
for a normal end. The core discards the pair's plane and proposals.

Empty pairs
~~~~~~~~~~~

While exactly one sensor is up, every frame sync at which the count of frame
periods is 2 forms an empty pair and clears the count. An empty pair has no
buffer. It replaces an older waiting pair like a completed pair and is
presented by the same rules, with the stereo-lost flag latched when it is
formed. When both sensors are lost, no pair is formed.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Range
     - Cleared
     - Advanced
   * - skew timer
     - 0 to ``SKEW_LIMIT`` + 1 SDRAM clocks
     - first start-of-frame pulse of a take period
     - every SDRAM clock while one view has started
   * - frame periods since the last pair
     - 0 to 2
     - successful pairing, empty pair formed
     - every frame sync, set to 2 on recovery and SDRAM reset and while
       ``CAPTURE_ENABLE`` is 0
   * - lines written, per view
     - 0 to ``H``
     - start-of-frame entry
     - each line written to SDRAM
   * - lines replayed
     - 0 to ``H``
     - start of pair
     - each line pushed to the replay FIFOs
   * - pairs held, copy kept through an SDRAM reset
     - 0 to 3
     - board reset, and once added to ``DROP_RESET``
     - follows the bridge in every SDRAM clock while the domain runs

A pair is held from its first start of frame until it is dropped with a
counted reason or the bridge sees its pair done. The pair being written
(``FILL`` or ``FILL_READ``), a failed pairing window whose drop is counted
at its end, the waiting pair and the presented pair are counted, and a pair
in ``FILL_READ``, which is both written and presented, is counted once. The
copy stops following the bridge in the first clock in which the SDRAM reset
is asserted, and it is added to ``DROP_RESET`` once the reset has passed a
two-flop synchronizer.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Three rules hold for every crossing between the sensor, SDRAM and core
domains.

1. Both ends of every toggle and pulse synchronizer are cleared while either
   domain is in reset. The far domain's reset is asserted asynchronously into
   these flops, and it is released through the flops' own domain
   synchronizer. Edges are ignored until both domains are out of reset, so a
   reset never creates or hides a start of frame, buffer release or pair done.
2. A FIFO port is closed by a handshake. The surviving domain synchronizes
   both edges of the other domain's reset. On the asserting edge it blocks its
   own port at an entry boundary, cleans up as the table below states, clears
   its own pointer synchronously and acknowledges. A domain's reset request is
   held until every far side has acknowledged, so a short reset is never
   missed.
3. A port opens again only when both domains are out of reset and the
   handshake is complete. A sensor then writes only from its next start of
   frame, and the bridge sends only from a start-of-pair entry.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain in reset
     - Bridge
     - Core
     - Sensors
   * - core
     - blocks the replay port, drops the presented pair and frees its
       buffer (a pair in ``FILL_READ`` is no longer written), treats the core
       as ready, keeps the pair being written and the waiting pair; counts
       ``DROP_ABORT`` for a presented pair that was not aborted and whose
       pair done it has not seen, even when all its lines were replayed
     - clears its timeline, presents nothing until a start of pair
     - not affected
   * - SDRAM
     - all buffers ``FREE``, every pair dropped, no frame sync, the drop
       counters cleared, the count of frame periods is 2 after the reset and
       the pair sequence starts again at 0; the pairs held are added to
       ``DROP_RESET``
     - blocks its port, ends a pair in progress with ``pair_abort`` and
       sends neither toggle for it
     - ports blocked, the frames in progress are discarded, both sensors start
       again on the next frame sync
   * - one sensor (soft reset or loss)
     - drops the pair of the current period (``FREE`` or abort), forms empty
       pairs while the sensor is down, sets the count to 2 when it is back
     - receives an abort or empty pairs with the stereo-lost flag
     - the other sensor keeps capturing
   * - one capture domain alone
     - the pixel domain ends the frame in flight with error code 1 once the
       capture side's restart entry arrives, so the pair is dropped with
       ``DROP_LINK`` while it is written or ``DROP_ABORT`` once it is replayed
     - receives an abort if the pair was being replayed
     - the other sensor keeps capturing

A sensor that is lost as section `Clocks and resets`_ states is held in
reset by the SDRAM domain, which closes the sensor port by rule 2. Once the
hold ends and the PLL relocks, the port opens again by rule 3. An SDRAM reset
clears the hold, and the sensor domain then stays in reset only until its PLL
locks.

Reference models
----------------

The bit-exact model, the floating-point reference and the feature extractor
for training are one program, ``build/model/detector_model``. The bit-exact
model implements section `Algorithm`_ for a sequence of pairs and writes the
expected records and the intermediate files that the testbench compares
against. You build it and its unit tests from the repository root::

    make cmodel
    make cmodel-test

The unit tests print one line per test and end with ``N passed, N failed``.
A full-size pair takes about 1.5 s, with or without the floating-point
reference.

Pair runs
~~~~~~~~~

A pair run processes a list of pairs as the core does, with the plane and
proposals carried from pair to pair, and writes the files below into
``DIR``::

    detector_model --settings SETTINGS --pairs PAIRS --out DIR [--float] [--quiet]

The settings file holds ``name value`` lines. Names are not case sensitive,
blank lines and comments after ``#`` or ``//`` are ignored, and an unknown
name or a value outside the register width is an error. A relative file name
is looked up from the current folder first and then from the folder of the
list that names it.

.. list-table:: Settings file
   :header-rows: 1

   * - Name
     - Value
   * - settings of section `Configuration`_
     - integer, decimal or ``0x`` hex, default as in that section
   * - ``CLF_BIAS``, ``CLF_THRESHOLD``
     - required
   * - ``remap_left``, ``remap_right``
     - remap grid files, required
   * - ``weights``
     - classifier weight file, required
   * - ``scale_of_d``
     - ``ND`` values from 0 to 31, default as in section `ROI placement and lane packing`_
   * - ``disparity_levels``
     - ``ND``, 64 or 70, default 70
   * - ``weight_bits``
     - weight width, default 12
   * - ``weights_float``
     - floating-point weights, default ``data/classifier/weights_float.txt``
   * - ``clf_bias_float``
     - floating-point bias, taken from the 3,361st value of the weights file when absent
   * - ``clf_threshold_float``
     - floating-point threshold, required with ``--float``

A remap grid file holds ``$readmemh`` words, one per node index, with ``//``
and ``/* */`` comments and ``@`` addresses allowed. Every node that the frame
size needs must be present. A weight file holds 3,360 values of up to three
hex digits. With ``weight_bits`` below 12, a value can be written either in
that width (``1ff`` for -1 at 9 bits) or sign-extended to 12 bits (``fff``),
and a value that does not fit is an error. The floating-point weight file
holds 3,360 or 3,361 numbers separated by blanks or line breaks.

The pair list holds one pair per line, either ``left.pgm right.pgm`` or the
word ``empty``, optionally followed by ``lost`` (the stereo-lost flag of the
pair) and, for a pair with images, ``abort`` (the bridge marked the pair
aborted). Images are binary PGM files with maxval 4095 and 16-bit samples, or
with a maxval below 256 and 8-bit samples, and must have the size that
``WIDTH`` and ``HEIGHT`` give. The pair sequence in the records counts the
lines of the list from 0.

The model prints one progress line per pair. A file that cannot be read or
parsed stops the run with a message that names the file and line, and the
exit status is 1.

.. list-table:: Model outputs in ``DIR``
   :header-rows: 1

   * - File
     - Contents
   * - ``records.hex``
     - every record in output order, 16 lower-case hex digits a line
   * - ``disparity_N.txt``
     - pair ``N``: ``H2`` lines of ``W2`` values, the disparity or -1
   * - ``plane_N.txt``
     - two lines ``A B``: the plane in force for pair ``N``, then the plane
       in force for pair ``N + 1``
   * - ``rois_N.txt``
     - ROIs for pair ``N + 1`` in placement order as ``lane slot x0 y0 scale
       column disparity``, then the dropped proposals in proposal order as
       ``drop reason column disparity``
   * - ``windows_N.txt``
     - every window of pair ``N`` as ``scale x y score detect``, sorted by
       scale, ``y``, ``x`` and then score
   * - ``windows_float_N.txt``
     - with ``--float``, the windows of ``windows_N.txt`` line for line,
       scored by the floating-point reference and printed to six decimals

The drop reasons in ``rois_N.txt`` are the codes of section `ROI placement
and lane packing`_.

For an empty pair every numbered file is written, and all but ``plane_N.txt``
are empty. For an aborted pair the disparity is written, and the ROI and
window files are empty.

Floating-point reference
~~~~~~~~~~~~~~~~~~~~~~~~

The floating-point reference scores the same windows as the bit-exact model
(the same ROIs) with double-precision rectification, resampling and
interpolation, ``atan2`` and ``hypot`` for angle and magnitude (the
magnitude scaled by the CORDIC gain and the factor 1/4 of the fixed-point
path, so that both have the same units), exact features ``256 * a / (n + 64)``
without rounding or saturation, and the floating-point weights of ``data/classifier/weights_float.txt``.

After a run with ``--float`` you check the fixed-point decisions against the
floating-point ones with::

    tools/agreement.py DIR [--limit 0.97]

It prints the agreeing windows of every pair, lists every window whose
decisions differ with both scores, and ends with the overall share and
``PASS`` or ``FAIL``. The exit status is 1 when the share is below the limit,
when the two files of a pair differ in length or window positions, when a
line cannot be parsed, or when the run holds no windows at all.

Feature extraction
~~~~~~~~~~~~~~~~~~

For training you extract the features of single windows from images that are
already rectified::

    detector_model --features CROPS OUT [--fixed] [--quiet]

Each line of ``CROPS`` is ``image.pgm x0 y0 scale``. The crop is scored as an
ROI of 8 by 16 cells (``ROI_WIDTH`` 8, ``ROI_HEIGHT`` 16) with origin ``X0 =
x0`` and ``Y0 = y0`` at pyramid scale ``scale`` (0 to 23), so the window's
scaled pixels start one step to the right of and below ``(x0, y0)``. The ROI,
including its border pixel, must lie inside the image, which means that ``x0
+ (((33 * STEP[scale]) >> 12) + 1)`` must not exceed ``W - 1`` and ``y0 +
(((65 * STEP[scale]) >> 12) + 1)`` must not exceed ``H - 1``. Image values are
used as they are, so you must give 12-bit images.

``OUT`` receives one line per crop of 3,360 values in the order ``q`` and then
``k``. Without ``--fixed`` they are the floating-point reference's features
``256 * a / (n + 64)`` printed to six significant digits, and with
``--fixed`` they are the bit-exact 8-bit features. The image of consecutive
crops is read once, so you should group crops by image.

Readings taken by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bit-exact model follows section `Algorithm`_ literally. Where the text
leaves a question open, the model takes the reading below, and the RTL must
take the same one or the testbench will report a difference.

.. list-table::
   :header-rows: 1

   * - Section
     - Question
     - Reading taken
   * - End-of-frame record
     - Do "ROIs placed" and "proposals dropped" belong to the ROIs used in
       this pair or to the ones placed during it?
     - The ones placed during this pair for the next pair, as committed with
       ``roi_count`` and ``roi_dropped`` (the contents of ``rois_N.txt``).
       Empty and aborted pairs report zero.
   * - ROI placement and lane packing
     - Which ROI height do scales 25 to 30 take?
     - ``min(ROI_HEIGHT, 16)``, as scale 24 does, so at full size such an
       ROI is dropped as too large.
   * - ROI placement and lane packing
     - Does a footprint that only touches another one intersect it?
     - Yes. Both rectangles include their last row and column.
   * - Ground plane and proposals
     - ``A`` and ``B`` are clamped "before use". Is ``B`` computed from the
       clamped ``A``?
     - ``B`` is computed from the unclamped ``A`` and both are clamped
       afterwards. With ``ND`` up to 70 and at most 270 bins neither clamp
       can take effect, because the fitted slope is at most 68, so ``|A|``
       stays below ``2^23`` and ``|B|`` below ``1.3 * 10^9``.
   * - Ground plane and proposals
     - What is ``dm(b)`` when a bin holds no counts?
     - 1, the smallest ``d`` that reaches the maximum of 0. It only matters
       with ``FIT_MIN_COUNT`` 0.
   * - Block features and window score
     - What happens when the signed 32-bit sum overflows?
     - It wraps modulo ``2^32``, bias included. Without the bias, 12-bit
       weights cannot overflow it (``2048 * 255 * 3360`` is below ``2^31``).
   * - Merge
     - Which detections are kept when a pair has more than 256?
     - The arrival order depends on the RTL's schedule, which the model does
       not know. The model keeps the first 256 in the order of
       ``windows_N.txt``. The testbench must compare only the overflow flag
       and the sequence of such a pair.
   * - Core timeline, ground plane
     - When is a pair aborted, and what does it score?
     - The model aborts the pair after its last line period. The disparity is
       computed, the histograms are cleared without a fit, no windows are
       reported and the end-of-frame record carries zero counts. An RTL abort
       mid-pair may score some windows first, so the testbench must compare
       only the flags and the sequence of an aborted pair.
   * - Ground plane and proposals
     - What is the plane after an empty or aborted pair?
     - The default plane, and the next pair has no ROIs. ``plane_N.txt``
       shows the default plane on its second line.
   * - Reference models
     - How are windows with equal scale, ``y`` and ``x`` ordered? Two ROIs
       that are clamped to the same origin give identical windows.
     - By ascending score. Identical windows are listed once per ROI.
   * - Reference models
     - Which step, origin and clamps does the floating-point reference use?
     - The ROI origin of the bit-exact path and the step ``STEP[k] / 4096``,
       with exact interpolation weights. The resampled pixel is the
       rectified value divided by 16 without the limit of 255. The
       orientation ``atan2(gy, gx)`` is folded into 0 to 180 degrees and
       binned in 22.5-degree steps.
   * - Rectify and half scale
     - What do grid words for ``gx = 31`` mean?
     - Nothing. They are read and ignored.

.. include:: spec_parts/testbench.rst

Model checking
--------------

The pair-buffer protocol and the read-modify-write of the open-window bank
are checked with two Murphi models in ``model/murphi``. You run both with
``make model``, and ``make model-mutants`` checks that every planted fault of
``model/murphi/mutants.txt`` is caught.

Pair-buffer model
~~~~~~~~~~~~~~~~~

``model/murphi/bridge_ownership.m`` checks section `Pair-buffer protocol`_
at message level. Its agents are both sensors, the frame sync, the pairing
and write side of the bridge, the replay side, ``core_input`` and the resets
of every domain. A message that the receiving state does not expect is an
error.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Model
   * - pair buffers
     - 3
   * - active lines per frame
     - 2
   * - ``SKEW_LIMIT``
     - 1 line, so a skew of 2 lines fails
   * - start of frame after frame sync
     - 0 to ``SKEW_LIMIT`` + 1 line times, per sensor
   * - sensor FIFO and replay FIFO
     - 1 entry each
   * - faults
     - core reset, SDRAM reset, sensor soft reset, sensor clock loss and
       return, replay underrun, each at any point, one domain at a time

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - a buffer is written only by the pair that owns it
     - assertion on every write
   * - a buffer is never read while free, nor released twice
     - assertion on every read and release
   * - no buffer leaks
     - invariant: every buffer that is not free has exactly the owner its
       state names, and all are free at a frame sync once faults stop
   * - replay reads only lines of its own pair that are written
     - assertion against a record of the lines written into each buffer
   * - pairs reach the core in capture order
     - scoreboard of formed pairs, checked at every start of pair
   * - lines in order, one end or abort per pair
     - ``core_input`` rejects any other entry
   * - stereo pairs resume after faults stop
     - assertion at the third frame sync after the last fault
   * - deadlock freedom
     - no state without an enabled rule

Once faults stop, the model assumes that a frame period is long enough for
a domain to recover and for the core to finish the pair before it, as the
sections `Core time`_ and `Recovery after a clock returns`_ show. The
progress checks rely on this.

.. list-table:: Results (4 threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - protocol as specified
     - 12,519,775
     - 56,124,149
     - 125 s
     - no error

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Caught by
   * - a failed pairing keeps its buffer
     - buffer ownership invariant
   * - a core reset clears only the core end of the toggles
     - release or pair done that the core never sent
   * - a core reset clears the replay FIFO at once and the core port opens at
       its own release
     - abort or line outside a pair
   * - replay waits for one view only
     - read of a line not yet written
   * - the bridge does not reclaim the core's buffer on a core reset
     - buffer ownership invariant
   * - the pair being written is presented before a waiting pair
     - pair presented out of capture order
   * - sensor activity is taken from the sensor domain
     - deadlock, the sensor never comes back
   * - an SDRAM reset clears only its own end of the core toggles
     - release or pair done that the core never sent
   * - a sensor reset clears only its own end of the start-of-frame pulse
     - second start of frame of one view

The model leaves out the pixel data, FIFO overflow (``DROP_OVERFLOW``),
receiver error entries, the drop counters, the trace, the pair sequence,
the register bus and the capture domain. Both sensors advance one line per
line time together, so clock drift between them is not modelled, and the
SDRAM domain is assumed to serve its FIFOs and pulses within a line time.
Only one domain is in reset or lost at a time. The core takes entries at any
rate, so it can be slower than the real timeline but never stalls the
bridge by other means than a full FIFO.

Open-window pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/murphi/window_rmw.m`` checks one engine's read-modify-write of its
open-window bank, clock by clock, as section `Open-window pipeline`_ states
it.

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

Testbench cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below comes from a counterexample that a Murphi model gave for a
version of the protocol or pipeline without one of its rules. The case runs
on the correct design and must show the expected outcome. The pair-buffer
cases run in the top-level testbench. A case that applies a reset does so in
mid-traffic and makes an access in the first cycle after the reset ends.

Pair-buffer cases
^^^^^^^^^^^^^^^^^

``pairing_failure_release``
   In three take periods in a row the pairing fails: the right start of
   frame comes three lines after the left, the right sensor is soft-reset
   after the left start of frame, and the right frame is missing. You must
   see each pair dropped and counted with its reason, every buffer free again
   before the next frame sync, no ``DROP_NO_BUFFER``, and the next pair with
   a skew of one line taken and presented.

``core_reset_toggle_parity``
   After an odd number of presented pairs the buffer-release and pair-done
   toggles are at 1. The core is soft-reset between two pairs. The case is
   repeated after an even number of pairs. In both runs the bridge must see
   no release or pair done from the reset, present the next taken pair in
   full, and get exactly one release for it.

``core_reset_in_replay``
   The core is soft-reset while a pair is replayed one line behind its write,
   and the right sensor is soft-reset later in the same frame. ``core_input``
   must present nothing until the next start of pair, with no line or abort
   entry of the old pair. The bridge must free the old pair's buffer at the
   core reset. Three such resets in a row must leave all three buffers free
   and the next pair presented.

``replay_behind_later_view``
   The right start of frame comes two lines after the left, the largest skew
   that pairs, and the controller serves the right FIFO late for the first
   lines. The replay of line 0 must not start before the right view's line 0
   is in SDRAM, and every replayed pixel must equal the captured one. The
   pair must still end without a replay underrun.

``waiting_pair_order``
   The right sensor is soft-reset for one frame period, so an empty pair is
   formed, and the core is held in reset until the next stereo pair has been
   paired. After the core leaves reset, the empty pair must be presented
   first and the stereo pair after it, with consecutive pair sequence
   numbers.

``clock_loss_recovery``
   The right forwarded clock stops in mid-frame for 100 ms, with a PLL model
   that keeps running without a reference. The pair in progress must be
   aborted or dropped, empty pairs with the stereo-lost flag must follow at
   every second frame, and the first stereo pair must reach ``core_input``
   within 48.5 ms of the clock's return plus the 1 us activity filter.

``sdram_reset_toggle``
   The SDRAM domain is soft-reset while the core's toggles are at 1, once
   while a pair is presented and once after a replay underrun. The core must
   end the presented pair with ``pair_abort``, and the bridge must see no
   release or pair done after it leaves reset. The first pair taken after the
   reset must be presented in full.

``sensor_reset_after_sof``
   The left sensor is soft-reset right after its start-of-frame pulse, after
   an odd number of frames, so the pulse toggle is at 1. The bridge must see
   no second start of frame from the left view, drop the pair as a missing
   view, and take the pair of the next frame period.

Open-window cases
^^^^^^^^^^^^^^^^^

These cases run in the unit testbench of ``window_clf`` and compare every
closed window's score with the sum of its 105 partials.

``rmw_back_to_back``
   The pairs of one window are issued on consecutive clocks, then a pair of
   another window follows at once. Every pair after the first must carry the
   bypass flag, the RAM model must report no read and write of one address in
   one clock, and the score must equal the sum of the partials.

``rmw_close_count``
   The pairs of two windows are interleaved with idle clocks and FEAT
   operations. Each window must close in the update of its 105th pair and
   not before, with one record each, and its entry must read zero afterwards.

``rmw_end_in_flight``
   ``pair_end`` comes one clock after a pair was issued, while other windows
   are half done. The pair in flight must complete before the clearing sweep
   reaches its entry, ``CLF_UNFINISHED`` must equal the number of windows
   with at least one block and fewer than 105, and the next pair must start
   from a cleared bank. The case is repeated with ``pair_abort``, which must
   leave ``CLF_UNFINISHED`` unchanged.

Scene model
-----------

The test pairs of the project are rendered by ``tools/scenegen.py`` from short
scene descriptions. A scene is a flat road seen by two rectified pinhole
cameras, with upright figures, occluders and a far background. The generator
writes the two raw sensor views, the remap grids that rectify them, the ideal
rectified views and the ground truth of every figure. The same renderer
supplies the training windows of the classifier.

Camera
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Image
     - 1920 by 1080 pixels, 12-bit linear
   * - Focal length
     - 2,000 pixels
   * - Principal point
     - (960, 540)
   * - Baseline
     - 0.30 m, right camera at ``x = +0.30 m``
   * - Height above the road
     - 1.20 m, optical axes horizontal

Coordinates are those of the left camera: ``x`` to the right, ``z`` forward
and heights above the road. Integer image coordinates are pixel centres. The
horizon is row 540, and a road point at row ``y`` lies at depth ``Z = 2400 /
(y - 540)``. Its half-scale disparity is ``d = 300 / Z = (y - 540) / 8``,
which is the default plane of section `Configuration`_. A figure of height
``h`` at depth ``Z`` is ``12 d h / 1.8`` pixels tall, so the default
``SCALE_OF_D`` brings a 1.8 m figure to 48 scaled rows.

A scene can be a window of the full image (a crop), given as ``x0``, ``y0``,
``W`` and ``H``, with ``W`` a multiple of 8 and ``H`` a multiple of 4. The
camera stays the full camera, so a crop sees the geometry of the full frame.
For a crop you must move the road plane with it: the road at crop row ``y``
has disparity ``(y + y0 - 540) / 8``, so ``DEFAULT_PLANE_B`` becomes ``(y0 -
540) * 8192`` and ``FIT_FIRST_BIN`` becomes ``max(0, ceil((540 - y0) / 4))``.
Both values are written into the truth file.

Surfaces
~~~~~~~~

Every surface carries its own texture, anchored to the surface, so both views
see the same pattern at consistent positions. A texture is a sum of
sinusoids with random orientations and phases, six per octave with equal
amplitude. Each component is faded out where its period in the image falls
below 6 pixels and removed below 3 pixels. This keeps the views free of
aliasing and leaves detail at 2 to 8 half-scale pixels on every surface at
every depth. Outlines are antialiased from their signed distance in the
surface plane.

.. list-table::
   :header-rows: 1

   * - Surface
     - Shape
     - Texture periods
   * - Road
     - plane 1.20 m below the cameras
     - 4 mm to 4 m
   * - Wall
     - plane at 150 m (by default), replaces the road beyond it
     - 0.1 to 20 m
   * - Sky
     - vertical gradient above the horizon, no texture
     -
   * - Figure
     - head, neck, torso, two legs with feet, optional arms, in a plane facing
       the cameras
     - 1 to 30 cm, 7% on the clothing levels
   * - Plate
     - rectangle facing the cameras
     - 5 mm to 1 m
   * - Box
     - front face, the side face that the camera sees, and the top when it is
       below the cameras
     - 5 mm to 1 m, one texture per face

A figure is 1.5 to 1.9 m tall and 0.5 m wide, with its proportions scaled by
its height. Its top and bottom clothing levels are drawn from 0.45 to 0.75 or
from 1.35 to 1.9 times the road level, so every figure contrasts moderately
with the road. Objects are drawn from far to near by the depth of their front,
so they must not interpenetrate.

Sensor and rectification
~~~~~~~~~~~~~~~~~~~~~~~~

A raw pixel is the rendered level times the sensor gain plus Gaussian noise of
variance ``read_noise^2 + shot_gain * level``, rounded and clipped to 1 to
4094. The defaults are 12 LSB read noise, a shot gain of 0.25 LSB and a right
sensor 3% more sensitive than the left. The noise field depends on the seed
only, so the frames of a static sequence are identical unless the scene asks
for temporal noise.

Each camera has a smooth distortion from its ideal rectified image. A
rectified point ``p`` is seen in the raw image at ``c + s R(theta) (p - c) +
o``, with ``c`` the principal point, ``R`` a rotation, ``s`` a scale and
``o`` an offset.

.. list-table::
   :header-rows: 1

   * - Camera
     - Rotation (rad)
     - Scale
     - Offset x (px)
     - Offset y (px)
   * - Left
     - 0.0006
     - 1.0010
     - 5.0
     - 0.35
   * - Right
     - -0.0007
     - 0.9990
     - -4.0
     - -0.30

The vertical offset is about ``theta (x - 960) + (s - 1)(y - 540) + oy``. A
crop can need grid nodes up to 64 pixels beyond the image, where ``|x - 960|
<= 1024`` and ``|y - 540| <= 604``, so ``|dy|`` stays below 1.57 pixels on
the left and 1.62 pixels on the right, inside the grid's range of -2 to
+1.94. The horizontal offset stays below 6.4 pixels. The generator refuses a
map with a node at ``|dx| >= 30`` or ``|dy| >= 1.9`` pixels.

Node ``(gx, gy)`` of a crop's grid holds the offsets at crop point ``(64 gx,
64 gy)``, rounded to 1/16 pixel. Nodes that the crop never reads, beyond
``(W - 1) / 64 + 1`` or ``(H - 1) / 64 + 1``, are zero, like every node with
``gx = 31``. The raw view is rendered at the rectified point that the
quantized grid maps onto each raw pixel, found by four fixed-point
iterations of the bilinear grid without the Rectify rounding. Rectify
therefore reproduces the ideal view up to its own interpolation. Near the
crop border it reads clamped source pixels, so about 7 columns at each side
and 2 rows at the top and bottom differ from the ideal view.

Scene files
~~~~~~~~~~~

A scene file is one JSON object. Only ``figures`` is required, and figure
keys other than ``x`` and ``z`` are drawn from the seed when absent. Levels
are 12-bit values, lengths are metres and velocities m/s.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
     - Default
   * - ``name``
     - case name
     - ``scene``
   * - ``seed``
     - seed of textures, clothing, poses and noise
     - 1
   * - ``crop``
     - ``[x0, y0, W, H]``
     - ``[0, 0, 1920, 1080]``
   * - ``frames``, ``frame_period``
     - sequence length and seconds between frames
     - 1, 1/30
   * - ``background``
     - ``{"type": "wall", "depth", "level", "contrast"}`` or ``{"type":
       "sky", "horizon", "zenith"}``
     - wall at 150 m, level 1400, contrast 0.35
   * - ``road``
     - ``{"level", "contrast"}``
     - 900, 0.35
   * - ``sensor``
     - ``read_noise``, ``shot_gain``, ``gain_left``, ``gain_right``,
       ``temporal_noise``
     - 12, 0.25, 1.0, 1.03, false
   * - ``rectification``
     - ``{"left": MAP, "right": MAP}`` with ``rotation``, ``scale``,
       ``offset_x``, ``offset_y``
     - table above
   * - ``figures``
     - ``id``, ``x``, ``z``, ``height``, ``width``, ``arms``, ``arm_swing``,
       ``stance``, ``top``, ``bottom``, ``skin``, ``hair``, ``velocity``
       ``[vx, vz]``
     - ``id`` from 1 in list order, static
   * - ``occluders``
     - plates ``{"type": "plate", "x": [x0, x1], "z", "bottom", "top",
       "level", "contrast"}`` and boxes ``{"type": "box", "x": [x0, x1], "z":
       [z0, z1], "top", "level", "contrast"}``
     - none

A figure's ``x`` is the centre of its plane, and ``x`` and ``z`` move with
``velocity`` in a sequence. Occluders do not move.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``left.pgm``, ``right.pgm``
     - raw sensor views, PGM P5 with maxval 4095, 16-bit big-endian
   * - ``left_ideal.pgm``, ``right_ideal.pgm``
     - ideal rectified views without noise or gain, rounded and clipped to 1
       to 4094
   * - ``remap_left.hex``, ``remap_right.hex``
     - 576 grid words of 8 hex digits, ``dy`` in bits [25:16] and ``dx`` in
       bits [9:0]
   * - ``truth.json``
     - ground truth of the frame

With ``frames`` above 1, frame ``i`` writes every file but the grids with the
suffix ``_iii`` (``left_003.pgm``, ``truth_003.json``). The same scene file
and seed give byte-identical files.

.. list-table:: Figure entries of ``truth.json``
   :header-rows: 1

   * - Field
     - Meaning
   * - ``id``, ``x``, ``z``, ``height``
     - the figure at this frame
   * - ``bbox_full``
     - ``[x_min, y_min, x_max, y_max]`` of the whole figure, inclusive, in
       rectified left crop coordinates, which can lie outside the crop
   * - ``bbox_visible``
     - the same for the pixels that are neither hidden nor outside the crop,
       or ``null``
   * - ``pixels_full``, ``occluded``, ``in_crop``
     - figure area in pixels, share hidden by nearer objects, share inside the
       crop
   * - ``disparity``
     - expected half-scale disparity ``300 / Z``
   * - ``scale``
     - default ``SCALE_OF_D`` at the rounded disparity, 31 for none
   * - ``scale_of_height``
     - the scale at which this figure is 48 rows tall

A pixel belongs to an object when the object covers at least half of it. The
file also holds the crop, the camera, the road plane settings of the crop
and the largest grid offsets of each camera.

Test scenes
~~~~~~~~~~~

The cases are in ``tests/cases/scenes``. The first nine full-size scenes
hold 47 figures at 5 to 70 m, of which 40 are spread evenly over the range
and the rest stand beside them in groups. Five figures are 31 to 42% hidden.
The near scenes ``full_11`` to ``full_14`` place eight figures and two
obstacles between 4.35 and 4.76 m (half-scale disparity 63 to 69), where
only 70 levels find their disparity, with a figure at 4.9 m and one at
4.0 m on either side of that band and a few far figures behind them. The
road of every full-size scene reaches the bottom row at ``d = 67.4``.

.. list-table::
   :header-rows: 1

   * - Case
     - Size
     - Figures
     - Contents
   * - ``full_01_open_road``
     - 1920x1080
     - 6 at 5 to 58 m
     - a pair side by side, a van
   * - ``full_02_group``
     - 1920x1080
     - 7 at 7 to 60 m
     - three side by side at 20 m, a sign board
   * - ``full_03_parked_cars``
     - 1920x1080
     - 5 at 8 to 62 m
     - two figures 39 and 42% hidden behind cars
   * - ``full_04_sky``
     - 1920x1080
     - 6 at 10 to 63 m
     - sky background, a pair, a kiosk
   * - ``full_05_hoardings``
     - 1920x1080
     - 6 at 12 to 65 m
     - two figures 39 and 31% hidden at one side
   * - ``full_06_dusk``
     - 1920x1080
     - 5 at 13 to 67 m
     - road at 420 LSB, right gain 0.97, a figure 31% hidden by a barrier
   * - ``full_07_bright``
     - 1920x1080
     - 7 at 15 to 68 m
     - road at 1700 LSB, right gain 1.05, three side by side
   * - ``full_08_walkers``
     - 1920x1080, 6 frames
     - 5 at 17 to 70 m
     - two figures crossing, one approaching
   * - ``full_09_empty``
     - 1920x1080
     - none
     - poles, posts, boards and cars, for the false-detection count
   * - ``full_10_crowd_row``
     - 1920x1080
     - 112 at 75 m
     - side by side before a colonnade, a proposal in every second column
       bin, for the classifier's load
   * - ``full_11_near_row``
     - 1920x1080
     - 5 at 4.45 to 41 m
     - three side by side at 4.45, 4.6 and 4.72 m across the frame
   * - ``full_12_near_occluded``
     - 1920x1080
     - 3 at 4.5 to 30 m
     - a figure at 4.5 m 34% hidden by a plate at 4.38 m, a low box at 4.45 m
   * - ``full_13_near_edges``
     - 1920x1080
     - 4 at 4.37 to 16 m
     - sky background, figures at the ends of the band (``d`` 68.7 and 63.2) and at 4.9 m
   * - ``full_14_beyond_search``
     - 1920x1080
     - 3 at 4.0 to 12 m
     - a figure at 4.0 m (``d = 75``) beyond the search, one at 4.55 m
   * - ``ci_01_far_640x160``
     - 640x160 at (640, 470)
     - 2 at 36 and 39 m
     - a box
   * - ``ci_02_wide_1920x112``
     - 1920x112 at (0, 504)
     - 3 at 38 to 40 m
     - full line width, a low plate
   * - ``ci_03_mid_640x272``
     - 640x272 at (480, 408)
     - 2 at 20 and 24 m
     - one figure 35% hidden by a pole
   * - ``ci_04_near_640x528``
     - 640x528 at (640, 288)
     - 2 at 10 and 16 m
     - a box
   * - ``ci_05_walk_640x160``
     - 640x160 at (960, 470), 4 frames
     - 1 at 37 m
     - sky background, figure crossing
   * - ``ci_06_wide_1920x160``
     - 1920x160 at (0, 470)
     - 3 at 38 to 52 m
     - the full line width, a plate
   * - ``ci_07_near_800x320``
     - 800x320 at (560, 760)
     - 2 at 4.36 and 4.55 m
     - the near band (``d`` 64 to 69) down to the bottom row and the
       69-column band at the left edge, a low post and a plate
   * - ``ci_08_near_672x1044``
     - 672x1044 at (624, 36)
     - 2 at 4.38 and 4.5 m
     - tall enough for the ROI of scale 24 (1,041 rows), a post

A crop must be tall enough for the ROI of its figures. The ROI spans
``((73 * STEP[k]) >> 12) + 1`` rows, which must not exceed ``H - 1``.

.. list-table::
   :header-rows: 1

   * - Crop height
     - Largest scale
     - Nearest figure scored
   * - 112
     - 3 (104 rows)
     - about 55 m
   * - 160
     - 6 (147 rows)
     - about 35 m
   * - 272
     - 11 (261 rows)
     - about 19 m
   * - 528
     - 17 (521 rows)
     - about 10 m
   * - 1044
     - 24 (1,041 rows, 16 cells high)
     - about 4.35 m

The figures of ``ci_02_wide_1920x112`` are therefore proposed but their ROIs
are dropped as too large. That case covers the full line width and the drop
path, not the scores.

Running the generator
~~~~~~~~~~~~~~~~~~~~~

You render a scene into a folder under ``build/`` with::

    python3 tools/scenegen.py tests/cases/scenes/full_01_open_road.json build/scenes/cases/full_01_open_road

``--seed N`` and ``--frames N`` override the scene file, and ``--no-noise``
writes noise-free raw views. A full-size pair takes about 9 s on one core.
``tools/scene_preview.py IMAGE.pgm OUT.png [--shrink N] [--truth FILE]`` writes
an 8-bit preview with the visible figure boxes outlined.

``tools/scene_check.py FOLDER`` checks a rendered scene and prints ``PASS`` or
``FAIL`` with exit status 0 or 1. It needs the four images, both grids and the
truth file of every frame, and checks that:

* the images have the crop size and raw values lie in 1 to 4094,
* each grid has 576 words, zero unused bits, zero nodes at ``gx = 31`` and
  ``dy`` in range,
* the raw views, rectified by the fixed-point Rectify of section
  `Rectify and half scale`_, match the ideal views with a 90th-percentile
  tile shift of at most 0.1 pixel (least-squares shift of 64-pixel tiles),
* the disparity of the matcher of section `Stereo matcher`_ has a median
  within 1 of ``(y - 540) / 8`` on at least 95% of the road rows,
* every figure inside the crop with at most 20% hidden has a median torso
  disparity within 1 of ``300 / Z``.

The matcher runs at the ``DETECTOR_ND`` levels of ``rtl/top/release.vh``
unless you give ``--levels N``. Road rows whose expected disparity lies above
``ND - 2`` are left out, and a figure nearer than the search reaches is
reported as not checked.

.. list-table:: Checks of the committed cases at 70 levels
   :header-rows: 1

   * - Cases
     - Tile shift (90th percentile)
     - Valid disparities
     - Figures checked
     - Result
   * - full-size, wall background
     - 0.019 to 0.027 px
     - 81 to 90%
     - 45 of 45, and the figure at 4.0 m reported beyond the search
     - PASS
   * - ``full_04_sky``, ``full_13_near_edges``
     - 0.027 to 0.033 px
     - 62 to 64%
     - 10 of 10
     - PASS
   * - CI crops
     - 0.025 to 0.088 px
     - 50 to 86%
     - 15 of 15, counting each of the four frames of ``ci_05_walk_640x160``
     - PASS

Training the classifier
~~~~~~~~~~~~~~~~~~~~~~~

``tools/train_classifier.py`` writes the files of ``data/classifier``. It
renders every scene of ``tests/cases/training`` twelve times with new seeds
(scene seed times 100 plus 1 to 12), so no evaluation scene is used. Each
rendering moves every figure by up to 120 columns and 8% in depth. Only the
left raw view is rendered, and it is rectified in double precision like the
floating-point reference.

Windows are cut at the placement that the ROIs give. A positive window is
taken at the scale of the disparity plus Gaussian noise of 0.35, with the
feet at window row 60 and the figure centred on column 15.5, both moved by up
to 3 scaled pixels. Figures more than 5% hidden give no positives.
Negatives are windows standing on the road at the scale of their depth,
windows on every occluder at the scale of its front, windows holding only
part of a figure and windows at random scales and places. Apart from the
partial windows, the box of 20 by 48 scaled pixels where a negative window
expects its figure must not overlap a figure by more than a quarter of their
union.

The features are those of the floating-point reference, computed in numpy
and compared with ``detector_model --features`` on 1,414 held-out windows
before any file is written. A difference above 0.002 stops the run. The
classifier is a logistic regression with balanced classes and an L2 weight of
1e-4 on features scaled to 0 to 1, fitted by L-BFGS, refitted once with the
hard negatives (score above -1) of the unused two thirds of the negatives.
Every fifth seed is held out for validation.

.. list-table:: Quantization
   :header-rows: 1

   * - Width
     - Scale factor
     - Bias
     - Threshold
   * - Floating point
     - 1
     - ``float.bias``
     - 0
   * - 12 bits
     - ``2047 / max |w|``
     - ``round(scale * bias) + correction``
     - 0
   * - 9 bits
     - ``255 / max |w|``
     - ``round(scale * bias) + correction``
     - 0

The bit-exact path rounds pixels, angles, magnitudes and features, so its
score differs from the scaled floating-point score by an offset that depends
on the weights. The correction removes the mean of that offset over the
held-out windows within 4 of the threshold, measured with
``detector_model --features --fixed``. All values are in ``classifier.json``.
A score stays within 3,360 times 2,047 times 255, or 1.75e9, so it fits the
signed 32-bit sum.

.. list-table:: Training results
   :header-rows: 1

   * - Set
     - Windows
     - Accuracy
     - Detection rate
     - False positive rate
   * - Training
     - 34,841
     - 0.9959
     - 0.9973
     - 0.0043
   * - Validation
     - 11,600
     - 0.9943
     - 0.9879
     - 0.0051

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

The sensor comes up when its PLL has locked and its domains have left reset,
which with a lock time assumed at 15 ms is about 15 ms after the clock
returns. The 1 us activity filter of section `Clocks and resets`_ adds to
this, because the requirement counts from the clock's return. The bridge
sets its count of frame periods to 2 when the sensor comes up, so the next
frame sync is a take period. That sync comes at most one frame period
(33.3 ms) later, the frame starts 2 to 3 lines (at most 88.9 us) after it,
and replay starts one line (29.6 us) after the start of frame. The first
pair therefore reaches the core at most 48.5 ms after the clock returns,
inside the requirements' limit of two frames (66.7 ms).

The figure holds because the receiver takes the first frame that starts
after it leaves reset. A returning sensor sends nothing until a frame sync,
so the SOF sync of that frame is the first sync that its lanes see, and a
lane locks at its first sync after a reset (section `Word alignment`_). The
testbench case ``clock_lost_left_after_sync`` returns the clock half a line
after a frame sync, so that the receiver comes up before the next frame
starts, and its first pair starts 1.03 frame periods after the return
(``runs/tb-04-first-sync-lock``).

A sync that the receiver classifies while its capture FIFO port is closed
is dropped. After a capture-domain reset the receiver drops every code and
pixel group until it has pushed its restart entry, the clock of that push
included. After a reset of the pixel domain alone, it drops the groups that
arrive while the port is closed, and after a refused push it drops groups
until the overrun entry has been pushed. With both domains released
together, the capture port opens 23 capture clocks (189 to 197 ns) after
the release, and the SDRAM side of the start-of-frame crossing opens after
142 to 163 ns, so the bridge can see the sensor up a few tens of
nanoseconds before the capture port opens. Every source of a capture reset
also resets the pixel domain, so this is the only time at which the bridge
sees the sensor up with the port closed. A take period needs a frame sync
seen with the sensor up, and the sensor starts that frame at least two
lines (59.3 us at full size) after the sync, long after the port has
opened. A start of frame lost in the window therefore belongs to a frame
whose sync came before the sensor was up, and that frame is never taken, so
the first pair keeps the limit above.
