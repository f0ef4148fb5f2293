# First `make full` from a clean clone: failed, with four causes fixed after it

`make full` was run once as one command, in a clean clone of commit
`fe72be5` with an empty build folder and no home folder:

    env -u HOME make full FULL_TB_JOBS=8 COVERAGE_JOBS=5

It failed. Its summary (`build/full/summary.md`):

```
Commit `fe72be55b51b4219889541ed5c265307611ac3a2`, seeds 2 3 4 5, committed seed 2.
| synth | pass | 10 min 10 s |
| cmodel | pass | 0 min 03 s |
| seed2 | FAIL (exit 2) | 1 min 06 s |
| seed3 | FAIL (exit 2) | 1 min 13 s |
| seed4 | FAIL (exit 2) | 1 min 05 s |
| seed5 | FAIL (exit 2) | 1 min 08 s |
| release | FAIL (seed 2 did not pass) | 0 min 00 s |
| ooc-units | FAIL (exit 2) | 35 min 32 s |
| figures | pass | 1 min 50 s |
| netlist | pass | 1 h 19 min |
| coverage | FAIL (exit 2) | 17 min 26 s |
| tb-full | FAIL (exit 2) | 22 min 50 s |
Seeds: FAIL, the committed seed 2 does not pass (not read).
Stages: FAIL, release, ooc-units, coverage, tb-full.
```

The run did what it is meant to do with a failing stage: every seed and
stage was reported, the release was not packed from a seed that had not
passed, and the other stages went on.

## Causes and fixes

| Stage | Cause | Fix |
| --- | --- | --- |
| seeds 2 to 5 | `constraints/floorplan.py` stopped before placement: "20 DP16KD sites for 22 cells of u_detector.u_core.u_ground", since the v- and u-disparity RAMs take two more tiles at 70 levels | the ground plane's span on row 70 reaches X120 (`6684df6`); the seeds of `runs/pnr-20-release-1.1` place with it |
| tb-full | `make tb-full` ran every case with both library lists, 140 simulations with 30 of them full-size, which alone needs longer than the five hours that the whole run may take; stopped by hand after 22 min 50 s, with the 14 short cases that had ended all passing with both lists | the stage runs the full-size scenes with the ECP5 list and the two heaviest with the ASIC list (`1a2e2c4`), since the coverage stage runs every short case with both lists |
| ooc-units | out of context nextpnr stopped in router1 on the assertion `it->second.pip != PipId()` for the primary network that returns the sensor PLL's feedback to `CLKFB` (router2: no route for that arc); the other seven units met on every seed | the receiver's wrapper takes a copy of the PLL cell with the feedback inside (`e029022`), and the receiver meets (`runs/pnr-19-ooc-70-levels`) |
| coverage | stopped by hand at its top-level stage, since the 110 simulations at five jobs could not end before the session had to close; its unit (8 suites), library and Icarus stages had passed | none; line coverage was not measured on the 70-level RTL (README, known issues) |

The netlist stage passed six of six cases (`runs/gl-05-netlist`), and the
figures stage wrote `runs/agreement-70` and `runs/detection-70`. The stages
ran beside a second place-and-route run, the full-size simulations and
unit runs on the same machine.

## Not run

`make full` was not run again as one command after these fixes. Its parts
were run one by one on the release 1.1 RTL, as the README names them. The
seed table of the summary has an empty last column when no seed report can
be read, a flaw of `flow/full_summary.py` that was not fixed.
