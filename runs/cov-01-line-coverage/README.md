# Line coverage of the RTL: 49 of 57 files at 90%, every uncovered line listed

Line coverage was measured on commit `2445494` with Verilator's
`--coverage-line` on the unit suites, the library cell tests, the Icarus unit
benches rebuilt under Verilator, and the 17 short-frame top-level cases with
both library lists. The runs were merged with `verilator_coverage` and
reported for each file of `rtl/rtl.f`, `rtl/lib/asic.f` and `rtl/lib/ecp5.f`
by `tests/coverage/report.py`. Over all files, 4,416 of 4,630 instrumented
lines (95.4%) were executed.

```
make coverage
```

The stages were run one at a time with `COVERAGE_STAGES` and then reported
together, in the same way that `make coverage` runs them in a row:

| Stage | Command | Result | Wall clock |
| --- | --- | --- | --- |
| `unit` | `tests/run_unit.py --coverage` on 8 suites, 1 job | 22 passed, 0 failed | 2,770 s |
| `lib` | `tests/unit/lib/run_lib_tests.py`, 1 job | 41 passed, 0 failed | 1,199 s |
| `icarus` | 8 Icarus benches built with Verilator | 5 pass, 3 fail (below) | 314 s |
| `tb` | `tests/run_tb.py --coverage`, 17 cases, both lists, 2 jobs | 17 passed, 0 failed | 3,709 s |
| `report` | merge of 173 runs, `report.py` | fail, 8 files below 90% | about 30 s |

The wrapper `tests/coverage/bin/verilator` adds `--coverage-line` to every
Verilator build of the unit suites and binds a writer into the top, which
saves the counts of each simulation into a file of its own. The planted
faults of the suites were built and run the same way, but their RTL copies
lie under `build/` and do not count.

## Results

```
rtl/core/ground_plane.v                 322      289    89.8%      90.3%  below 90%
all files                              4630     4416    95.4%
215 uncovered lines listed in build/coverage/uncovered.txt
uncovered lines by reason: unreachable 49, reset-only 0, debug 9, stimulus 157
FAIL coverage report: 8 files below 90%, 0 problems
```

The column "reachable" leaves out the lines listed as unreachable. The
target is judged on all lines.

| File | Lines | Covered | Percent | Reachable | Result |
| --- | ---: | ---: | ---: | ---: | --- |
| `rtl/bridge/bridge_top.v` | 7 | 7 | 100.0% | 100.0% | met |
| `rtl/bridge/core_input.v` | 118 | 117 | 99.2% | 99.2% | met |
| `rtl/bridge/frame_pair.v` | 98 | 94 | 95.9% | 96.9% | met |
| `rtl/bridge/speed_bridge.v` | 617 | 583 | 94.5% | 94.5% | met |
| `rtl/bridge/trace_store.v` | 134 | 128 | 95.5% | 95.5% | met |
| `rtl/common/async_fifo.v` | 61 | 61 | 100.0% | 100.0% | met |
| `rtl/common/event_sync.v` | 10 | 10 | 100.0% | 100.0% | met |
| `rtl/common/gray_counter_sync.v` | 15 | 15 | 100.0% | 100.0% | met |
| `rtl/common/link_side.v` | 29 | 29 | 100.0% | 100.0% | met |
| `rtl/core/clf_engine.v` | 257 | 257 | 100.0% | 100.0% | met |
| `rtl/core/clf_reciprocal.v` | 27 | 27 | 100.0% | 100.0% | met |
| `rtl/core/clf_scheduler.v` | 63 | 63 | 100.0% | 100.0% | met |
| `rtl/core/core_top.v` | 22 | 22 | 100.0% | 100.0% | met |
| `rtl/core/det_merge.v` | 210 | 206 | 98.1% | 99.0% | met |
| `rtl/core/ground_fit.v` | 120 | 112 | 93.3% | 94.9% | met |
| `rtl/core/ground_place.v` | 237 | 231 | 97.5% | 98.3% | met |
| `rtl/core/ground_plane.v` | 322 | 289 | 89.8% | 90.3% | below 90% |
| `rtl/core/pyramid.v` | 35 | 35 | 100.0% | 100.0% | met |
| `rtl/core/pyramid_band.v` | 123 | 122 | 99.2% | 100.0% | met |
| `rtl/core/pyramid_cordic.v` | 29 | 29 | 100.0% | 100.0% | met |
| `rtl/core/pyramid_lane.v` | 304 | 295 | 97.0% | 97.0% | met |
| `rtl/core/rectify.v` | 81 | 81 | 100.0% | 100.0% | met |
| `rtl/core/rectify_grid.v` | 97 | 97 | 100.0% | 100.0% | met |
| `rtl/core/stereo_census.v` | 22 | 22 | 100.0% | 100.0% | met |
| `rtl/core/stereo_check.v` | 64 | 64 | 100.0% | 100.0% | met |
| `rtl/core/stereo_cost.v` | 65 | 65 | 100.0% | 100.0% | met |
| `rtl/core/stereo_match.v` | 69 | 69 | 100.0% | 100.0% | met |
| `rtl/core/stereo_winner.v` | 25 | 25 | 100.0% | 100.0% | met |
| `rtl/core/trace_merge.v` | 36 | 34 | 94.4% | 94.4% | met |
| `rtl/core/window_clf.v` | 132 | 118 | 89.4% | 89.4% | below 90% |
| `rtl/host/host_port.v` | 124 | 124 | 100.0% | 100.0% | met |
| `rtl/host/reg_bus.v` | 69 | 67 | 97.1% | 100.0% | met |
| `rtl/host/reg_target.v` | 36 | 36 | 100.0% | 100.0% | met |
| `rtl/host/regs_core.v` | 150 | 137 | 91.3% | 91.3% | met |
| `rtl/host/regs_sdram.v` | 52 | 46 | 88.5% | 88.5% | below 90% |
| `rtl/host/regs_sensor.v` | 16 | 16 | 100.0% | 100.0% | met |
| `rtl/host/regs_usb.v` | 56 | 53 | 94.6% | 94.6% | met |
| `rtl/sdram/sdram_ctrl.v` | 263 | 263 | 100.0% | 100.0% | met |
| `rtl/sensor/sensor_control.v` | 23 | 23 | 100.0% | 100.0% | met |
| `rtl/sensor/sensor_frame.v` | 107 | 88 | 82.2% | 82.2% | below 90% |
| `rtl/sensor/sensor_lane.v` | 34 | 34 | 100.0% | 100.0% | met |
| `rtl/sensor/sensor_rx.v` | 94 | 81 | 86.2% | 86.2% | below 90% |
| `rtl/top/detector_top.v` | 6 | 6 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_clock_gate.v` | - | - | - | - | not simulated (listed) |
| `rtl/lib/asic/lib_clock_div2.v` | 7 | 7 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_sync.v` | 7 | 7 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_reset_sync.v` | 10 | 10 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_ram_1r1w.v` | 20 | 20 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_ram_1rw.v` | 8 | 8 | 100.0% | 100.0% | met |
| `rtl/lib/asic/lib_ddr_in.v` | 15 | 11 | 73.3% | 100.0% | below 90% |
| `rtl/lib/asic/lib_ddr_out.v` | 8 | 6 | 75.0% | 100.0% | below 90% |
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
`lib_lvds_in.v`. The ASIC `lib_clock_gate.v` is instantiated by no design
module and is listed as not simulated.

`build/coverage/uncovered.txt` lists every uncovered line with its reason
and source text, and `tests/coverage/exclusions.txt` holds the reasons. Of the
215 uncovered lines, 49 are unreachable, 9 are on debug paths and 157 need
stimulus that no bench applies. No line is listed as reset-only.

## Files below 90%

Most of the shortfall comes from stimulus that the short-frame cases do not
apply:

| File | Lines covered | Missing stimulus |
| --- | --- | --- |
| `rtl/core/ground_plane.v` | 289 of 322 (89.8%) | pair start, abort or early end during the histogram clear, the plane fit or the ROI placement |
| `rtl/core/window_clf.v` | 118 of 132 (89.4%) | windows at scales 8, 9 and 11 to 22, which the short-frame scenes do not reach |
| `rtl/host/regs_sdram.v` | 46 of 52 (88.5%) | host reads of `BRIDGE_STATUS`, `DROP_NO_BUFFER`, `TRACE_FILL` and `TRACE_LOST` |
| `rtl/sensor/sensor_frame.v` | 88 of 107 (82.2%) | a refused push (capture overflow), short lines, a lane that loses alignment in a frame |
| `rtl/sensor/sensor_rx.v` | 81 of 94 (86.2%) | a lane skew that splits a word over two capture clocks, loss of alignment after lock, a capture overrun |

Three library files are below 90% only because of unreachable lines:
`lib_ddr_in.v` and `lib_ddr_out.v` of the ASIC list have a reset that every
instance ties to 0, and `lib_ram_1r1w.v` of the ECP5 list counts its
constant functions, which run only during elaboration. Every reachable line
of these three files is covered.

The cases for resets, clock loss, skew, the drop reasons and the trace are
being written, and the coverage run will be repeated with them. Most of the
`stimulus` and `debug` lines of `speed_bridge.v`, `frame_pair.v`,
`trace_store.v`, `trace_merge.v`, `ground_plane.v` and `regs_sdram.v` belong
to those cases. Each entry of `exclusions.txt` that becomes covered will then
be reported as naming no uncovered line, so the list must be pruned with
that run.

## Icarus benches

The `async_fifo` and `sensor_rx` suites and the `frame_pair_tb`,
`core_input_tb` and `reg_bus_tb` benches of the `bridge` and `host` suites
run under Icarus, which gives no Verilator coverage. The coverage run builds
each of these benches with Verilator and runs one setting. Three of them
fail under Verilator, while their suites pass under Icarus:

| Bench | Under Verilator |
| --- | --- |
| `frame_pair_tb` | the last check, `bridge drops`, reports 2 errors at 741,868 ns |
| `reg_bus_tb` | 3,266 errors, starting with a read of `0x0201` that gets no response |
| `sensor_rx_tb` | stops with a Verilator timing error ("Missed a time slot") at about 142 us, so no counts are written |

These failures were not investigated. They may come from races that the
benches resolve in Icarus order. The counts of the two failing benches that
finish are included, and `sensor_rx.v`, `sensor_frame.v` and
`sensor_lane.v` are counted from the top-level cases only.

## How the check was shown to fail

The report failed with `uncovered and not listed` for every uncovered line
before the reasons were written. It failed with `lists no uncovered line`
for seven entries written from the unit data alone, and for two more written
from part of the top-level runs, once the other runs covered those lines.
The wrapper stops a build when `COVERAGE_DIR` is not set (`coverage: set
COVERAGE_DIR for a coverage build`, exit status 1). The report fails
at present because eight files are below 90%.

## Not run or not measured

- `full_size` and the other cases outside the short-frame set were not run
  with coverage.
- Toggle, branch and expression coverage were not measured.
- The coverage builds of the top-level testbench are separate from the CI
  builds (`build/tb/bin/*_coverage`), and the records of the coverage runs
  were compared with the model as in CI.
