# Release 1.2 at the top level: every case with both library lists

Every case of `tests/cases/tb` was run on the release 1.2 RTL (commit
`64e5ff3`) with the ASIC and the ECP5 library lists:

- the 70 short-frame cases, both lists, in the coverage stage of `make full`
  (`runs/full-02-release-1.2`), built with line coverage;
- the 15 full-size cases (`full_01_open_road` to `full_14_beyond_search`
  and `full_size`) with the ECP5 list and `full_04_sky` and
  `full_10_crowd_row` with the ASIC list in its `tb-full` stage;
- the other 13 full-size cases with the ASIC list from a second clean clone
  of the same commit with a build folder of its own, at lower priority:

      python3 tests/run_tb.py --lib asic --jobs 4 full_01_open_road full_02_group full_03_parked_cars \
          full_05_hoardings full_06_dusk full_07_bright full_08_walkers full_09_empty full_11_near_row \
          full_12_near_occluded full_13_near_edges full_14_beyond_search full_size

| Cases | ASIC passed | ECP5 passed | Failed |
| --- | ---: | ---: | ---: |
| short frames | 70 of 70 | 70 of 70 | 0 |
| full size | 15 of 15 | 15 of 15 | 0 |

Every record, disparity map and window list equals the bit-exact model's,
and the ASIC runs of the full-size scenes gave the same records as the ECP5
runs (compared with `cmp`). The short cases include the three cases of the
faults of design review R1 to R3, which failed on the release 1.1 RTL with
both lists:

| Case | Checks on release 1.1 that failed | Release 1.2, ASIC / ECP5 (no coverage) |
| --- | --- | --- |
| `empty_pair_plane` | record 7 with 2 ROIs where the default plane gives 0 | pass in 141 / 145 s, 12 records |
| `link_false_fff` | record 0 not aborted, `SENSOR_LEFT_FRAMES` 6 where 4 are due, 2 geometry errors, `DROP_ABORT` 0 | pass in 54 / 56 s, 3 records |
| `drop_abort_line0` | time-out with 1 of 4 records, a second drop as `DROP_CORE_BUSY`, `SETTINGS_LOCKED` 3 | pass in 69 / 69 s, 4 records |

The times in the last column come from runs without coverage on the same
RTL in the integration worktree. The timeline spacing assertion of the
probes (design review R1) did not fire in any run.

## Full-size runs

```
PASS full_06_dusk [ecp5] (2056 s, 9 records)
PASS full_04_sky [ecp5] (2065 s, 15 records)
PASS full_08_walkers [ecp5] (2056 s, 13 records)
PASS full_09_empty [ecp5] (2046 s, 11 records)
PASS full_10_crowd_row [ecp5] (2063 s, 157 records)
PASS full_07_bright [ecp5] (2078 s, 17 records)
PASS full_02_group [ecp5] (2098 s, 17 records)
PASS full_size [ecp5] (1407 s, 8 records)
PASS full_01_open_road [ecp5] (2088 s, 15 records)
PASS full_05_hoardings [ecp5] (2107 s, 11 records)
PASS full_13_near_edges [ecp5] (2102 s, 10 records)
PASS full_11_near_row [ecp5] (2112 s, 13 records)
PASS full_03_parked_cars [ecp5] (2114 s, 13 records)
PASS full_12_near_occluded [ecp5] (2104 s, 7 records)
PASS full_14_beyond_search [ecp5] (2080 s, 7 records)
PASS full_10_crowd_row [asic] (2097 s, 157 records)
PASS full_04_sky [asic] (2117 s, 15 records)
PASS full_02_group [asic] (3408 s, 17 records)
PASS full_05_hoardings [asic] (3424 s, 11 records)
PASS full_01_open_road [asic] (3434 s, 15 records)
PASS full_03_parked_cars [asic] (3430 s, 13 records)
PASS full_11_near_row [asic] (2474 s, 13 records)
PASS full_12_near_occluded [asic] (2513 s, 7 records)
PASS full_09_empty [asic] (2531 s, 11 records)
PASS full_13_near_edges [asic] (2489 s, 10 records)
PASS full_size [asic] (1382 s, 8 records)
PASS full_14_beyond_search [asic] (2114 s, 7 records)
PASS full_06_dusk [asic] (2108 s, 9 records)
PASS full_07_bright [asic] (2127 s, 17 records)
PASS full_08_walkers [asic] (1983 s, 13 records)
```

`DROP_OVERFLOW`, `CLF_OVERRUNS` and `CLF_UNFINISHED` read exactly 0 in every
run. The classifier figures of `tools/rate_report.py table --lib ecp5` are
identical, scene by scene, to those of release 1.1 in
`runs/tb-11-full-size-70` (busiest issue share 2.12% and least slack 9,821
clocks in `full_10_crowd_row`). The simulations shared the machine with
place and route, the netlist smoke test, the coverage stage and a CI run,
and those of the second clone ran at lower priority.

## Not run

The netlist was simulated with its six smoke cases only
(`runs/gl-06-netlist`).
