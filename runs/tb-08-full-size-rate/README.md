# Full-size rate on the release RTL: every scene at the product's timing, records equal the model

The nine full-size scenes were run through the top-level testbench at the
line and frame timing of the product, three pairs each, with the ECP5
library list, on commit `d0d915e` (RTL of `2e73f42`, the release RTL), each
list in a clone with a build folder of its own. The two scenes with the most
classifier work (`full_04_sky`, `full_03_parked_cars`) were also run with the
ASIC list.

```
python3 tests/run_tb.py --lib ecp5 --full --jobs 9 full_01_open_road full_02_group full_03_parked_cars \
    full_04_sky full_05_hoardings full_06_dusk full_07_bright full_08_walkers full_09_empty
python3 tests/run_tb.py --lib asic --full --jobs 2 full_03_parked_cars full_04_sky
python3 tools/rate_report.py table --lib ecp5 full_01_open_road ... full_09_empty
```

```
PASS full_04_sky [ecp5] (3537 s, 13 records)
PASS full_01_open_road [ecp5] (3558 s, 15 records)
PASS full_06_dusk [ecp5] (3584 s, 9 records)
PASS full_07_bright [ecp5] (3598 s, 17 records)
PASS full_05_hoardings [ecp5] (3609 s, 11 records)
PASS full_09_empty [ecp5] (3609 s, 11 records)
PASS full_02_group [ecp5] (3612 s, 17 records)
PASS full_08_walkers [ecp5] (3613 s, 13 records)
PASS full_03_parked_cars [ecp5] (3641 s, 13 records)
9 passed, 0 failed
PASS full_04_sky [asic] (3759 s, 13 records)
PASS full_03_parked_cars [asic] (3773 s, 13 records)
2 passed, 0 failed
```

Every record equals the bit-exact model's, the probed disparity maps and
window lists of all three pairs equal the model's dumps (three of each in
the model's folder and in the run's for every scene, so no pair was
skipped), and `DROP_OVERFLOW`, `CLF_OVERRUNS` and `CLF_UNFINISHED` read
exactly 0 in every run. The eleven simulations ran side by side on a
machine shared with the coverage run, a place-and-route run and the netlist
run. The ASIC runs gave the same records and the same 39 `rate:` lines as
the ECP5 runs of the same scenes, compared with `cmp` and `diff`.

## Figures

Every figure equals those of `runs/tb-06-full-size-rate`: the core RTL did
not change, and the bridge changes of `2e73f42` are proven equal to their
previous forms.

| Scene | Library | Result | Busiest pair | ROIs (engine 0 + 1) | Issue clocks | Timeline clocks | Issue share | Occupied clocks | Row wait | Row fetch time | Shortest window | Least slack | Rows left | Update wait | Update queue | Lane overruns |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_01_open_road | ecp5 | PASS | 1 | 8 + 4 | 8,784 | 3,307,501 | 0.27% | 14,741 | 76 | 164 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |
| full_02_group | ecp5 | PASS | 1 | 7 + 3 | 7,686 | 3,307,501 | 0.23% | 12,845 | 76 | 164 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |
| full_03_parked_cars | ecp5 | PASS | 1 | 12 + 8 | 13,176 | 3,307,501 | 0.40% | 21,664 | 111 | 199 | 17,573 | 17,446 | 0 | 2 | 1 of 2 | 0 |
| full_04_sky | ecp5 | PASS | 1 | 11 + 15 | 16,470 | 3,307,501 | 0.50% | 28,150 | 100 | 188 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |
| full_05_hoardings | ecp5 | PASS | 1 | 5 + 2 | 5,490 | 3,307,501 | 0.17% | 9,275 | 76 | 164 | 17,573 | 17,484 | 0 | 0 | 1 of 2 | 0 |
| full_06_dusk | ecp5 | PASS | 1 | 7 + 3 | 7,686 | 3,307,501 | 0.23% | 12,856 | 84 | 172 | 17,573 | 17,484 | 0 | 1 | 1 of 2 | 0 |
| full_07_bright | ecp5 | PASS | 1 | 8 + 4 | 8,784 | 3,307,501 | 0.27% | 14,539 | 84 | 172 | 14,643 | 14,554 | 0 | 2 | 1 of 2 | 0 |
| full_08_walkers | ecp5 | PASS | 1 | 8 + 0 | 8,784 | 3,307,501 | 0.27% | 14,956 | 84 | 172 | 14,643 | 14,554 | 0 | 0 | 1 of 2 | 0 |
| full_09_empty | ecp5 | PASS | 1 | 8 + 7 | 8,784 | 3,307,501 | 0.27% | 15,159 | 84 | 172 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |

| Scene | Library | Capture of 4 | Sensor FIFO of 2,048 | Input queue of 2 | Replay FIFO of 2,048 | Refused pushes | SDRAM use, busiest pair | SDRAM use, run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_01_open_road | ecp5 | 3 / 3 | 1,048 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.77% |
| full_02_group | ecp5 | 3 / 3 | 1,048 / 1,044 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.77% |
| full_03_parked_cars | ecp5 | 3 / 3 | 1,048 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.77% |
| full_04_sky | ecp5 | 3 / 3 | 1,048 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.77% |
| full_05_hoardings | ecp5 | 3 / 3 | 1,048 / 1,046 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.77% |
| full_06_dusk | ecp5 | 3 / 3 | 1,048 / 1,047 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.77% |
| full_07_bright | ecp5 | 3 / 3 | 1,048 / 1,044 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.77% |
| full_08_walkers | ecp5 | 3 / 3 | 1,048 / 1,045 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.77% |
| full_09_empty | ecp5 | 3 / 3 | 1,048 / 1,046 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.77% |
