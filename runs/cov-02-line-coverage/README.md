# Line coverage of the RTL: 57 of 58 files at 90%, every uncovered line listed

Line coverage was measured on commit `efb1e97` with the testbench changes
described below, which are committed together with this record. The unit
suites, the library cell tests, the eight Icarus unit benches rebuilt under
Verilator and the 52 short-frame top-level cases with the ECP5 list were run
with Verilator's `--coverage-line`, merged with `verilator_coverage` and
reported for each file of `rtl/rtl.f`, `rtl/lib/asic.f` and `rtl/lib/ecp5.f`
by `tests/coverage/report.py`. Over all files, 4,909 of 5,003 instrumented
lines (98.1%) were executed.

```
COVERAGE_STAGES="unit lib icarus" COVERAGE_JOBS=1 bash tests/coverage/run.sh
COVERAGE_STAGES=tb COVERAGE_JOBS=3 COVERAGE_TB_LIB=ecp5 bash tests/coverage/run.sh
COVERAGE_STAGES=report bash tests/coverage/run.sh
```

A first run of the `unit`, `lib` and `icarus` stages with 3 jobs, started
before most of the bench changes, was reported without the top-level stage
to find the gaps, and its figures are not used here. The two runs below
shared the machine with other jobs and ran side by side for most of their
time:

| Stage | Command | Result | Wall clock |
| --- | --- | --- | --- |
| `unit` | `tests/run_unit.py --coverage` on 8 suites, 1 job | 8 suites passed | 2,074 s |
| `lib` | `tests/unit/lib/run_lib_tests.py`, 1 job | 45 passed, 0 failed | 1,082 s |
| `icarus` | 8 Icarus benches built with Verilator | 8 pass | 444 s |
| `tb` | `tests/run_tb.py --lib ecp5 --coverage`, 52 cases, 3 jobs | 51 passed, 1 failed (listed miss) | 5,008 s |
| `report` | merge of 224 runs, `report.py` | fail, 1 file below 90% | about 30 s |

The top-level stage now takes `COVERAGE_TB_LIB` and `COVERAGE_CASES`, so
that it can run one library list or some cases. It was run with the ECP5
list only. The ASIC library files are counted from
the unit suites, the library tests and the Icarus benches, which all use the
ASIC list except the library tests, which use both.

## Results

```
rtl/lib/ecp5/lib_ram_1r1w.v              52       22    42.3%     100.0%  below 90%
all files                              5003     4909    98.1%
95 uncovered lines listed in build/coverage/uncovered.txt
uncovered lines by reason: unreachable 43, reset-only 0, debug 0, stimulus 52
FAIL coverage report: 1 files below 90%, 0 problems
```

The column "reachable" leaves out the lines listed as unreachable. The
target is judged on all lines.

| File | Lines | Covered | Percent | Reachable | Result |
| --- | ---: | ---: | ---: | ---: | --- |
| `rtl/bridge/bridge_top.v` | 7 | 7 | 100.0% | 100.0% | met |
| `rtl/bridge/core_input.v` | 118 | 117 | 99.2% | 99.2% | met |
| `rtl/bridge/frame_pair.v` | 109 | 108 | 99.1% | 100.0% | met |
| `rtl/bridge/speed_bridge.v` | 729 | 700 | 96.0% | 96.0% | met |
| `rtl/bridge/trace_store.v` | 162 | 162 | 100.0% | 100.0% | met |
| `rtl/common/async_fifo.v` | 61 | 61 | 100.0% | 100.0% | met |
| `rtl/common/entry_slice.v` | 17 | 17 | 100.0% | 100.0% | met |
| `rtl/common/event_sync.v` | 10 | 10 | 100.0% | 100.0% | met |
| `rtl/common/gray_counter_sync.v` | 15 | 15 | 100.0% | 100.0% | met |
| `rtl/common/link_side.v` | 29 | 29 | 100.0% | 100.0% | met |
| `rtl/core/clf_engine.v` | 257 | 257 | 100.0% | 100.0% | met |
| `rtl/core/clf_reciprocal.v` | 27 | 27 | 100.0% | 100.0% | met |
| `rtl/core/clf_scheduler.v` | 63 | 63 | 100.0% | 100.0% | met |
| `rtl/core/core_top.v` | 48 | 48 | 100.0% | 100.0% | met |
| `rtl/core/det_merge.v` | 221 | 217 | 98.2% | 99.1% | met |
| `rtl/core/ground_fit.v` | 120 | 112 | 93.3% | 94.9% | met |
| `rtl/core/ground_place.v` | 237 | 231 | 97.5% | 98.3% | met |
| `rtl/core/ground_plane.v` | 322 | 320 | 99.4% | 100.0% | met |
| `rtl/core/pyramid.v` | 35 | 35 | 100.0% | 100.0% | met |
| `rtl/core/pyramid_band.v` | 123 | 122 | 99.2% | 100.0% | met |
| `rtl/core/pyramid_cordic.v` | 29 | 29 | 100.0% | 100.0% | met |
| `rtl/core/pyramid_lane.v` | 304 | 294 | 96.7% | 96.7% | met |
| `rtl/core/rectify.v` | 81 | 81 | 100.0% | 100.0% | met |
| `rtl/core/rectify_grid.v` | 97 | 97 | 100.0% | 100.0% | met |
| `rtl/core/stereo_census.v` | 22 | 22 | 100.0% | 100.0% | met |
| `rtl/core/stereo_check.v` | 64 | 64 | 100.0% | 100.0% | met |
| `rtl/core/stereo_cost.v` | 65 | 65 | 100.0% | 100.0% | met |
| `rtl/core/stereo_match.v` | 69 | 69 | 100.0% | 100.0% | met |
| `rtl/core/stereo_winner.v` | 25 | 25 | 100.0% | 100.0% | met |
| `rtl/core/trace_merge.v` | 47 | 47 | 100.0% | 100.0% | met |
| `rtl/core/window_clf.v` | 132 | 132 | 100.0% | 100.0% | met |
| `rtl/host/host_port.v` | 146 | 146 | 100.0% | 100.0% | met |
| `rtl/host/reg_bus.v` | 80 | 78 | 97.5% | 100.0% | met |
| `rtl/host/reg_target.v` | 37 | 37 | 100.0% | 100.0% | met |
| `rtl/host/regs_core.v` | 164 | 164 | 100.0% | 100.0% | met |
| `rtl/host/regs_sdram.v` | 122 | 122 | 100.0% | 100.0% | met |
| `rtl/host/regs_sensor.v` | 26 | 26 | 100.0% | 100.0% | met |
| `rtl/host/regs_usb.v` | 76 | 76 | 100.0% | 100.0% | met |
| `rtl/sdram/sdram_ctrl.v` | 266 | 266 | 100.0% | 100.0% | met |
| `rtl/sensor/sensor_control.v` | 23 | 23 | 100.0% | 100.0% | met |
| `rtl/sensor/sensor_frame.v` | 107 | 107 | 100.0% | 100.0% | met |
| `rtl/sensor/sensor_lane.v` | 34 | 34 | 100.0% | 100.0% | met |
| `rtl/sensor/sensor_rx.v` | 100 | 100 | 100.0% | 100.0% | met |
| `rtl/top/detector_top.v` | 6 | 6 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_clock_gate.v` | - | - | - | - | not simulated (listed) |
| `rtl/lib/asic/lib_clock_div2.v` | 7 | 7 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_sync.v` | 7 | 7 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_reset_sync.v` | 10 | 10 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_ram_1r1w.v` | 20 | 20 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_ram_1rw.v` | 8 | 8 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_ddr_in.v` | 15 | 15 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_ddr_out.v` | 8 | 8 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_lvds_in.v` | 1 | 1 | 100.0% | 100.0% | met |
| `rtl/lib/ecp5/lib_clock_div2.v` | 4 | 4 | 100.0% | 100.0% | met |
| `rtl/lib/ecp5/lib_sync.v` | 7 | 7 | 100.0% | 100.0% | met |
| `rtl/lib/ecp5/lib_reset_sync.v` | 10 | 10 | 100.0% | 100.0% | met |
| `rtl/lib/ecp5/lib_ecp5_ebr.v` | 15 | 15 | 100.0% | 100.0% | met |
| `rtl/lib/ecp5/lib_ecp5_lutram.v` | 7 | 7 | 100.0% | 100.0% | met |
| `rtl/lib/ecp5/lib_ram_1r1w.v` | 52 | 22 | 42.3% | 100.0% | below 90% |

These files have no `always` or `initial` block and so no line points:
`rtl/common/domain_link.v`, and in the library lists `lib_clock_buffer.v`,
`lib_pll_core.v` and `lib_pll_sensor.v` (both lists) and the ECP5
`lib_clock_gate.v`, `lib_ram_1rw.v`, `lib_ddr_in.v`, `lib_ddr_out.v` and
`lib_lvds_in.v`.

The files below 90% in `runs/cov-01-line-coverage` compare as follows. The
RTL changed between the two commits, so some line counts differ.

| File | `2445494` | `efb1e97` with these benches |
| --- | --- | --- |
| `rtl/core/ground_plane.v` | 289 of 322 (89.8%) | 320 of 322 (99.4%) |
| `rtl/core/window_clf.v` | 118 of 132 (89.4%) | 132 of 132 (100.0%) |
| `rtl/host/regs_sdram.v` | 46 of 52 (88.5%) | 122 of 122 (100.0%) |
| `rtl/sensor/sensor_frame.v` | 88 of 107 (82.2%) | 107 of 107 (100.0%) |
| `rtl/sensor/sensor_rx.v` | 81 of 94 (86.2%) | 100 of 100 (100.0%) |
| `rtl/lib/asic/lib_ddr_in.v` | 11 of 15 (73.3%) | 15 of 15 (100.0%) |
| `rtl/lib/asic/lib_ddr_out.v` | 6 of 8 (75.0%) | 8 of 8 (100.0%) |
| `rtl/lib/ecp5/lib_ram_1r1w.v` | 22 of 52 (42.3%) | 22 of 52 (42.3%) |

## File below 90%

`rtl/lib/ecp5/lib_ram_1r1w.v` counts the lines of its constant functions
`mode_width`, `best_mode` and `clog2`, which choose the tile shape while the
design is elaborated and are never called during a simulation. The 30 lines
are listed as unreachable, and every other line of the file is covered. No
bench change can cover them, so the file stays below the target.

## Bench changes

Each new check was written from the specification or the register map and
was seen to fail on a planted fault:

| Bench | Stimulus and check | Planted fault | Result |
| --- | --- | --- | --- |
| `tests/unit/ground_plane` scenario `interrupt` | `pair_abort` in the pass, the fit and the placement, a new pair in the fit, in the placement and after the work without `pair_end`, a late `pair_end` in the fit and in the placement, `pair_end` without the last sample, then an aborted, an ended and an empty pair inside the clear. Commit, ROI list, plane in force and `overrun` are checked against the table of section Pairs that do not end normally. | `overrun` not set at a pair start during the placement (copy of `ground_plane.v`) | `FAIL: no overrun flagged at pair_start during the work or at an early pair_end` |
| `tb_window_clf` test `high_scales` | one ROI at each scale from 8 to 23, every closed window compared with the reference | `scale_17_step` in `mutants.sh` | `FAIL high_scales`, 1 unexpected and 1 missing window |
| `reg_bus_tb` | every counter of the SDRAM and core banks, the sensor pixel and geometry registers and both lock registers read against their inputs, writes to read-only registers answered with status 0 and the value kept | faults 25, 26 and 27 of `tests/unit/host/run.sh` | all three caught |
| `sensor_rx_tb` | frames 19 to 23: a disagreeing code group, a bit error in one lane's sync, an SDRAM-domain reset and a sensor-domain reset inside a frame | `closed_port_error` and `partial_code_passed` in `tests/unit/sensor_rx/run.sh` | `frame 21 error entry 2 not expected`, `frame 20 line 2 pixel 0 is f1c, expected eb7` |
| `tests/unit/lib/ddr_tb.v` | both DDR cells with both lists: the latency of the library README and zero outputs while `rst` is high | a swapped bit pair and an output cell that resets to 1 (`run_lib_tests.py --self-test`) | both caught |

The first planted fault for the closed-port rule set the error entry on
every refused push. It was missed, because the error entry is retried while
the port is still closed and dropped there, as the specification requires.
`closed_port_error` ties `port_full` high instead.

## Icarus benches under Verilator

All three benches that failed under Verilator in `cov-01` had testbench
races, not design faults:

| Bench | Cause | Fix |
| --- | --- | --- |
| `sensor_rx_tb` | `stall_active <= #(STALL_NS) 0` held the serializer for 80 us under Verilator, so the pin clock stopped, the PLL was held and the run ended with "Missed a time slot" | the stall and the capture reset end in a `fork ... join_none` |
| `reg_bus_tb` | the command was driven with nonblocking assignments at the USB clock edge, and Verilator sampled it at that edge, so a status-2 answer came one clock before the bench looked for it | the command is driven 0.1 ns after the edge |
| `frame_pair_tb` | the bridge drop meant for the clock of a pairing drop was driven at a clock edge and was lost under Verilator | it is driven on the falling edge, and a planted fault that never sets the held flag fails the bench under Icarus |

The suites still run these benches under Icarus, and they pass there
(`tests/unit/sensor_rx/run.sh` with 11 of 11 planted faults caught, the
`host` and `bridge` suites in the `unit` stage).

## Failed or not run

- `clock_lost_left_after_sync` failed as listed in `tests/known_misses.txt`
  (first pair 2.03 frame periods after the return). Its counts are included.
- The top-level cases were not run with the ASIC list, and the cases outside
  the short-frame set (`full_size`) were not run with coverage.
- `settings_lock_tb` of the `host` suite is not in the `icarus` stage. Under
  Verilator it failed with 305 errors, and still with 128 once its command
  was driven after the clock edge, mostly from its checks that no setting
  changes while a frame or pair is in flight. This was not investigated
  further, and the bench change was not kept. The refused write of
  `reg_bus.v` line 225, which only this bench applies among the unit
  benches, was covered by the top-level cases.
- `tests/unit/window_clf/mutants.sh` is called by no make target. Before
  this run it reported every planted fault as caught, because the copied
  tree lacked `tools/weights_to_init.py` and the bench stopped before it
  simulated. It now copies the script, counts a fault as caught only with a
  failing check, and all five faults fail with failing checks.
- Line coverage hides the value of a `?:` or a condition. The capture
  overrun entry inside a frame (error code 3 of `sensor_frame.v`) was never
  produced, because the capture FIFO only refuses entries while its port is
  closed, and its line is covered by the alignment-loss case.
- The interrupt offsets of the ground plane scenario come from the pass
  length of the specification and the work time measured on the first pair.
  That each event lands in the intended step is shown only by the coverage
  of the branches of `ground_plane.v`.
- Toggle, branch and expression coverage were not measured.
