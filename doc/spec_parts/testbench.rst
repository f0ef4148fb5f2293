Top-level testbench
-------------------

The testbench ``tb_top`` places ``detector_top`` between behavioral models of
both sensors, the SDRAM and the host. Each sensor runs on its own drifting
clock, the board oscillator and the host clock have their own offsets, and
every record that reaches the host is compared with the records of the
bit-exact model for the same frames. A case file says which scene is shown,
how the models misbehave and what the host does, and the runner renders the
scene, runs the model and the simulation with both library file lists, and
checks the outcome.

Running the cases
~~~~~~~~~~~~~~~~~

You run every case, or only the ones marked for CI, from the repository
root::

    tests/run_tb.py
    tests/run_tb.py --ci
    tests/run_tb.py --full
    tests/run_tb.py skew_two_lines reset_core --lib asic

``--full`` adds the cases at the full frame size, which take hours. The
make targets ``tb-ci``, ``tb`` and ``tb-full`` run the same, and ``tb-ci``
runs the model self-tests first.

The runner needs ``build/model/detector_model``, ``tools/scenegen.py``, the
classifier files in ``data/classifier`` and the RTL. It builds the testbench
once per file list (``rtl/lib/asic.f`` and ``rtl/lib/ecp5.f``) under
``build/tb/bin``, runs up to three simulations side by side (``--jobs``) and
prints one line per case and file list, then ``N passed, N failed``. A case
passes only when it passes with both file lists and both give identical
records. A missing tool, file, register address or model output fails the
case with the reason.

A simulation stops at the first record that differs from the model or the
first error of a model, so a failing case ends early. ``--plusarg
+keep_going`` lets it run to the end for a closer look.

The testbench is built with a PLL lock time of 0.5 ms instead of 15 ms
(``LIB_PLL_LOCK_TIME_NS``). That is at most the share of a short frame
period that 15 ms is of a full one, so the recovery after a lost clock is
judged against two short frame periods. Registers without a reset start
from random values (``--initial`` changes this), so a missing reset shows up
as a difference from the model.

Every run leaves its files in ``build/tb/<case>/<lib>/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sim.log``
     - simulation log, ending with ``PASS <case>`` or ``FAIL <case>``
   * - ``command.txt``
     - the simulation command, to repeat the run by hand
   * - ``records.hex``, ``records.hex.time``
     - received records, and the same with their arrival time in ns
   * - ``trace.txt``
     - received trace entries with their arrival time
   * - ``host.log``
     - every register response: time, script line, access, status, data
   * - ``disparity_sN.txt``, ``windows_sN.txt``
     - probed disparity map and closed windows of pair sequence ``N``

The model run of the case is in ``build/tb/<case>/model/`` and the expected
records with their masks are in ``build/tb/<case>/expected.hex`` and
``expected_mask.hex``.

You check the models on their own with ``tests/run_tb.py --selftest``. Each
model is run against a small loopback bench, first with legal traffic and
then with one fault at a time, and every fault must be caught.

Sensor model
~~~~~~~~~~~~

``lvds_sensor`` sends frames as section `Sensor link`_ describes, with the
clock edges in the middle of the bit cells. It starts a frame 2.5 line times
after each rising edge of ``fsync`` and ignores a pulse that comes while a
frame is being sent. Its settings are plusargs with the prefix ``sen_l_`` or
``sen_r_``. The geometry plusargs ``width``, ``height``, ``line_total`` and
``frame_lines`` apply to both sensors unless a prefixed one is given.

.. list-table:: Sensor plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``pgm``
     - none
     - 12-bit PGM image sent in every frame, clipped to 1 to 4094
   * - ``pattern``
     - 0
     - pattern number used when no image is given
   * - ``ppm``, ``drift``, ``ppm_limit``
     - 0, 0, 200
     - clock offset in ppm, its ramp in ppm per ms, and the bound of the ramp
   * - ``phase``
     - 0
     - start of the first bit cell in ns
   * - ``skew0`` to ``skew3``
     - 0
     - delay of a lane in ps, up to three bit times
   * - ``jitter``
     - 0
     - peak random displacement of every lane edge in ps, uniform and at
       most 0.4 bit times, which narrows the eye by twice its value
   * - ``latency``
     - 2.5
     - line times from ``fsync`` to the start of frame
   * - ``sof_delay``, ``sof_delay_list``
     - 0, none
     - extra start-of-frame delay in line times, for every frame or as
       ``frame:lines`` pairs for single frames
   * - ``stop_at``, ``stop_frame``, ``stop_line``, ``stop_word``, ``stop_for``
     - none
     - stop the clock and hold every lane at a time in ns or at a word of a
       frame, for ``stop_for`` ns
   * - ``resume``
     - 0
     - continue the cut frame after the clock returns instead of waiting
       for the next ``fsync``
   * - ``biterr0`` to ``biterr3``
     - none
     - invert one bit, given as ``frame,line,word,lane,bit`` with word 0 the
       first word of the start sync sequence
   * - ``replace0`` to ``replace7``
     - none
     - replace one word, given as ``frame,line,word,lane,value`` with the
       value in hex and lane 4 for all four lanes, counted as for ``biterr``
   * - ``free_run``
     - 0
     - send a frame every ``frame_lines`` lines without ``fsync``

The sensor drops the frame in flight and sends only blanking while
``reset_n`` is low. A stopped clock ends the frame in flight, and the sensor
waits for the next ``fsync`` after the clock returns. Every frame shows the
same image, so scenes with a sequence of frames cannot be used yet.

SDRAM model
~~~~~~~~~~~

``sdram_model`` is a 32-bit SDR SDRAM of 4 banks by 8,192 rows by 512
columns with a sparse memory. It decodes every command on the rising edge of
``sdram_clk``, supports sequential bursts of every length, burst terminate,
auto precharge, byte masks and the read mask latency of two clocks, and
drives read data ``tAC`` after the edge that precedes the one where it is
valid. Every
violation below is an error that fails the case. Reads of never-written
words are counted and listed, and ``+sdram_unwritten_fatal`` makes them
errors.

.. list-table:: SDRAM checks (assumed figures of a typical -7 part)
   :header-rows: 1

   * - Check
     - Rule
   * - ``tRCD``, ``tRP``, ``tRAS``, ``tRC``, ``tRRD``, ``tRFC``
     - 15, 15, 42 (at most 120,000), 60, 15, 66 ns
   * - ``tWR``, ``tMRD``
     - 2 clocks
   * - ``refresh``
     - at most 8 refreshes overdue against 8,192 per 64 ms, with at most 8
       credited ahead. A lapse drops the contents, and an activate before a
       new initialization is an error
   * - ``CL``
     - the mode register must set a CAS latency of 3
   * - ``state``
     - activate to an active bank, read or write to an idle bank, refresh or
       mode register set with a bank active
   * - ``init``
     - commands during the power-up wait (``+sdram_powerup_ns``, 100 us),
       and activates before a precharge of all banks, two refreshes and a
       mode register set
   * - ``setup``, ``hold``
     - 1.5 ns and 0.8 ns for commands, addresses, masks and write data
       (``+sdram_no_io_timing`` turns the check off)
   * - ``contention``
     - write data in a clock where the model drives read data

Read data are driven 5.4 ns after a clock edge and held 3.0 ns after the
next one. The model also counts the clocks that carry data, which gives the
controller efficiency of a run.

Host model
~~~~~~~~~~

``host_fifo`` is the FT245-style synchronous FIFO of the host port. It drives
``usb_clkout`` at 60 MHz with an offset of ``+host_ppm``, changes ``RXF#``,
``TXE#`` and the data 7.15 ns after the rising edge (``+host_tco``) and
drives the bus 7.15 ns after ``OE#`` falls. For its first 8 cycles
(``+host_startup``) it keeps both flags high and does not check the bus,
while the device leaves its power-up state. A byte is taken from the device
on a rising edge with ``WR#`` and ``TXE#`` low, and a byte is given on an
edge with ``OE#``, ``RD#`` and ``RXF#`` low. ``RD#`` without ``OE#`` low one
cycle before, ``WR#`` together with ``OE#``, an unknown packet header, a
response with no access outstanding and an access without a response within
200 us are errors. ``+host_stall`` and ``+host_gap`` give the chance in
1,000 per cycle of a stretch of ``TXE#`` high (up to ``+host_stall_max``
cycles) or of a pause in the command bytes (up to ``+host_gap_max``).

The host runs a script of one command per line. Numbers are decimal or
``0x`` hex, and ``#`` starts a comment. The runner writes this script from
the case, with register names replaced by their addresses.

.. list-table:: Host script commands
   :header-rows: 1

   * - Command
     - Action
   * - ``w ADDR DATA``
     - register write, expecting status 0
   * - ``r ADDR EXPECT MASK [STATUS]``
     - register read, expecting ``STATUS`` (0 when absent, ``*`` for any) and
       the masked data when the status is 0
   * - ``poll ADDR EXPECT MASK NS``
     - read until the masked data match, failing after ``NS``
   * - ``wait NS``, ``at NS``
     - pause for a time, or until an absolute time
   * - ``wait_records N``
     - pause until ``N`` records have arrived
   * - ``sync``
     - pause until every access has its response
   * - ``usb_reset NS``
     - hold ``usb_reset_n`` low for a time after every response has arrived
   * - ``say TEXT``
     - print a progress line

Accesses are sent without waiting for earlier responses, which are checked
in order.

Case files
~~~~~~~~~~

A case file in ``tests/cases/tb`` starts with comment lines, at least one of
which begins with ``# Design review`` or ``# Requirement`` and names the
finding or requirement that the case covers.
Directives follow, and the host script comes after the line ``script``.

.. list-table:: Case directives
   :header-rows: 1

   * - Directive
     - Meaning
   * - ``ci [asic] [ecp5]``
     - the case runs in CI with the file lists named, both when none is
   * - ``full``
     - the case runs only with ``--full`` or when it is named
   * - ``scene NAME``
     - scene ``tests/cases/scenes/NAME.json``, or ``pattern:W:H`` for a
       textured wall with two blocks in front of it, 8 and 12 half-scale
       disparities nearer, and an identity remap grid
   * - ``timing LINE_TOTAL FRAME_LINES LINE_PERIOD PAIR_LINES``
     - sensor and core line timing, ``W + 280``, ``H + 45``,
       ``min(W + 380, 1.3 * LINE_TOTAL)`` and ``H + 45`` by default, so that
       a replayed line is slower than a sensor line and a pair fits in two
       frame periods
   * - ``set NAME VALUE``
     - a setting for the model and the registers, with ``{expression}``
       over ``line_ns``, ``frame_ns`` and ``sdram_ns``
   * - ``sensor left|right|both``, ``host``, ``sdram`` options
     - name and value pairs given to that model as plusargs
   * - ``pairs N`` or ``pairs P ...``
     - the model's pair list, ``pair`` or ``empty`` with ``:lost`` or
       ``:abort`` appended
   * - ``expect model``
     - every record must equal the model's, in order (the default)
   * - ``expect resync T``
     - the pairs that start after ``T`` must equal the model's pairs from
       one of them on, the last model pair repeating, with the pair
       sequence masked. ``T`` is in ms, ``frames:F`` in frame periods, or
       ``return_l`` or ``return_r`` for the return of a clock. Flagged
       empty pairs before the first of them are skipped
   * - ``expect none``
     - records are only collected
   * - ``run_ms``, ``run_frames``, ``timeout_ms``, ``min_records``
     - fixed run time in ms or frame periods, time-out, and records to
       wait for
   * - ``inject_rois row Y0``
     - replace the ROI list of every pair with 128 scale-0 ROIs on row
       ``Y0``, 14 pixels apart and spread over the four lanes
   * - ``check ...``
     - a check of table `Case checks`_

.. _Case checks:

.. list-table:: Case checks
   :header-rows: 1

   * - Check
     - Passes when
   * - ``register NAME OP VALUE``
     - the last successful read of ``NAME`` compares with ``VALUE``
   * - ``status NAME REGEX``
     - the statuses of the reads of ``NAME``, as a string of digits, match
   * - ``trace TYPE OP COUNT [reason=R]``
     - the number of trace entries of a type (and drop reason) compares
   * - ``eof N FIELD OP VALUE``
     - field ``FIELD`` of end-of-frame record ``N`` compares
   * - ``records OP N``
     - the number of records compares
   * - ``first_access core|sdram|sensor_left OP N``
     - the fewest domain clocks between the end of a reset and the next
       register access, from the probes, compares (the runner prints it)
   * - ``stereo_lost l|r``
     - end-of-frame records with stereo lost arrive every two frame
       periods while the clock is stopped
   * - ``recovery l|r FRAMES``
     - the first unflagged pair starts in the core within ``FRAMES`` frame
       periods of the clock's return (the runner prints the figure)
   * - ``drops OP N``
     - the sum of the last reads of the seven drop counters compares
   * - ``edge_access DOMAIN OP N``
     - each port of the domain armed by ``+edge_domain`` took its forced
       access in the first clock after a reset ``N`` times
   * - ``account EXPR OP EXPR``
     - sums and differences of register reads and testbench tallies
       (``records_received``, ``pair_starts`` and the like) compare, modulo
       2^32
   * - ``sensor_pins L_RST L_SCL L_SDA R_RST R_SCL R_SDA``
     - the six sensor pins had these levels at the first USB reset and never
       changed from then on
   * - ``trace_stream NAME=VALUE ...``
     - every trace entry matches the model's proposals, the records and the
       bridge events, with monotonic time stamps
   * - ``trace_accounting``
     - trace entries received plus ``TRACE_LOST`` equal the events raised,
       and the in-band loss entries agree with ``TRACE_LOST``
   * - ``trace_sent``
     - ``TRACE_SENT`` equals the trace entries received
   * - ``sdram_reset``
     - the SDRAM reset probe fired inside the chosen burst and every pin,
       status and power-up check passed
   * - ``model_pairs N``
     - the first ``N`` pairs received equal the model's first ``N`` pairs

The host script takes ``w NAME VALUE [STATUS]``, ``r NAME VALUE MASK
[STATUS]`` (``*`` for any status), ``poll NAME VALUE MASK NS``, ``at NS``,
``wait NS``, ``sync``, ``wait_records N``, ``usb_reset NS``,
``usb_reset_in HEADER BYTES NS`` (a USB reset once a packet with that header
has that many bytes out), ``send BYTE ...`` (raw bytes with no response),
``hold CLOCKS`` (``RXF#`` high for exactly that many clocks) and
``split K CLOCKS`` (the next access pauses after ``K`` bytes). A write that
expects status 3 names it, because a refused write is otherwise an error.

Cases that need a force or a probe inside the design (a reset of one
domain at a chosen clock, a forced access in the first clock after a reset,
the SDRAM reset probe, the trace ring pointers) use the hooks in
``tb/reset_edges.vh``, ``tb/pair_log.vh``, ``tb/trace_hooks.vh`` and
``tb/sdram_reset_probe.vh``, which the runner builds in with ``TB_HOOKS`` and
arms with plusargs. Each case names the signal it forces and the clock at
which the force lands.

In the script, ``configure`` waits until the core and SDRAM register ports
are open (``DOMAIN_STATUS``), then writes every setting of the case, reads
``VERSION``, writes the ``SCALE_OF_D`` table and the remap grid nodes that
the frame needs, and waits until ``BRIDGE_STATUS[7]`` shows the SDRAM
initialized, as the bring-up does. Without that wait a frame taken at once
can overflow a sensor FIFO with the shortest lines.

The number of levels ``ND`` is read from ``DETECTOR_ND`` in
``rtl/top/release.vh``. The runner gives it to the model as
``disparity_levels``, and the read of ``VERSION`` expects it in bits [7:0],
so a testbench built at another level count fails at ``configure``. The
table has ``ND`` entries, the default of section `ROI placement and lane
packing`_ unless the case sets ``SCALE_OF_D`` (``31*4 0*66`` at 70 levels),
and a case or register map with another number of entries is an error,
because an entry left out keeps its reset value in the RTL.
``repeat N`` and ``end`` repeat the lines between them with ``{i}`` counting
from 0, and ``{records}``, ``{pairs}``, ``{frame_ns}``, ``{line_ns}`` and
``{pair_ns}`` can be used in any line. Register names and addresses are
read from ``rtl/host/regmap.csv``, the map of section `Registers`_.

The settings are written as the case gives them, and ``FRAME_WIDTH``,
``FRAME_HEIGHT``, ``FSYNC_PERIOD`` (one frame of ``FRAME_LINES`` lines) and
``SKEW_LIMIT`` (two sensor lines) follow from the timing unless the case sets
them.

Short frames are windows of the full camera image, so the runner moves the
default plane and the fit bins into the rows of the window. For a
window that starts at row ``y0``, ``DEFAULT_PLANE_B`` is ``8192 * y0 -
4423680``, ``FIT_FIRST_BIN`` is ``ceil(135 - y0 / 4)`` and ``FIT_LAST_BIN``
is ``floor(259 - y0 / 4)``, both at least 0.

Probes
~~~~~~

The testbench is built with the probes of ``tb/probes.vh``, which dump the
disparity stream and the closed windows of every pair. For a case that
expects the model's records in order, the runner compares the dumps of the
``N``-th pair with ``disparity_N.txt`` and ``windows_N.txt`` of the model
and reports the first difference. The dump of an empty pair must hold no
disparity, and an aborted pair is not compared, because the RTL can stop it
at any line. A probe whose signal does not exist stops
the build. ``--no-probes`` builds without them and the run says so, and
``+probes_off`` turns them off in a built testbench.

Cases
~~~~~

Most cases show the 320 by 96 pattern, which keeps a frame period at
1.14 ms. The CI column names the file lists that ``--ci`` runs.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Finding
     - CI
   * - ``stream_short``
     - three pairs with drifting clocks and lane skew equal the model, the
       second pair is the first scored, and nothing is dropped or overrun
     - 7, 8, 9, 10
     - both
   * - ``normal_stream``, ``first_scored_pair``
     - the same with a scene of two figures at 36 and 39 m, with detections
     - 7, 8, 9, 10
     -
   * - ``wide_1920``
     - a full 1,920-pixel line with the full-size line timing and scale-0
       ROIs
     - 9
     - ASIC
   * - ``skew_two_lines``, ``skew_left_late``
     - a skew of exactly two lines is paired, and frames 0.05 line over it
       are dropped and counted as skew, without a FIFO overflow
     - 1, 11
     - ASIC, first case only
   * - ``clock_lost_right``
     - the right clock stops inside a line for four frame periods.
       Stereo-lost records arrive every two frame periods, the first pair
       reaches the core within two frames of the return, and later pairs
       equal the model
     - 2, 3, 12
     - ECP5
   * - ``bit_error``
     - a broken sync sequence drops the frame as a link error and the
       records still equal the model
     - 5
     -
   * - ``host_stalls``
     - long host stalls and command gaps while records stream
     - 4
     -
   * - ``reset_core``, ``reset_sdram``, ``reset_sensor_left``,
       ``reset_capture_left``, ``reset_usb``
     - a reset of one domain in mid-traffic, accesses in reset and right
       after it, and normal operation afterwards
     - 4, 5, 12
     - ECP5, ``reset_core`` only
   * - ``reset_access``
     - accesses to each domain in reset (status 1) and in 7 ns steps after
       the reset ends (status 1, then 0)
     - 4
     - ASIC
   * - ``rois_128_row``
     - 128 scale-0 ROIs on one row without classifier overruns or
       unfinished windows
     - 6
     -
   * - ``full_size``
     - two pairs of 1,920 by 1,080 at the product timing equal the model
     - 9
     -
   * - ``full_01_open_road`` to ``full_09_empty``
     - three pairs of each full-size scene at the product timing equal the
       model, with no overflow, overrun or unfinished window, and print the
       rate figures that ``tools/rate_report.py`` tabulates
     - 6, 9
     -
   * - ``reset_edge_core``, ``reset_edge_sdram``, ``reset_edge_usb``,
       ``reset_edge_sensor_left``, ``reset_edge_sensor_right``,
       ``reset_edge_capture_left``, ``reset_edge_capture_right``
     - a reset of each of the seven domains alone in mid-traffic, with an
       access forced at the domain's ports in the first clock after the
       reset ends, exact drop counts and normal operation afterwards
     - 4, 5, S2, S4
     - ECP5, ``reset_edge_usb`` only
   * - ``clock_lost_left_frame``, ``clock_lost_left_replay``,
       ``clock_lost_left_blanking``, the same three for the right,
       ``clock_lost_both``, ``clock_lost_left_after_sync``
     - a sensor clock, or both, stops inside a written frame, during the
       replay of a pair or in vertical blanking. Stereo-lost records arrive
       while a clock is away, and the first pair after the return starts
       within two frame periods
     - 2, 3, 12, S1
     -
   * - ``skew_left_over``, ``skew_right_over``
     - frames just over two lines apart, either view late, drop with
       ``DROP_SKEW`` counted exactly
     - 1, 11
     - ECP5, ``skew_left_over`` only
   * - ``drop_link``, ``drop_missing``, ``drop_core_busy``,
       ``drop_overflow_nearest``
     - each reachable drop reason counted exactly, and reasons 3 and 5 held
       at 0 under the nearest stimulus
     - 5
     - ASIC, ``drop_link`` only
   * - ``drop_reset_presented``, ``drop_reset_waiting``,
       ``drop_reset_skew_window``
     - SDRAM-domain resets that hold no pair, the presented pair, a pair
       written and replayed, a waiting and a presented pair, all three kinds
       at once, and a failed pairing window. ``DROP_RESET`` counts 0 to 3
       for each and keeps its sum through later resets, the other drop
       counters stay 0, and no trace entry carries reason 8
     - 5
     -
   * - ``drop_abort_core_reset``, ``drop_sensor_reset``, ``drop_usb_reset``
     - core resets after the end marker of a pair and inside its replay
       count ``DROP_ABORT`` with reason 7, a left pixel reset counts
       ``DROP_ABORT`` or ``DROP_MISSING`` by the state of the pair and
       nothing without an open pair, and a USB reset moves no counter.
       ``DROP_RESET`` stays 0
     - 5
     -
   * - ``link_false_fff``, ``drop_abort_line0``
     - a pixel of ``0xFFF`` in a taken and in a skipped left frame ends
       both frames with a link error that no frame or geometry counter
       sees, and the taken pair is aborted once. A corrupt SOL code of line
       1 aborts a pair that is presented but has not replayed line 0. The
       aborted pair sends one aborted record, the pairs after it equal the
       model, and the settings lock is released when capture stops
     - 5
     - ECP5
   * - ``empty_pair_plane``
     - five recoveries of ``SENSOR_LEFT_RESET`` held across a take period,
       each forming an empty pair at another phase of the ground plane's
       half-rate clock. The pair after each empty pair is placed with the
       default plane, which proposes nothing in this scene, and every record
       equals the model
     -
     - ECP5
   * - ``clock_return_before_sof``, ``sensor_reset_before_sof``
     - the left receiver loses a start-of-frame sync, once because its
       capture domain leaves reset inside the sync sequence after a clock
       returns, and once because the sync arrives just before its capture
       port reopens after ``SENSOR_LEFT_RESET``. That frame is not taken,
       and the next pair reaches the core within two frame periods with no
       drop
     - 2
     -
   * - ``trace_readback``, ``trace_ring_wrap``
     - every trace entry of two scored pairs against the model, the records
       and the bridge events, and a wrapped ring whose losses are counted
       exactly
     - 4
     -
   * - ``reset_usb_sensor_held``, ``command_timeout``, ``command_split``
     - the sensor pins keep their state through a USB reset, and a partial
       command is dropped only after the time-out
     - W10, W11
     - ECP5, ``reset_usb_sensor_held`` only
   * - ``loss_baseline``, ``loss_reset_core``, ``loss_reset_sdram``,
       ``loss_reset_usb``
     - every loss account equals the testbench's own count
     - W12
     -
   * - ``sdram_reset_read``, ``sdram_reset_write``, ``sdram_reset_refresh``
     - an SDRAM-domain reset inside a read burst, a write burst and an auto
       refresh, with idle pins through the reset, a status read in its first
       clock and the power-up sequence at its exact clocks
     - W9
     -
   * - ``settings_capture_running``, ``settings_locked_kinds``
     - settings written while capture runs are refused with status 3 and
       counted exactly, and are taken once capture has stopped
     - W13
     - ECP5, ``settings_locked_kinds`` only
   * - ``near_band``, ``near_no_scale``
     - the lower 320 rows of a near scene reach disparities 64 to 69 and
       the band at the left edge where no disparity is valid. Every
       proposal entry of the trace equals the model's, and the proposals at
       64 to 69 are dropped as too large with the default table, or for no
       scale with entries 64 to 69 set to 31
     - W3
     -
   * - ``near_scale_24``
     - a crop of 672 by 1,044, the least height that holds a scale-24 ROI,
       places the proposals at 64 to 69 at scale 24 and scores their windows
     - W3
     -
   * - ``registers_70_levels``
     - ``VERSION`` and the 70 ``SCALE_OF_D`` entries after reset, a pattern
       read back from every entry, writes from ``0x2146`` up that complete
       with status 2 and change no entry, and ``PROP_MIN_DISPARITY`` 66,
       with which only disparities of 66 or more are proposed
     - W3
     -

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` installs the Debian packages it needs, builds the bit-exact model
once and then starts every stage of ``make test`` at the same time, each with
its own log in ``build/ci_<stage>.log``. It prints a line as each stage ends,
then every log in a fixed order and a table of stage times, and it ends with
``ci: every stage passed`` or ``ci: FAILED``. The stages share no build
folder, except synthesis and packing, which run in one chain.

The cores present (``nproc``, or ``CI_JOBS`` if set) are shared out as
follows. When synthesis and the four-state run end, their three cores go to
the pool of the other stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cores
   * - ``synth``, ``pack-check``
     - 2
   * - ``fourstate``
     - 1
   * - ``tb-known``
     - half of the others, rounded up, one per simulation (``TB_JOBS``)
   * - ``test-lib``, ``unit``, ``mutants``
     - the other half, drawn from one pool

``tests/run_unit.py --jobs N`` opens a pool of ``N`` slots and hands it to
the suite scripts through ``JOBS_FD``. A suite that sources ``tests/jobs.sh``
(at present the host suite and its settings lock suite) takes one slot per
bench and prints each bench's output whole when it ends, headed by
``-- <bench>, <seconds> s``. Every other suite holds one slot while it runs,
and the library cell runner takes one per case. A runner started by another
one joins the caller's pool instead of opening its own, so the jobs setting
of ``.ci/run`` or ``tools/mutate.py`` bounds everything below it.
``UNIT_JOBS``, ``MUTATE_JOBS`` and ``LIB_JOBS`` default to the number of cores
present.

You run single benches of the host suite by name, or every bench that starts
with a name and an underscore::

    tests/unit/host/run.sh --list
    tests/unit/host/run.sh regs_usb reg_bus
    tests/run_unit.py host:regs_usb,fault_8

Each row of ``tests/mutants/table.csv`` names the check that must fail on
its planted fault, either a whole suite (``unit:host``) or benches of one
(``unit:host:regs_usb``). ``tools/mutate.py run`` runs every fault and the
unchanged design under each named check side by side, and a fault counts as
caught only if the same check passes on the unchanged design. New rows are
drawn with the whole suite, and you narrow a row to the bench that fails on
it once that is known.

From a fresh clone of commit ``efb1e97`` with the job pool and the parallel
runners applied as uncommitted changes, ``env -u HOME CI=true CI_JOBS=8 bash
.ci/run`` passed in 19 min 27 s. Other jobs shared the 15-core machine at a
load average of 9 to 26. The stage times of that run are below, each from the
start of the stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - ``lint``
     - 27
   * - ``test-lib``
     - 932
   * - ``flow-test``
     - 2
   * - ``cmodel-test``
     - 5
   * - ``unit``
     - 1,163
   * - ``tb-known``
     - 1,067
   * - ``synth``, ``pack-check``
     - 875
   * - ``fourstate``
     - 161
   * - ``mutants``
     - 768

Most of the ``test-lib`` and ``mutants`` times is waiting for a slot of the
two-slot pool. CI of ``88ae6a6`` took 70 minutes on a fresh clone, because
the planted-fault stage ran the whole host suite for its baseline and again
for each of M001 and M005. The suite alone took 978 s (``bash
tests/unit/host/run.sh`` on ``efb1e97``, one bench at a time). A run on all
15 cores without ``CI_JOBS`` was not made.
