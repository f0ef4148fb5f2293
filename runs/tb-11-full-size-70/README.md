# Full-size rate at 70 levels: all fourteen scenes equal the model

The fourteen full-size scenes were run through the top-level testbench at
the line and frame timing of the product, three pairs each, with the ECP5
library list, on commit `d3fb1f1` (the 70-level RTL before the one-line fix
of `a73632f`), and the two heaviest scenes (`full_10_crowd_row`,
`full_04_sky`) with the ASIC list from a second worktree of the same commit
with a build folder of its own. The testbench takes `ND = 70` from
`rtl/top/release.vh`, and the runner passes it to the model.

```
python3 tests/run_tb.py --lib ecp5 --full --jobs 8 full_01_open_road full_02_group full_03_parked_cars \
    full_04_sky full_05_hoardings full_06_dusk full_07_bright full_08_walkers full_09_empty \
    full_10_crowd_row full_11_near_row full_12_near_occluded full_13_near_edges full_14_beyond_search
python3 tests/run_tb.py --lib asic --full --jobs 2 full_04_sky full_10_crowd_row      # second worktree
python3 tools/rate_report.py table --lib ecp5 full_01_open_road ... full_14_beyond_search
```

```
PASS full_04_sky [ecp5] (4110 s, 15 records)
PASS full_06_dusk [ecp5] (4057 s, 9 records)
PASS full_05_hoardings [ecp5] (4106 s, 11 records)
PASS full_09_empty [ecp5] (4131 s, 11 records)
PASS full_07_bright [ecp5] (4156 s, 17 records)
PASS full_08_walkers [ecp5] (4079 s, 13 records)
PASS full_02_group [ecp5] (4170 s, 17 records)
PASS full_01_open_road [ecp5] (4142 s, 15 records)
PASS full_11_near_row [ecp5] (3661 s, 13 records)
PASS full_03_parked_cars [ecp5] (3727 s, 13 records)
PASS full_14_beyond_search [ecp5] (3693 s, 7 records)
PASS full_13_near_edges [ecp5] (3729 s, 10 records)
PASS full_10_crowd_row [ecp5] (3782 s, 157 records)
PASS full_12_near_occluded [ecp5] (3746 s, 7 records)
PASS full_04_sky [asic] (4225 s, 15 records)
PASS full_10_crowd_row [asic] (4246 s, 157 records)
```

Every record equals the bit-exact model's, the probed disparity maps and
window lists of all three pairs equal the model's dumps, and
`DROP_OVERFLOW`, `CLF_OVERRUNS` and `CLF_UNFINISHED` read exactly 0 in
every run. The ASIC runs gave the same records as the ECP5 runs of the same
scenes (compared with `cmp`). The simulations shared the machine with
place and route of four seeds, the short cases and CI.

## Figures

| Scene | Library | Result | Busiest pair | ROIs (engine 0 + 1) | Issue clocks | Timeline clocks | Issue share | Occupied clocks | Row wait | Row fetch time | Shortest window | Least slack | Rows left | Update wait | Update queue | Lane overruns |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_01_open_road | ecp5 | PASS | 1 | 8 + 4 | 8,784 | 3,307,501 | 0.27% | 14,741 | 76 | 164 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |
| full_02_group | ecp5 | PASS | 1 | 7 + 3 | 7,686 | 3,307,501 | 0.23% | 12,845 | 76 | 164 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |
| full_03_parked_cars | ecp5 | PASS | 1 | 12 + 8 | 13,176 | 3,307,501 | 0.40% | 21,664 | 111 | 199 | 17,573 | 17,446 | 0 | 2 | 1 of 2 | 0 |
| full_04_sky | ecp5 | PASS | 1 | 14 + 10 | 15,372 | 3,307,501 | 0.46% | 26,495 | 100 | 188 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |
| full_05_hoardings | ecp5 | PASS | 1 | 5 + 2 | 5,490 | 3,307,501 | 0.17% | 9,275 | 76 | 164 | 17,573 | 17,484 | 0 | 0 | 1 of 2 | 0 |
| full_06_dusk | ecp5 | PASS | 1 | 7 + 3 | 7,686 | 3,307,501 | 0.23% | 12,856 | 84 | 172 | 17,573 | 17,484 | 0 | 1 | 1 of 2 | 0 |
| full_07_bright | ecp5 | PASS | 1 | 8 + 4 | 8,784 | 3,307,501 | 0.27% | 14,539 | 84 | 172 | 14,643 | 14,554 | 0 | 2 | 1 of 2 | 0 |
| full_08_walkers | ecp5 | PASS | 1 | 8 + 0 | 8,784 | 3,307,501 | 0.27% | 14,956 | 84 | 172 | 14,643 | 14,554 | 0 | 0 | 1 of 2 | 0 |
| full_09_empty | ecp5 | PASS | 1 | 8 + 7 | 8,784 | 3,307,501 | 0.27% | 15,159 | 84 | 172 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |
| full_10_crowd_row | ecp5 | PASS | 1 | 64 + 37 | 70,272 | 3,307,501 | 2.12% | 107,927 | 4,734 | 4,822 | 14,641 | 9,821 | 0 | 2 | 1 of 2 | 0 |
| full_11_near_row | ecp5 | PASS | 1 | 4 + 3 | 2,646 | 3,307,501 | 0.08% | 6,270 | 82 | 170 | 23,431 | 23,342 | 0 | 0 | 1 of 2 | 0 |
| full_12_near_occluded | ecp5 | PASS | 1 | 4 + 4 | 3,096 | 3,307,501 | 0.09% | 7,096 | 100 | 188 | 35,161 | 35,072 | 0 | 0 | 1 of 2 | 0 |
| full_13_near_edges | ecp5 | PASS | 1 | 6 + 3 | 5,940 | 3,307,501 | 0.18% | 11,140 | 89 | 177 | 20,499 | 20,410 | 0 | 0 | 1 of 2 | 0 |
| full_14_beyond_search | ecp5 | PASS | 1 | 3 + 2 | 2,646 | 3,307,501 | 0.08% | 5,231 | 60 | 148 | 184,684 | 184,536 | 0 | 0 | 1 of 2 | 0 |

| full_04_sky | asic | PASS | 1 | 14 + 10 | 15,372 | 3,307,501 | 0.46% | 26,495 | 100 | 188 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |
| full_10_crowd_row | asic | PASS | 1 | 64 + 37 | 70,272 | 3,307,501 | 2.12% | 107,927 | 4,734 | 4,822 | 14,641 | 9,821 | 0 | 2 | 1 of 2 | 0 |


| Scene | Library | Capture of 4 | Sensor FIFO of 2,048 | Input queue of 2 | Replay FIFO of 2,048 | Refused pushes | SDRAM use, busiest pair | SDRAM use, run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_01_open_road | ecp5 | 3 / 3 | 1,049 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_02_group | ecp5 | 3 / 3 | 1,049 / 1,044 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_03_parked_cars | ecp5 | 3 / 3 | 1,049 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_04_sky | ecp5 | 3 / 3 | 1,049 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_05_hoardings | ecp5 | 3 / 3 | 1,049 / 1,046 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_06_dusk | ecp5 | 3 / 3 | 1,049 / 1,046 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_07_bright | ecp5 | 3 / 3 | 1,049 / 1,044 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_08_walkers | ecp5 | 3 / 3 | 1,049 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_09_empty | ecp5 | 3 / 3 | 1,049 / 1,046 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_10_crowd_row | ecp5 | 3 / 3 | 1,038 / 949 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.71% |
| full_11_near_row | ecp5 | 3 / 3 | 1,049 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_12_near_occluded | ecp5 | 3 / 3 | 1,049 / 1,047 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_13_near_edges | ecp5 | 3 / 3 | 1,049 / 1,046 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_14_beyond_search | ecp5 | 3 / 3 | 1,049 / 1,047 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |

| full_04_sky | asic | 3 / 3 | 1,049 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.77% |
| full_10_crowd_row | asic | 3 / 3 | 1,038 / 949 | 2 / 2 | 2,048 / 2,048 | 0 | 49.95% | 49.71% |

The crowd row loads the classifier most, as at 64 levels
(`runs/tb-09-classifier-bound`): 2.12% of the pair timeline at issue, a
least slack of 9,821 clocks, no row left open and no lane overrun. Its
busiest block row gives engine 0 the specification's worst row of 4,032
(block, window) pairs against a shortest band window of 14,641 clocks. The
near scenes place ROIs of scale 24, whose windows the RTL scores as the
model does.

## Not run

The one-line fix of `a73632f` (a replay fetch cleared at a core reset,
design review W19) came after these runs. It changes the bridge only when
the core port goes down, which no full-size scene does. `full_size`, the
older two-pair case, was not run. The ASIC list ran on the two heaviest
scenes only.
