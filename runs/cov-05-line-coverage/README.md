# Line coverage of release 1.2: every RTL file at 90% or more, every uncovered line listed

Line coverage was measured with every stage of `tests/coverage/run.sh` in a
clean clone of commit `4de9d2c` (the release 1.2 RTL, with the ASIC model of
the sensor PLL counted in a loop of its own and the exclusions brought up to
date after the first run of `runs/full-02-release-1.2`), with both library
lists:

    env -u HOME COVERAGE_JOBS=10 make coverage

| Stage | Result | Wall clock |
| --- | --- | --- |
| `unit`, 8 suites with `--coverage` | 24 benches passed, 0 failed | 633 s |
| `lib`, library cell tests | 45 passed, 0 failed | 51 s |
| `icarus`, Icarus benches built with Verilator | pass | 196 s |
| `tb`, 70 short-frame cases with the ASIC and the ECP5 lists | 70 passed, 0 failed (140 runs) | 2,661 s |
| `report`, with its self-test (10 passed) | pass: every file at 90% or more | under a minute |

The run took 3,549 s. Its report:

```
file                                  lines  covered  percent  reachable  result
all files                              5378     5321    98.9%
rtl/core/ground_fit.v                   120      112    93.3%      94.9%  met
rtl/core/window_clf.v                   149      143    96.0%      96.0%  met
rtl/bridge/speed_bridge.v               858      835    97.3%      97.3%  met
rtl/host/reg_bus.v                       80       78    97.5%     100.0%  met
rtl/core/det_merge.v                    221      217    98.2%      99.1%  met
1 ranges excluded by coverage pragmas
58 uncovered lines listed in build/coverage/uncovered.txt
uncovered lines by reason: unreachable 13, reset-only 0, debug 0, stimulus 45
PASS coverage report: every file at 90% or more
```

The table lists 61 files at 90% or more (the five lowest above) and 12
files with no procedural lines or not simulated and listed. The 58
uncovered lines are listed with their reasons in `build/coverage/uncovered.txt`
(13 unreachable, 45 stimulus). The ASIC model of the sensor PLL, at 77.8%
in the first run, reads 100% (8 of 8 lines), and the receiver, with its new
check of a false 0xFFF, 100% (119 of 119).

## Scale table of the pyramid lane

The exclusion of `rtl/core/pyramid_lane.v` was narrowed before this run
from lines 58 to 75 to lines 58, 62 and 70 to 75 (scales 14, 18, 26 to 30
and the default). The first run of `runs/full-02-release-1.2` showed lines 58
and 62 covered, so their rows were removed. This run shows lines 70, 72 and
74 (scales 26, 28 and 30) covered and lines 71, 73 and 75 (scales 27, 29 and
the default of scale 31) uncovered. The report printed here was read again
from the same merged data with the row of lines 70 to 75 split into rows for
lines 71, 73 and 75, each naming its own scale (`tests/coverage/exclusions.txt`
of the commit that adds this record). Every line of scales 15 to 17 and 19
to 25, scale 24 included, is covered.

## Not run

Branch, toggle and expression coverage are not measured. `make full` was
not run again as one command with this coverage stage.
