Design Review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan and the requirements. Each finding below was worked through
on the plan, fixed there or in this design, and is covered by the test or run
named in the last column. Findings D1 to D12 are those of the first review,
S1 to S5 the later cases, and W1 onwards were found while the specification
was written. Every short-frame testbench case named here passes with each
library file list (``runs/tb-04-first-sync-lock``). The full-size cases
were last run in ``runs/tb-02-full-size-rate``, before the lanes locked at
their first sync.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The right start of frame comes two lines after the left and must still
       pair, but the left view delivers 3,840 pixels meanwhile into a FIFO of
       2,048, which overflows after 1.07 lines.
     - high
     - The bridge picks the pair buffer at the first start of frame and writes
       each view from its own start of frame. A failed pairing releases the
       buffer.
     - testbench case ``skew_two_lines``, Murphi model ``bridge_ownership``
   * - D2
     - After a lost clock, replaying only complete pairs presents the first
       pair 80.4 ms (or 113.7 ms) after the clock returns, against 66.7 ms.
     - high
     - Replay one line behind the write, take the first pairable frame after
       recovery whatever the phase, realign both sensors by frame sync. The
       first pair arrives after at most 48.5 ms, or up to 66.8 ms when the
       clock returns just after a frame sync (known miss).
     - testbench cases ``clock_lost_right``, ``clock_lost_left_frame``, ``clock_lost_left_replay``, ``clock_lost_left_blanking``, ``clock_lost_right_frame``, ``clock_lost_right_replay``, ``clock_lost_right_blanking``, ``clock_lost_both`` and ``clock_lost_left_after_sync``, specification section Sizes and margins
   * - D3
     - While one clock is stopped no pair is formed, so no end-of-frame record
       carries the stereo-lost flag.
     - high
     - The bridge passes an empty pair for every second surviving frame, with
       the flag latched when the pair is formed.
     - testbench cases ``clock_lost_right``, ``clock_lost_left_frame``, ``clock_lost_right_frame`` and ``clock_lost_both``
   * - D4
     - Two-phase register toggles misfire when one side alone is reset: a
       pending read completes as good with reset data, or the core repeats a
       write.
     - high
     - Four-phase request and acknowledge, both ends cleared while either
       domain is in reset, a pending access completes with status 1.
     - testbench cases ``reset_access``, ``reset_core``, ``reset_usb`` and the seven ``reset_edge_*`` cases, unit test ``reg_bus``
   * - D5
     - An asynchronous FIFO pointer jumps when one side alone is reset, so the
       other side sees 3,072 entries and pops stale pixels.
     - high
     - Both pointers are cleared only after both sides have seen the reset
       (see S4).
     - unit test ``async_fifo``, testbench cases ``reset_core``, ``reset_sdram``, ``reset_sensor_left``, ``reset_capture_left`` and the seven ``reset_edge_*`` cases
   * - D6
     - With one complete cell row per slot, 128 scale-0 ROIs on one row need
       4,032 engine clocks per block row against 2,940.
     - high
     - Each slot keeps two complete cell rows and one accumulating row, so a
       block row stays for 11,760 clocks.
     - unit test ``window_clf`` worst row, testbench case ``rois_128_row``
   * - D7
     - Two engines updating one open-window RAM lose a partial when both add
       into one window in the same clock.
     - high
     - Engine 0 serves lanes 0 and 1 and engine 1 lanes 2 and 3, each with its
       own open-window bank.
     - Murphi model ``window_rmw``, unit test ``window_clf``
   * - D8
     - Two engines reading 32 weights of 12 bits need at least 22 EBRs,
       against 16 for the whole unit.
     - medium
     - Each engine has its own weight copy, and the agreement run sets the
       weight width.
     - synthesis report of ``window_clf``, agreement run
   * - D9
     - Full-resolution v- and u-disparity histograms take 47 to 53 EBRs,
       against 24.
     - high
     - Bins of two half-scale rows and four half-scale columns, 9-bit
       saturating counts, 17 EBRs.
     - unit test ``ground_plane``, synthesis report
   * - D10
     - The first pair after start has no plane, so it proposes nothing and
       the first scored pair is the third.
     - medium
     - A host-loaded default plane serves the first pair after start or
       recovery.
     - testbench case ``first_scored_pair``
   * - D11
     - Skew measured through the pixel FIFO carries up to 0.93 line of
       occupancy, right at the two-line limit.
     - medium
     - Start-of-frame events cross in their own pulse synchronizers.
     - testbench cases ``skew_two_lines`` (exactly two lines and 2.05 lines), ``skew_left_late``, ``skew_left_over`` and ``skew_right_over``
   * - D12
     - The activity flag of a lost sensor sits in its own domain, which is
       held in reset, so the return of the clock is never seen.
     - medium
     - The activity divider is never reset (see S1 for its clock).
     - testbench case ``clock_lost_right``
   * - S1
     - The left forwarded clock stops in mid-frame. A divider on the PLL
       output keeps toggling because the PLL oscillator runs on without a
       reference, and LOCK holds high, so the loss is never seen. A
       behavioural PLL model hides this.
     - high
     - The activity divider is clocked by the forwarded clock pin ahead of
       the PLL. On loss the SDRAM domain holds the sensor PLL in reset and
       releases it once the pin clock has toggled for 1 us.
     - unit test ``sensor_rx`` (a loss monitor that ignores lock), testbench case ``clock_lost_right``
   * - S2
     - A reset of one domain alone turns a buffer-release toggle back to 0,
       which the far side takes as a release that was never sent, or hides
       a real one. Three such resets use up all buffers.
     - high
     - Both ends of every toggle and pulse synchronizer are cleared while
       either domain is in reset, edges are ignored until both are out, and
       the bridge reclaims the core's buffer on a core reset.
     - Murphi model ``bridge_ownership``, testbench cases ``reset_core``, ``reset_sdram``, ``reset_sensor_left`` and ``reset_capture_left``
       at both parities
   * - S3
     - A gray-coded pointer can step every 8 ns, but the delay limit used
       the destination period of 20 ns, so the core can sample a pointer
       that is neither the old nor the new value.
     - high
     - Every net that crosses clocks must end in a synchronizer and is
       bounded by the shorter of the two periods less 1 ns, read from the
       routed design.
     - ``make crossings`` (``flow/crossing_check.py``)
   * - S4
     - A core soft reset clears the FIFO write pointer in the running SDRAM
       domain asynchronously, inside a setup window of live bridge logic.
     - high
     - The surviving domain synchronizes both edges of the other domain's
       reset, blocks its port first and clears its own pointer
       synchronously after that.
     - unit test ``async_fifo``, testbench cases ``reset_core``, ``reset_sdram``, ``reset_sensor_left`` and ``reset_capture_left``
   * - S5
     - SDRAM read data captured on the shifted clock and used on the
       controller clock is a 32-bit crossing without a mechanism or a timing
       check.
     - high
     - Read data is captured in the pin's input register on the controller
       clock, so no shifted clock and no crossing remain. The full design's
       packing also required this, because a pin's input and output
       registers share one clock.
     - run record ``pnr-01-pack-iologic``, unit test ``sdram_ctrl``
   * - W1
     - The plan's worst row of 128 scale-0 ROIs cannot occur at 1,920
       pixels. A proposal is a local maximum of the u-disparity, so two
       neighbouring bins are never both proposed, and 240 bins give at most
       120 proposals.
     - low
     - None needed. The cap stays, and the worst row is tested with 128 ROIs
       injected at the classifier and with 120 proposals at the top level.
     - unit tests ``window_clf`` and ``ground_plane``
   * - W2
     - After an aborted pair the ground plane clears both histograms, which
       takes 34,560 core clocks at full size, but the first disparity row of
       the next pair can arrive 23,520 clocks after its start and is lost.
     - medium
     - ``core_input`` holds the start of the next pair until the ground
       plane is idle.
     - testbench case ``bit_error`` (abort during replay)
   * - W3
     - The proposal trace entry gave the disparity 6 bits, which cannot hold
       70 levels.
     - low
     - The field is 7 bits wide.
     - unit test ``ground_plane``
   * - W4
     - The stereo matcher and the ground plane sample on the divided clock,
       so a one-clock timeline pulse is missed half the time.
     - high
     - ``core_top`` stretches every pulse into a half-rate unit to two core
       clocks and takes every half-rate strobe once, on the divided edge.
     - testbench, every case
   * - W5
     - The road's v-disparity bins below row 1,044 lie beyond 63 levels and
       gave false fit points at a wrong disparity, and every road bin
       saturated at 511, so ties picked the smallest disparity.
     - medium
     - The fit stops at ``FIT_LAST_BIN``, and the v-disparity counts every
       fourth column.
     - model runs on the full-size scenes
   * - W6
     - Neighbouring proposals clamped at the image border give identical
       ROIs, which take two lanes for one set of windows.
     - low
     - A duplicate ROI is dropped with its own reason.
     - model unit test ``roi placement``, unit test ``ground_plane``
   * - W7
     - A full-width test crop of 112 rows holds no ROI of a figure nearer
       than 55 m, so it scores nothing.
     - low
     - The full-width test crop is 160 rows high, which holds scales up to 6.
     - testbench case ``wide_1920``, which sets every proposal to scale 0 so that 112 rows hold its ROIs
   * - W8
     - The pyramid band cannot take a fetch in every clock in every pattern,
       against the rule of one fetch per clock.
     - medium
     - The specification states the narrower rule (a fetch right after
       another must be the next block of its row, and two fetches in a row
       are followed by two idle clocks), which the classifier keeps.
     - unit tests ``pyramid`` and ``window_clf``
   * - W9
     - An SDRAM-domain reset in the middle of a burst lowered CKE during
       the burst, and a cut write went on writing whatever the bus held.
     - high
     - While its domain is in reset the controller drives NOP with CKE and
       DQM high and the bus released, and after every reset it runs the
       whole power-up sequence before the first access.
     - unit test ``sdram_ctrl`` (resets inside reads, writes, refreshes and at random points, an access in the first clock after each), testbench cases ``reset_sdram``, ``reset_edge_sdram``, ``sdram_reset_read``, ``sdram_reset_write`` and ``sdram_reset_refresh``
   * - W10
     - A USB reset cleared ``SENSOR_*_CONTROL`` and released a sensor that
       the host held in reset through its ``reset_n`` pin.
     - medium
     - The sensor controls and their pin drivers take only the board reset.
     - unit test ``host`` (``host_reset_tb``), testbench case ``reset_usb_sensor_held``
   * - W11
     - A host command cut short left the parser waiting for its last bytes
       for ever, and the next command was read into it.
     - medium
     - A partly received command is dropped after 2^20 USB clocks (17.5 ms)
       without a byte and counted in ``COMMAND_TIMEOUTS``.
     - unit test ``host``, testbench cases ``command_timeout`` and ``command_split``
   * - W12
     - Records, trace entries and pairs flushed by a domain reset were lost
       without a count.
     - medium
     - Each store is counted where entries enter and where they leave, in
       registers that take only the board reset, so every loss is a
       difference the host can read.
     - unit test ``host`` (``merge_loss_tb``, ``trace_loss_tb``), testbench cases ``loss_baseline``, ``loss_reset_core``, ``loss_reset_sdram`` and ``loss_reset_usb``
   * - W13
     - A setting, remap-grid word or weight written while a pair is in
       flight acts at once, so the pair sees part of the old and part of the
       new value, and ``FRAME_WIDTH`` crossed into the sensor domains bit by
       bit.
     - high
     - Every such setting is locked while capture runs or a frame or pair is
       in flight, and a write to it is refused with status 3 and counted.
       The frame geometry crosses to each sensor domain as one word through
       a handshake.
     - unit test ``host`` (settings lock bench), testbench cases ``reset_core``, ``settings_capture_running``, ``settings_locked_kinds`` and ``sdram_reset_write``
   * - W14
     - A reset of a capture domain alone cuts lines out of the frame in
       flight, and the sensor domain ended the short frame normally, so the
       core scored a corrupt pair.
     - high
     - After its reset the capture side writes a restart entry once its FIFO
       port opens, and the pixel domain ends the frame in flight with error
       code 1, so the pair is dropped (``DROP_LINK``) or aborted
       (``DROP_ABORT``).
     - unit test ``sensor_rx`` (capture-only reset inside a line), testbench cases ``reset_edge_capture_left`` and ``reset_edge_capture_right``
   * - W15
     - A sensor clock that returns just after a frame sync gave its first
       pair 2.03 frame periods later, because the lanes could not lock on
       the first start-of-frame sync they saw.
     - high
     - A lane locks at its first sync after a reset. The next sync must
       land on the same boundary, or the lane unlocks and the frame in
       flight ends with error code 1, so a false first sync cannot give a
       good frame. The first frame taken after start-up is frame 0, and the
       cases timed by frame number were moved by one frame.
     - unit test ``sensor_rx`` (capture-only reset in the blanking followed
       by a slip in line 0, clock return before a frame, planted faults
       ``moved_boundary_locked`` and ``second_sync_lock``), testbench case
       ``clock_lost_left_after_sync``
   * - W16
     - A pair being written could be presented in the clock in which it was
       dropped or completed, which left its buffer in ``FILL_READ`` with no
       pair behind it.
     - medium
     - Presentation is blocked in that clock.
     - unit test ``bridge`` (buffer-flag check every clock)
   * - W17
     - A pair that completed, or an empty pair formed, in the clock in which
       the waiting pair was presented was cleared by the presentation. Its
       buffer stayed in ``FULL`` with no slot naming it, and
       ``DROP_CORE_BUSY`` counted a drop that did not happen.
     - high
     - The presentation clears the waiting slot ahead of the completion and
       the empty-pair tick, and the drop is counted only when no pair is
       presented in that clock.
     - unit test ``bridge`` (cases ``coincide`` and ``coincide_empty``,
       planted faults ``busy_drop_at_presentation``, ``empty_pair_cleared``
       and ``role_cleared_at_presentation``)
   * - W18
     - ``BRIDGE_STATUS[4]`` and ``[5]`` (clock active) read the output of
       the sensor's activity divider through a synchronizer, so a running
       clock read as 0 or 1 by the phase of the divider at the read. Found
       by the netlist smoke test, in which the divider starts from another
       phase than in the RTL.
     - medium
     - Each flag comes from the bridge's loss monitor: set by an edge of the
       divider and cleared once the loss time (4 us) passes without one.
     - unit test ``bridge`` (case ``loss`` counts the flag changes, planted
       faults ``active_from_divider`` and ``active_kept_on_loss``)

Requirements shown at the top level
-----------------------------------

Some requirements have no finding of their own. The cases below show them at
the top level.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Testbench cases
   * - each domain reset alone, in mid-traffic, with an access in the first
       cycle after it ends at that domain's ports
     - ``reset_edge_core``, ``reset_edge_sdram``, ``reset_edge_usb``,
       ``reset_edge_sensor_left``, ``reset_edge_sensor_right``,
       ``reset_edge_capture_left``, ``reset_edge_capture_right``,
       ``sdram_reset_read``, ``sdram_reset_write``, ``sdram_reset_refresh``
   * - every frame-drop reason counted exactly
     - ``skew_left_over``, ``skew_right_over``, ``drop_link``,
       ``drop_missing``, ``drop_core_busy``, ``bit_error`` and
       ``reset_edge_core`` (``DROP_ABORT``), ``drop_overflow_nearest`` and
       ``drop_core_busy`` for the two reasons that no input can reach, and
       across a reset of each domain ``drop_reset_presented``,
       ``drop_reset_waiting``, ``drop_reset_skew_window`` (``DROP_RESET``),
       ``drop_abort_core_reset``, ``drop_sensor_reset``, ``drop_usb_reset``,
       ``clock_return_before_sof`` and ``sensor_reset_before_sof``
   * - the trace read back whole and checked entry by entry, and its
       overflow counted
     - ``trace_readback``, ``trace_ring_wrap``
   * - the stated rate on every full-size scene
     - ``full_01_open_road`` to ``full_09_empty`` (``runs/tb-02-full-size-rate``)
   * - the capture phase of each sensor set at run time, with the lane lock,
       the alignment-loss and frame counters and the drops showing the
       capture point, and the outcome of a phase write while busy, with 48
       steps, with the PLL unlocked and with the sensor domain held
     - ``capture_phase_left``, ``capture_phase_right``, and
       ``capture_phase_scan`` for the scan of the bring-up on a sensor with
       edge jitter
