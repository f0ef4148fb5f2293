# `make full` on release 1.2: every stage but coverage passed in one command

`make full` ran as one command in a clean clone of commit `64e5ff3` with an
empty build folder and no home folder:

    env -u HOME make full FULL_TB_JOBS=7 COVERAGE_JOBS=5

It wrote the summary below (`build/full/summary.md`) and failed, because
its coverage stage failed. Every other stage passed, and the committed seed
and all three others meet every clock with hold and crossings checked. A
simulation of the remaining full-size scenes with the ASIC list and a CI
run shared the machine for part of the time.

Commit `64e5ff31b5bdc14549d639b13b8d7beb1f975e29`, seeds 2 3 4 5, committed seed 2.

Every stage ended 2 h 11 min after the start.

| Stage | Result | Wall time |
| --- | --- | ---: |
| synth | pass | 4 min 24 s |
| cmodel | pass | 0 min 01 s |
| seed2 | pass | 24 min 11 s |
| seed3 | pass | 23 min 33 s |
| seed4 | pass | 24 min 27 s |
| seed5 | pass | 23 min 29 s |
| release | pass | 0 min 07 s |
| ooc-units | pass | 14 min 01 s |
| figures | pass | 0 min 57 s |
| netlist | pass | 45 min 29 s |
| coverage | FAIL (exit 2) | 1 h 25 min |
| tb-full | pass | 2 h 09 min |

| Seed | Outcome | Hold | Crossings | Router, s | Wall time | `clk_cap_l` | `clk_cap_r` | `clk_core` | `clk_sdram` | `clk_sen_l` | `clk_sen_r` | `clk_usb` | `u_sensor_left.activity_clk` | `u_sensor_right.activity_clk` |
| --- | --- | --- | --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| 2 (committed) | pass, routed | pass, worst 0.317 ns | pass | 742 | 22 min 41 s | 157.1 | 180.6 | 66.6 | 137.7 | 114.7 | 157.5 | 115.6 | 448.2 | 339.4 |
| 3 | pass, routed | pass, worst 0.263 ns | pass | 789 | 22 min 16 s | 137.7 | 175.3 | 66.2 | 135.4 | 105.8 | 152.9 | 113.7 | 554.3 | 344.2 |
| 4 | pass, routed | pass, worst 0.359 ns | pass | 782 | 22 min 58 s | 140.5 | 183.1 | 66.2 | 139.9 | 108.0 | 157.0 | 104.2 | 481.9 | 389.7 |
| 5 | pass, routed | pass, worst 0.317 ns | pass | 732 | 22 min 07 s | 154.9 | 163.8 | 66.5 | 128.9 | 107.9 | 148.3 | 111.3 | 450.9 | 389.0 |
| required, MHz | | | | | | 111.4 | 111.4 | 50.0 | 125.0 | 74.3 | 74.3 | 60.0 | 111.4 | 111.4 |

Seeds: pass, the committed seed 2 and seeds 3, 4, 5 meet every clock with hold and crossings checked.
Stages: FAIL, coverage.

The seed wall times here are those of place and route alone; the stage
times of `runs/pnr-21-release-1.2` include the hold and crossing checks.

## The coverage stage

Its unit, library, Icarus and top-level parts passed, the last with all 70
short cases on both library lists (140 runs, 70 passed, 0 failed). The
report then failed with one file below 90% and 11 problems:

```
rtl/lib/asic/lib_pll_sensor.v             9        7    77.8%      77.8%  below 90%
  rtl/bridge/speed_bridge.v:1779: uncovered and not listed (request_on                  <= 1'b0;)
  rtl/bridge/speed_bridge.v:1780: uncovered and not listed (stage_reading[request_view] <= 1'b0;)
  rtl/host/reg_bus.v:232: uncovered and not listed (default:)
  rtl/host/reg_bus.v:233: uncovered and not listed (state <= STATE_IDLE;)
  rtl/lib/asic/lib_pll_sensor.v:27: uncovered and not listed (initial begin)
  rtl/lib/asic/lib_pll_sensor.v:28: uncovered and not listed (shift = 0;)
  tests/coverage/exclusions.txt:11: rtl/bridge/speed_bridge.v:785-786 lists no uncovered line
  tests/coverage/exclusions.txt:26: rtl/core/ground_place.v:392-393 lists no uncovered line
  tests/coverage/exclusions.txt:30: rtl/core/pyramid_lane.v:58-58 lists no uncovered line
  tests/coverage/exclusions.txt:31: rtl/core/pyramid_lane.v:62-62 lists no uncovered line
  tests/coverage/exclusions.txt:38: rtl/host/reg_bus.v:229-230 lists no uncovered line
FAIL coverage report: 1 files below 90%, 11 problems
```

Coverage had not been measured on release 1.1, so the exclusions still
named the lines of release 1.0. The ASIC model of the sensor PLL counted
its step loop inside an initial block, and Verilator 5.046 gives the
statements of an initial block ahead of a `forever` loop a count of zero
although they run. A two-block probe showed it (`initial begin x = 0;
forever ...` counts 0 on its first two lines, `initial x = 0;` beside
`initial forever ...` counts every line). Commit `4de9d2c` gives the start
value an initial block of its own, moves the register bus row by the three
lines that the keep comment added, removes the four rows whose lines are
now covered (scales 14 and 18 among them) and lists the core-port loss
while a replay fetch waits for its acknowledge as a stimulus gap. The
coverage run was then repeated alone on that commit (`runs/cov-05-line-coverage`).

## Other stages

- The agreement and detection figures were reproduced exactly (the records
  differ from `runs/agreement-70` and `runs/detection-70` only in the
  commit named).
- Units out of context, worst of three seeds: classifier 85.4, matcher
  109.1, pyramid 75.3, ground plane 69.5, rectify 78.1, merge 106.5 and
  core input 138.3 MHz against 66.7 MHz, and the receiver's `clk_cap` 173.9
  MHz against 148.5 MHz (181.9 and 189.2 on its other seeds).
- The netlist smoke test is `runs/gl-06-netlist`, the full-size scenes are
  in `runs/tb-12-release-1.2`, and the seeds and the release in
  `runs/pnr-21-release-1.2` and `runs/release-1.2`.

## Not run

`make full` was not run again after the fix of the coverage stage, so it has
not yet passed as one command. The SDRAM domain out of context is not a
stage of `make full` and was not run on release 1.2.
