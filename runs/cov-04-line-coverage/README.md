# Line coverage on the release RTL: every RTL file at 90% or more and every uncovered line listed; the report fails on the ECP5 RAM wrapper

Line coverage was measured on the release RTL (commit `2e73f42`) with the
stages of `tests/coverage/run.sh`, in three runs that share one data
folder, since a run clears only the data of the stages it runs:

```
COVERAGE_JOBS=4 make coverage                                      # unit, lib, icarus; its tb stage was stopped
COVERAGE_STAGES="icarus" bash tests/coverage/run.sh                # with the receiver bench of 86e59c3
COVERAGE_STAGES="tb report" COVERAGE_TB_LIB=ecp5 COVERAGE_JOBS=5 bash tests/coverage/run.sh
```

The first run's top-level stage ran both library lists at four jobs, which
would have taken over two hours, and was stopped after 12 of 104
simulations; the third run repeated that stage with the ECP5 list, as
`runs/cov-03-line-coverage` did. The second run repeated the Icarus benches
after `86e59c3`, which ends the receiver bench's fourth capture reset with a
forked delay instead of an intra-assignment one; before it, that bench
stopped under Verilator with "Missed a time slot", as in
`runs/cov-03-line-coverage`. The report reads `tests/coverage/exclusions.txt`
of commit `2d73f12`, in which the drop counter default of `frame_pair.v`
moved to its new line.

| Stage | Result | Wall clock |
| --- | --- | --- |
| `unit`, 8 suites with `--coverage`, 4 jobs | 23 benches passed, 0 failed | 1,383 s |
| `lib`, library cell tests | 45 passed, 0 failed | 229 s |
| `icarus`, 8 Icarus benches built with Verilator | 8 pass | 328 s |
| `tb`, 52 short-frame cases with the ECP5 list, 5 jobs | 52 passed, 0 failed | 2,673 s |
| `report`, merge of 231 runs | fail: 1 file below 90%, 0 problems | under a minute |

The runs shared the machine with the full-size simulations, the netlist
run, a place-and-route run and CI.

## Results

```
all files                              5276     5185    98.3%
92 uncovered lines listed in build/coverage/uncovered.txt
uncovered lines by reason: unreachable 43, reset-only 0, debug 0, stimulus 49
FAIL coverage report: 1 files below 90%, 0 problems
```

Every file of `rtl/rtl.f` has at least 90% of its lines covered; the lowest
are `ground_fit.v` (112 of 120, 93.3%), `pyramid_lane.v` (96.7%) and
`speed_bridge.v` (814 of 840, 96.9%). Every uncovered line has a listed
reason. The receiver's lines are now all covered: `sensor_frame.v` 107 of
107 and `sensor_rx.v` 100 of 100. The files changed for the release:
`frame_pair.v` 120 of 121 (the listed default of the drop counter case) and
`regs_sdram.v` 175 of 175.

The report fails because `rtl/lib/ecp5/lib_ram_1r1w.v` stays at 22 of 52
lines (42.3%): its other 30 lines are the constant functions that choose the
tile shape during elaboration, which no simulation executes. They are listed
as unreachable, so the file is at 100% of its reachable lines, but the
target counts all lines and is not eased.

## Not run

The top-level cases were run with the ECP5 list only, and the full-size
cases not at all. `settings_lock_tb` is still not in the `icarus` stage.
Toggle, branch and expression coverage were not measured.
