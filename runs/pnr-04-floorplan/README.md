# Full design with fixed block RAM and multiplier sites

The block RAMs and multipliers of every unit were fixed in compact groups by
`constraints/floorplan.py`, which `make pnr` now runs by default, and the
full design was placed and routed on four seeds:

    make pnr-seeds FLOORPLAN=<floorplan>      # first floorplan, seeds 1 to 4
    make pnr SEED=<n> FLOORPLAN=<floorplan>   # committed floorplan, one run per seed

The netlist is the one of commit `2445494` (`synth_ecp5 -nowidelut`, the same
netlist as `runs/pnr-03-sdram-pipeline`), placed with `--placer static
--threads 1` and routed with router1, with no allow-fail option. The machine
was shared, and each nextpnr process got about half a core during most of
these runs, so wall times are up to twice the processor time.

## Cause

Seed 3 of `runs/pnr-03-sdram-pipeline` (the only routed seed) needed 700,046
router1 iterations, 193,732 of them with rip-up, and 10,674 s to route its
241,650 arcs. Its placement smears the large units across the device, with
the matcher and the classifier interleaved in the middle band. The table is
from `flow/congestion.py` on that routed netlist, where the spread is the mean
distance in tiles of a unit's logic from its own centre.

| Unit | Logic cells | Flops | EBR | Multipliers | X, 5% to 95% | Y, 5% to 95% | Spread |
| --- | ---: | ---: | ---: | ---: | --- | --- | ---: |
| receivers | 2,138 | 1,919 | 4 | 0 | 76-117 | 17-39 | 13.9 |
| bridge | 4,003 | 2,198 | 11 | 0 | 51-97 | 3-21 | 15.2 |
| rectify (both) and core input | 3,975 | 1,816 | 28 | 12 | 31-112 | 11-68 | 24.6 |
| matcher | 11,769 | 8,958 | 6 | 0 | 20-95 | 11-92 | 34.9 |
| ground plane | 4,089 | 1,753 | 20 | 5 | 72-123 | 17-91 | 29.1 |
| pyramid | 15,986 | 6,822 | 46 | 16 | 3-58 | 11-81 | 24.6 |
| classifier | 10,793 | 11,749 | 33 | 64 | 7-121 | 30-88 | 33.8 |
| merge and trace | 1,755 | 815 | 3 | 0 | 94-122 | 2-72 | 15.0 |
| host and registers | 2,351 | 1,720 | 2 | 0 | 93-123 | 12-92 | 27.4 |

The free placement also scatters each unit's own blocks. The 16 block RAMs of
classifier engine 0 sit on three rows between X17 and X120, and its 32
multipliers on three rows between X58 and X119, so every operand select of
the engine spans most of the device width.

router2 was run for its congestion maps (`--router2-heatmap`) on a placement
of the same netlist. Its first iteration left 73,528 wires overused, the
hottest 8 by 8 tile windows (about 2,400 overuses each) lay between X48 and
X75, Y40 and Y51, where the pyramid meets the classifier, and the six-tile
horizontal wires (H06) were the most overused type, some of them ten times
over. The nets with the most overuse are broadcasts:

| Net | Sinks | Span in tiles | Overuse, iterations 1 and 2 |
| --- | ---: | --- | --- |
| core reset (`core_target.in_reset`), flop LSR | 6,080 | 122 by 91 | 645, 323 |
| half-rate phase (`u_core.half_phase`), flop CE | 4,145 | 109 by 91 | 1,448, 213 |
| classifier `stage2_feat`, both engines | 577 each | up to 96 by 50 | 563 and 629, 248 and 313 |
| classifier `return_lane[1]`, both engines | 576 each | 34 by 24 | 598 and 534, 304 and 237 |
| classifier `op_buffer`, both engines | 658 each | up to 72 by 30 | 458 (engine 0), 214 and 208 |
| pyramid band `first_top_q`, `first_bottom_q` | 388 to 390 | up to 34 by 22 | 437 and 441, 176 to 229 |

The 143 nets with at least 100 sinks carry 18% of the 254,294 sink
connections outside the clock and constant nets, and the 33 with at least
300 sinks carry 11%.

## Fix

The floorplan fixes each unit's blocks on adjacent sites, and the static
placer then draws the unit's logic towards them. The two classifier engines
sit side by side, each on 16 multipliers in each of rows Y34 and Y58 with its
16 block RAMs in row Y46 between them. The pyramid takes the block RAM and
multipliers to their left, the rectifiers, bridge and SDRAM controller the top
band, and the matcher, ground plane, merge and host the lower right. The site
table is in `flow/README.md`. A first version fixed the sensor FIFOs next to
the bridge, and the committed one places them next to their banks.

Region constraints on the logic were tried first (`ctx.createRectangularRegion`
with `ctx.constrainCellToRegion`, receivers by their banks, the SDRAM domain
along the top, the classifier engines across the multiplier rows and the
matcher along the bottom). This nextpnr accepts them, but the static placer
applies regions only in its legaliser, which searches outward from the
unconstrained solution. On all four seeds the legalisation of the 58,000 logic
cells had not finished after 23 minutes, and the runs were stopped.

## Results

The first floorplan ran on four seeds side by side. Placement took 33 to 38 minutes of wall
time (about 17 for the analytic step and legalisation, 15 to 20 for annealing),
then router1 started.

| Seed | Router1 | `clk_core` 50.0 | `clk_cap_l` 111.4 | `clk_cap_r` 111.4 | `clk_sen_l` 74.3 | `clk_sen_r` 74.3 | `clk_usb` 60.0 | `clk_sdram` 125.0 |
| --- | --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| 1 | routed in 3,203 s | 54.4 | 86.5 (fail) | 177.1 | 127.1 | 134.0 | 118.7 | 85.3 (fail) |
| 2 | stopped, 168,486 arcs left from 43 to 73 minutes | | | | | | | |
| 3 | routed in 3,140 s | 58.6 | 96.1 (fail) | 152.5 | 119.3 | 137.3 | 102.1 | 85.5 (fail) |
| 4 | stopped, 70,045 arcs left from 36 to 66 minutes | | | | | | | |

| Routed seeds | `pnr-03`, seed 3 | First floorplan, seeds 1 and 3 | Committed floorplan, seed 2 |
| --- | ---: | ---: | ---: |
| wire length after legalisation | 552,507 | 448,445 and 444,692 | 446,887 |
| wire length after annealing | 490,009 | 412,160 and 411,214 | 413,988 |
| router1 iterations | 700,046 | 428,093 and 412,518 | 434,984 |
| iterations with rip-up | 193,732 | 75,927 and 74,908 | 81,591 |
| router1 time | 10,674 s | 3,203 s and 3,140 s | 2,036 s |
| routed wires per logic tile, mean and 99th percentile | 98, 163 | 95, 163 (seed 3) | 95, 161 |

The left capture clock now fails. The left sensor's FIFO block RAM had been
fixed next to the bridge at Y22, and the pixel and capture logic of the left
receiver followed it to the upper right, so a lane aligner path runs from
X15 Y74 to X121 Y11 (10.40 ns, 8.75 ns of it routing):

```
clk-to-q 0.40 u_detector.u_sensor_left.lanes[1].align.history_TRELLIS_FF_Q_1 [15, 74]
routing  6.87 u_detector.u_sensor_left.lanes[1].align.sync_seen_LUT4_Z_D_LUT4_Z_1_D_... [120, 12]
```

The committed floorplan moves both sensor FIFOs next to their banks at Y82, so only the registered
read side crosses to the bridge. The placer's estimate for `clk_cap_l` on
seed 1 rose from 62.6 to 66.7 MHz (first floorplan) to 110.6 MHz, and
`clk_sdram` fell from 85.7 to 99.1 MHz to 75.4 MHz, which matters only once
the SDRAM domain's own path is fixed.

| Committed floorplan, seed | Start of router1 | Router1 | `clk_core` 50.0 | `clk_cap_l` 111.4 | `clk_cap_r` 111.4 | `clk_sen_l` 74.3 | `clk_sen_r` 74.3 | `clk_usb` 60.0 | `clk_sdram` 125.0 |
| --- | --- | --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| 1 | after 29 min | stopped, 142,424 arcs left from 12 to 42 minutes | | | | | | | |
| 2 | after 15 min | routed in 2,036 s, 50 min in all | 60.4 | 161.0 | 155.1 | 113.1 | 139.7 | 106.7 | 83.1 (fail) |
| 3 | after 20 min | routed in 2,169 s, 56 min in all | 56.2 | 151.5 | 151.1 | 103.7 | 139.3 | 116.3 | 81.9 (fail) |
| 4 | after 16 min | started routing at the time of writing | | | | | | | |

Seeds 2 and 3 meet every clock except `clk_sdram`, and the left capture clock
is back to 161.0 and 151.5 MHz. Seeds 2 to 4 ran while the machine was less loaded than
for seed 1, which is why their placement was faster.

## Proposed RTL changes

Each of these is a single register driving hundreds or thousands of loads
across the device. Replicating the register in each place that uses it, with
`(* keep *)` so that synthesis does not merge the copies, takes the net off
the list above and lets the placer keep each copy inside its unit.

| Net | Proposal |
| --- | --- |
| core reset, 6,080 LSR sinks over 9 units, and SDRAM-domain reset, 2,052 sinks over 4 units | one `lib_reset_sync` per unit, fed by `rst_core_n` (or `rst_sdram_n`), so assertion stays asynchronous and every unit leaves reset on the same edge |
| `half_phase`, 4,022 CE and 123 LUT sinks over 6 units | one `lib_clock_div2` per half-rate unit, each reset by that unit's own reset, so the copies toggle in step |
| `op_buffer`, `stage2_feat` and `return_lane[1]` in each classifier engine, 576 to 658 sinks | one copy per group of eight MAC lanes (four per engine) and per 48-bit quad of `lane_data` (eight per engine) |
| matcher `step_census` enables, 1,623 and 1,600 sinks over 70 by 90 tiles | one copy per disparity group, for example per eight levels |

## What failed or was not checked

The goal of three seeds of four routed in about an hour each is not shown.
Two of four seeds routed with the first floorplan, and two of the three
finished seeds with the committed one, whose seed 4 was still routing when
this record was written. Three seeds stalled, with router1 spending about 150 s and
500 rip-ups per 1,000 iterations for 30 minutes. Their placements were not
saved, so where they stalled is not known, and the stop rule of
`flow/pnr_watch.py` may have ended runs that would have finished later.

`clk_sdram` misses on every seed (81.9 to 85.5 MHz), which is outside this
work. router2 was not run on the floorplanned placements. The full-design
logs contain no hold report. `synth_ecp5 -abc9` was not compared, because this
yosys maps through abc9 already (`flow/README.md`). The proposed RTL changes
were not made or tried.

`placement.png` shows routed seed 2 of the committed floorplan coloured by
unit, with the legend strip on the right (receivers, SDRAM controller, bridge,
rectify, matcher, ground plane, pyramid, classifier, merge, host).
