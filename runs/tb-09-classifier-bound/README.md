# Classifier near its bound: a full-size crowd row at the product's timing

The nine full-size scenes of `runs/tb-08-full-size-rate` give the
classifier at most 26 ROIs and 0.50% of its pair timeline, which leaves
the stalling, proposal-driven fetch from the cell-histogram band almost
idle. The scene `full_10_crowd_row` was added to load it. It holds 112
figures side by side at 75 m (half-scale disparity 4, pyramid scale 0),
one centred on every second column bin from bin 16 to bin 238, each in
front of a textured post 0.30 m wide and 3.0 m tall at 75.6 m. The wall at
150 m shows between the posts. Every part of the scene stands at 75 m or
beyond, so no object is nearer than the 64-level reach (4.8 m) and the
scene serves a 70-level design as well. Only the road in the lowest rows is
nearer, as in every full-size scene.

The scene file is written by `tools/scenes/crowd_row.py`, and the case
`tests/cases/tb/full_10_crowd_row.case` runs it like the other full-size
cases (three pairs, product line and frame timing, `DROP_OVERFLOW`,
`CLF_OVERRUNS` and `CLF_UNFINISHED` read and checked for 0). The run used
commit `8b73b1d` (the RTL of `9e25c55`), with the ECP5 list in one worktree and the
ASIC list in a second worktree with a build folder of its own.

```
python3 tools/scenes/crowd_row.py
python3 tools/scenegen.py tests/cases/scenes/full_10_crowd_row.json build/tb/scenes/full_10_crowd_row --frames 1
python3 tools/scene_check.py build/tb/scenes/full_10_crowd_row
make cmodel
python3 tools/rate_report.py proposals full_10_crowd_row
python3 tests/run_tb.py --lib ecp5 --full --jobs 2 full_10_crowd_row
python3 tests/run_tb.py --lib asic --full --jobs 1 full_10_crowd_row      # second worktree
python3 tools/rate_report.py table --lib ecp5 full_10_crowd_row
python3 tools/rate_report.py table --lib asic --runs <second build folder>/tb full_10_crowd_row
```

```
scene_check: matcher: 88.6% of half-scale pixels pass the left-right check
scene_check: road: 0 rows checked, 0 with median disparity off by more than 1
scene_check: build/tb/scenes/full_10_crowd_row: PASS
  check DROP_OVERFLOW = 0 (== 0)
  check CLF_OVERRUNS = 0 (== 0)
  check CLF_UNFINISHED = 0 (== 0)
PASS full_10_crowd_row [ecp5] (3348 s, 153 records)
PASS full_10_crowd_row [asic] (3291 s, 153 records)
rate: pair 1 engine 0 issue 70272 occupied 107927
rate: pair 1 engine 1 issue 40626 occupied 62486
rate: pair 1 rows 1717 fetched 1717 left 0 wait 4734 time 4822 slack 9821 window 14641
```

Both runs pass. The 153 records equal the bit-exact model's, the probed
disparity maps and window lists of all three pairs equal the model's dumps,
and `DROP_OVERFLOW`, `CLF_OVERRUNS` and `CLF_UNFINISHED` read 0. The two
lists gave the same records and the same 39 `rate:` lines, compared with
`cmp` and `diff`, and pairs 1 and 2 gave the same figures. The two
simulations ran side by side on a machine shared with other simulations.

## Proposals and placement

The bit-exact model gives the same figures for both scored pairs. Pair 1
takes the proposals of pair 0, made under the default plane, and pair 2
those of pair 1, made under the fitted plane (`PLANE_A` 32382, `PLANE_B`
-4322996).

| Figure | Pair 1 | Pair 2 |
| --- | --- | --- |
| Proposals | 112 | 112 |
| Proposal disparity, scale | 4, 0 | 4, 0 |
| ROIs placed on lanes 0 / 1 / 2 / 3 | 32 / 32 / 32 / 5 | 32 / 32 / 32 / 5 |
| ROIs of engine 0 + 1 | 64 + 37 | 64 + 37 |
| Drops by reason | 11 no lane (reason 3), none of reasons 1, 2, 4 and 5 | the same |
| Windows scored (detections) | 909 (139) | 909 (139) |
| Busiest block row, (block, window) pairs of engine 0 + 1 | 4,032 + 2,331 | 4,032 + 2,331 |
| Issue clocks of engine 0 + 1 | 70,272 + 40,626 | 70,272 + 40,626 |

Every ROI has `Y0` 501, so all 101 share their block rows. Engine 0 holds
its full 64 slots on one block row, and its busiest row therefore carries
exactly the specification's worst row (section Classifier under Sizes and
margins), 64 ROIs of 63 (block, window) pairs. The scene reaches it with
101 ROIs instead of 128, because the worst row loads each engine alone.
The busiest row is taken from the model's ROI list, with a block row
counted at the source row that completes the cell row below it
(`rate_report.py proposals`). ROIs whose rows complete on different
source rows are not added together, so for scenes with scattered ROIs the
figure is a lower bound of the load within one band window. For this
scene it is exact.

| Scene | Proposals | ROIs of engine 0 + 1 | Busiest block row of engine 0 + 1, pairs |
| --- | --- | --- | --- |
| busiest of the nine earlier scenes (`full_04_sky`, pair 1) | 32 | 11 + 15 | 189 + 567 |
| `full_10_crowd_row` | 112 | 64 + 37 | 4,032 + 2,331 |
| specification's worst row | 128 | 64 + 64 | 4,032 + 4,032 |

Across the nine earlier scenes the busiest block row of either engine
carries at most 567 pairs (`python3 tools/rate_report.py rank
full_01_open_road ... full_09_empty`, whose ROI counts equal those of
`runs/tb-08-full-size-rate`).

The scene was built in three steps. The post behind each figure is what
makes every second bin a peak.

| Scene | Proposals, pairs 1 and 2 | ROIs placed | No lane | `scene_check.py` |
| --- | --- | --- | --- | --- |
| figures 0.4 m wide, no posts | 94, 85 | 92, 84 | 2, 1 | not run |
| figures 0.4 m wide, posts | 112, 112 | 101, 101 | 11, 11 | FAIL, figure 41 has no valid torso disparity |
| figures 0.5 m wide, posts (committed) | 112, 112 | 101, 101 | 11, 11 | PASS |

## What limits the count

The ceiling is set by the proposal rule and the matcher, not by the cap of
128, which no 1,920-pixel frame can reach:

1. Two neighbouring column bins are never both proposed, so 240 bins give
   at most 120 proposals.
2. A disparity is valid only at half-scale column 63 and beyond
   (`x >= ND - 1`), so bins 0 to 14 are always empty and bin 15 holds one
   valid column. That leaves bins 16 to 239 and at most 112 proposals.
   Bin 15 could add a 113th only if its single column reached
   `PROP_MIN_COUNT` (24) beside an empty bin 16, which was not tried. With
   70 levels the valid columns start at 69, bin 16 is empty too, and the
   same scene is expected to give 111 proposals (not run).
3. The ground plane counts a pixel only when its disparity is at least
   `road + U_MARGIN`. For disparity 4 the road limit lies at full row
   559, so the lowest 0.5 m of every object at 75 m (foot at row 572) is
   not counted. A 1.8 m figure alone leaves about 17 counted half-scale
   rows, and its bins reached 7 to 66 counts against 3 to 49 in the gaps,
   so noise moved or removed peaks (94 and 85 proposals). The 3.0 m posts
   give 33 counted rows, and the figure bins reach 77 to 130 counts
   against 34 to 98 in the gaps (pair 1), with every figure bin above
   both neighbours.
4. Lane packing places 101 of the 112. A scale-0 footprint is 43 pixels
   wide, so at the 16-pixel pitch of the proposals each ROI meets the two
   on either side and first fit cycles lanes 0, 1 and 2. Those lanes are
   full at 32 ROIs after bin 206, and of the last 16 proposals lane 3 can
   take only every third, so 11 are dropped with reason 3. The limit of
   four ROIs on one pixel is not reached, since at most three footprints
   meet.

## Figures

| Scene | Library | Result | Busiest pair | ROIs (engine 0 + 1) | Issue clocks | Timeline clocks | Issue share | Occupied clocks | Row wait | Row fetch time | Shortest window | Least slack | Rows left | Update wait | Update queue | Lane overruns |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_04_sky (`runs/tb-08-full-size-rate`) | ecp5 | PASS | 1 | 11 + 15 | 16,470 | 3,307,501 | 0.50% | 28,150 | 100 | 188 | 17,573 | 17,484 | 0 | 2 | 1 of 2 | 0 |
| full_10_crowd_row | ecp5 | PASS | 1 | 64 + 37 | 70,272 | 3,307,501 | 2.12% | 107,927 | 4,734 | 4,822 | 14,641 | 9,821 | 0 | 2 | 1 of 2 | 0 |
| full_10_crowd_row | asic | PASS | 1 | 64 + 37 | 70,272 | 3,307,501 | 2.12% | 107,927 | 4,734 | 4,822 | 14,641 | 9,821 | 0 | 2 | 1 of 2 | 0 |

| Scene | Library | Capture of 4 | Sensor FIFO of 2,048 | Input queue of 2 | Replay FIFO of 2,048 | Refused pushes | SDRAM use, busiest pair | SDRAM use, run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_10_crowd_row | ecp5 | 3 / 3 | 1,048 / 958 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.72% |
| full_10_crowd_row | asic | 3 / 3 | 1,048 / 958 | 2 / 2 | 2,048 / 2,048 | 0 | 49.90% | 49.72% |

The busiest block row stands beside the specification's worst row below.
Engine 0 issues 64 ROIs of 945 pairs, which is exactly the 60,480 pair
clocks that the specification gives each engine for 128 ROIs, plus one
fetch clock per block (64 ROIs of 153 blocks, 9,792 clocks).

| Figure | Specification's worst row | `full_10_crowd_row`, engine 0 |
| --- | --- | --- |
| ROIs on one block row | 64 | 64 |
| (block, window) pairs of one block row | 4,032 | 4,032 (model) |
| fetch clocks added to one block row | at most 576 | 576 (model) |
| clocks from a row's last cell row to its last fetch | 4,608 without the pipeline | 4,822 (row fetch time) |
| longest wait from a row's last cell row to its first fetch | | 4,734 (row wait) |
| clocks a block row stays in the band | 11,760 (four line periods) | 14,641 (shortest window) |
| clocks left after the last fetch | 7,152 | 9,821 (least slack) |
| issue clocks of one pair | 60,480 pairs | 70,272 with fetches, 2.12% of 3,307,501 |

Every block row of the pair was fetched before it left the band (1,717
rows of 1,717, none left), and engine 0 was occupied for 107,927 clocks
(3.26% of the pair). The worst row of engine 0 therefore needs 33% of its
band window and leaves 9,821 clocks, so the fetch keeps up with the
specification's worst row with two thirds of the window to spare.

## Not run or not checked

- The 70-level design does not exist yet, so the scene was not run with it.
- `tools/scene_check.py` passes, but its road check covers no row of this
  scene, because figure columns are taken out of every row and the figures
  span the whole width. The model's disparity of pair 1 was checked
  instead on the 229 road rows below the crowd (full rows 579 and below up
  to disparity 62), and none has a median off by more than 1.
- `make figures` was not run. It takes every `full_*.json` scene, so its
  next run will include this scene's 112 figures and 1,818 windows and
  change the totals of `runs/agreement` and `runs/detection`. The
  bit-exact model with `--float` on the case's settings gives an agreement
  of 98.68% (1,794 of 1,818 windows, `tools/agreement.py`) on this scene
  alone, with the same records as the model run of the testbench.
- The other full-size scenes were not run again. Their figures are those
  of `runs/tb-08-full-size-rate`.
- The busiest row's pair count comes from the model's ROI list, since the
  probes count issue clocks per pair and time per row, not pairs per row.
  The measured row fetch time (4,822 clocks) agrees with it.
- No scene can reach the cap of 128 proposals, so drop reason 4 is still
  never produced (known issue 13).
- The case table of `doc/spec_parts/testbench.rst` and the figure count
  above the scene table of the specification still describe nine
  full-size scenes.
