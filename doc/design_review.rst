Design Review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan and the requirements. Each finding below was worked through
on the plan, fixed there or in this design, and is covered by the test or run
named in the last column. Findings D1 to D12 are those of the first review,
S1 to S5 the later cases, and W1 onwards were found while the specification
was written and the design tested. P1 to P10 were found by reading release 1.0 and its records,
and the change to 70 disparity levels was reviewed on its own before its
RTL was written (C1 to C5 in the plan, N1 to N5 in a second pass of the
same review). R1 to R5 were found on release 1.1 and are fixed in release
1.2, whose runs are named in the README.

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
       first pair arrives at most 48.5 ms after the clock returns, because
       a lane locks at its first sync after a reset (specification, section
       Recovery after a clock returns).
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
   * - W19
     - A core reset that came while a replay pusher fetched a word from its
       staging RAM cleared the word slots, but the fetch still landed one
       clock later. The stale word was pushed ahead of line 0 of the next
       pair, so that view's line 0 was shifted by two pixels. Release 1.0
       has this fault.
     - high
     - The reclaim at a core reset also clears the fetch in flight.
     - testbench case ``drop_abort_core_reset`` (third reset, in
       ``FILL_READ``)

Findings on release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``clk_sdram`` met 125 MHz on two of three routed seeds. The worst
       paths ran through eight LUT levels of the settings lock of
       ``regs_sdram`` (the hold-counter compare, the local lock, the
       refusal and a setting's write enable), six of the controller's bank
       choice and four of the write side's take of a frame end.
     - medium
     - The hold flag is a flop set from the counter's next value, each write
       enable stays apart from the refusal, each bank's activate takes its
       own ready flag, and the frame-end take is formed from the
       start-of-frame terms. Every change is proven equal to its previous
       form.
     - ``tests/unit/host/equiv.sh``, ``tests/unit/sdram_ctrl/equiv.sh``,
       ``tests/unit/host/enable_cone.py`` on the synthesized netlist,
       ``runs/pnr-17-sdram-depth``
   * - P2
     - Seed 5 of the release netlist never finished routing. The core reset,
       the matcher's phase enable and its census enables reach up to 5,118
       LSR and CE pins each through the fabric and held the most overused
       wires.
     - medium
     - ``flow/broadcast_globals.py`` carries the core-clock broadcasts on
       spare primary networks, and the hold check follows them.
     - ``runs/pnr-18-seed5-congestion``, flow self-test ``hold_broadcast.sdf``
   * - P3
     - The capture phase was fixed in the bitstream and the sensor PLL's
       feedback bypassed the capture network, so a wrong capture point on
       a board needed a new bitstream.
     - medium
     - ``CAPTURE_PHASE_LEFT`` and ``CAPTURE_PHASE_RIGHT`` step the PLL's
       dynamic phase at run time, and the feedback runs through a primary
       network (hand-off, section Board bring-up).
     - ``capture_phase_left``, ``capture_phase_right``,
       ``capture_phase_scan``
   * - P4
     - An SDRAM-domain reset cleared the drop counters together with the
       pairs it lost, and a core reset after a pair's last line and before
       its pair done lost the pair uncounted.
     - medium
     - ``DROP_RESET`` counts the pairs held at an SDRAM reset and takes only
       the board reset. The late core reset counts ``DROP_ABORT``.
     - ``drop_reset_presented``, ``drop_reset_waiting``,
       ``drop_reset_skew_window``, ``drop_abort_core_reset`` (fails, see
       the README's known issues), ``drop_sensor_reset``, ``drop_usb_reset``
   * - P5
     - ``clock_lost_right`` started a pair one core clock early on the
       netlist. The sensor's activity divider had no reset, so its start
       phase moved the instant at which the bridge saw the clock return.
     - low
     - The divider takes the SDRAM reset through a synchronizer on the pin
       clock.
     - ``clock_lost_right`` with several initial-value seeds
       (``tests/run_tb.py --seed``) and on the netlist
   * - P6
     - ``settings_lock_tb`` failed under Verilator. It drove its inputs at
       the design's clock edge.
     - low
     - The bench drives its inputs after the edge and runs under both
       simulators.
     - unit test ``host``
   * - P7
     - A frame sync that arrives while a reopened capture FIFO port is still
       closed is dropped.
     - low
     - None needed. That sync belongs to a frame that is never taken,
       because a pair is taken only from a frame sync seen with the sensor
       up (specification, section Recovery after a clock returns).
     - ``sensor_reset_before_sof``, ``clock_return_before_sof``
   * - P8
     - The coverage report failed on the elaboration-only functions of the
       ECP5 RAM wrapper.
     - low
     - The functions carry a coverage pragma with a written reason, and the
       report lists every pragma range.
     - ``tests/coverage/report_selftest.py``
   * - P9
     - No full-size scene loaded the classifier beyond 0.50% of its pair
       timeline, while the classifier's fetch is what limits the rate.
     - medium
     - ``full_10_crowd_row`` gives 112 proposals a pair and the
       specification's worst row of 4,032 (block, window) pairs on one
       engine.
     - ``runs/tb-09-classifier-bound``
   * - P10
     - Yosys warned of drivers conflicting with a constant in
       ``speed_bridge``, whose processes shared loop indices.
     - low
     - Every process declares its own index.
     - synthesis log of ``make synth``

Review of the 70-level change
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The default table gives scale 24 at ``d = 64``, whose 18-cell ROI
       spans 1,169 rows and is dropped, and a clamp to scale 23 fills 84% to
       91% of the window, which the weights were not trained for.
     - high
     - Scale 24 (``STEP`` 65,536) with an ROI 16 cells high, one window
       row, 1,041 rows, and the default table maps 64 to 69 to it.
     - unit tests ``pyramid`` and ``ground_plane`` at scale 24, model tests,
       ``near_band``, ``near_scale_24``, ``near_no_scale``,
       ``runs/detection-70``
   * - C2
     - 70 levels reach 300 / 69 = 4.35 m, not 4.29 m, so a scene at 4.30 m
       lies beyond the search.
     - medium
     - The reach is ``300 / (ND - 1)``. The near scenes lie between 4.35 and
       4.76 m, and ``full_14_beyond_search`` shows a figure at 4.0 m.
     - ``full_11_near_row`` to ``full_14_beyond_search``,
       ``runs/detection-70``
   * - C3
     - ``PROP_MIN_DISPARITY`` kept 6 bits, so 66 was stored as 2.
     - medium
     - Every disparity-valued setting and port is ``ceil(log2(ND))`` bits.
     - unit test ``host`` (``scale_table``), ``registers_70_levels``
   * - C4
     - The register map file listed 64 scale entries, and ``VERSION`` named
       release 1.0 and 64 levels.
     - medium
     - ``tools/regmap.py`` generates the map from ``ND`` and the release,
       and ``VERSION`` is derived from them.
     - ``make flow-test`` (map against the generator), the ``VERSION`` read
       of every testbench run, ``registers_70_levels``
   * - C5
     - The board top passed no ``ND``, so a closure run would have built 64
       levels.
     - medium
     - ``rtl/top/release.vh`` sets ``ND`` and the release for the board top
       and the testbench, and synthesis checks the netlist's settings.
     - ``flow/netlist_settings.py`` in ``make synth`` and ``make
       flow-test``
   * - N1
     - ``window_clf`` had its own 16-bit step table ending at scale 23, so a
       scale-24 window came out 16 pixels left and 11% small.
     - high
     - An 18-bit step table to scale 30, width and height from its upper
       bits.
     - unit test ``window_clf`` (case ``scale_24``)
   * - N2
     - One ``ROI_HEIGHT`` served every scale, so a scale-24 ROI of 18 cells
       was dropped as too large.
     - high
     - The ROI height is ``min(ROI_HEIGHT, 16)`` from scale 24 up in the
       placement, the lanes, the scheduler, the engines and both models.
     - unit tests ``pyramid``, ``window_clf`` and ``ground_plane``, model
       tests
   * - N3
     - The default ``SCALE_OF_D`` stopped at scale 23 in five copies, which
       agreed with each other, so no test would have shown it.
     - medium
     - One ``scale_table`` cell serves the placement and the register
       read-back, and the scripts take the table from ``tools/release.py``.
     - unit test ``host`` (``scale_table`` reads all 70 and 64 defaults,
       and fails the rule that rounds 61 to 63 up to 24)
   * - N4
     - The testbench runner ran the model at 64 levels whatever the build,
       and 45 cases wrote 64 ``SCALE_OF_D`` entries.
     - medium
     - The runner takes ``ND`` from ``rtl/top/release.vh``, sizes the table
       from it and reads ``VERSION`` at configuration.
     - every top-level case
   * - N5
     - The single window row of scale 24 sits 0.6 to 1.2 cells below the
       position that training gives a figure, because the ROI is held
       against the bottom edge.
     - medium
     - None made. On the near scenes every unoccluded figure from 4.35 to
       5 m is found at 70 levels, and a window moved to the trained
       position did not score higher.
     - ``runs/detection-70``, ``runs/agreement-70``

Findings on release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ground plane and the matcher see ``pair_start``, ``pair_end`` and
       ``pair_abort`` stretched over two core clocks. An empty pair's
       ``pair_end`` came one clock after its ``pair_start``, so on one phase
       of the divided clock both met in one tick and the end was not taken.
       The pair after a lost or reset sensor was then placed with the fitted
       plane instead of the default plane, and an abort one clock behind a
       start was lost in the same way.
     - high
     - ``core_input`` keeps any two of the three pulses at least two clocks
       apart, so every half-rate unit sees each pulse in a tick of its own.
     - testbench case ``empty_pair_plane`` (five empty pairs on every phase
       of the tick), the spacing assertion of the testbench probes and of
       the ``core_input`` unit bench
   * - R2
     - A lane word of 0xFFF inside a line ended the line at the receiver.
       The frame was counted with a short line and a geometry error, and a
       taken pair was written with the stale rest of that line and not
       dropped.
     - high
     - The receiver checks that a group holding 0xFFF is followed by two
       zero groups and a code group, and queues a corrupt code otherwise.
     - testbench case ``link_false_fff``, frames 26 to 32 of the receiver's
       unit bench
   * - R3
     - When the bridge dropped a pair in ``FILL_READ`` before line 0 was
       replayed, the abort entry followed the start-of-pair entry directly.
       ``core_input`` waited for a complete line 0 before ``pair_start``, so
       the pair never started or ended, its buffer was never released and
       every later pair was dropped as ``DROP_CORE_BUSY`` until a reset.
     - high
     - ``core_input`` takes the start-of-pair entries first and ends a pair
       whose end-of-pair entry follows at once as an empty or aborted pair.
     - testbench case ``drop_abort_line0``, the ``core_input`` unit bench
   * - R4
     - The crossing check of the routed design took any flop inside an
       instance whose name ends in ``_sync``, and every flop of the
       register bus and the register files, as a synchronized or held
       endpoint, so a crossing into a plain flop there passed.
     - medium
     - First stages are matched by the ``stage1`` cells of ``lib_sync`` and
       ``lib_reset_sync`` (and the second stage of a reset synchronizer),
       and held endpoints by the register names of the bus's address, write
       data, strobe, response, status and refused count and the sensors'
       geometry word, which keep their names through synthesis.
     - ``make flow-test`` (two crossings into plain flops that must fail)
   * - R5
     - ``tools/mutate.py`` found a planted fault's line by its stored number
       only, so a line added above it took the row out of the table.
     - low
     - A row's line is found by its text, nearest the stored number first.
     - ``tests/mutants/selftest.py``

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
       ``reset_edge_core``, ``link_false_fff`` and ``drop_abort_line0``
       (``DROP_ABORT``), ``drop_overflow_nearest`` and
       ``drop_core_busy`` for the two reasons that no input can reach, and
       across a reset of each domain ``drop_reset_presented``,
       ``drop_reset_waiting``, ``drop_reset_skew_window`` (``DROP_RESET``),
       ``drop_abort_core_reset``, ``drop_sensor_reset``, ``drop_usb_reset``,
       ``clock_return_before_sof`` and ``sensor_reset_before_sof``
   * - the trace read back whole and checked entry by entry, and its
       overflow counted
     - ``trace_readback``, ``trace_ring_wrap``
   * - the stated rate on every full-size scene
     - ``full_01_open_road`` to ``full_14_beyond_search`` (``runs/tb-12-release-1.2``)
   * - the capture phase of each sensor set at run time, with the lane lock,
       the alignment-loss and frame counters and the drops showing the
       capture point, and the outcome of a phase write while busy, with 48
       steps, with the PLL unlocked and with the sensor domain held
     - ``capture_phase_left``, ``capture_phase_right``, and
       ``capture_phase_scan`` for the scan of the bring-up on a sensor with
       edge jitter
