# Core units out of context at 70 disparity levels: all meet 66.7 MHz

The matcher, the ground plane, the pyramid and the window classifier were
placed and routed alone inside their wrappers from `flow/ooc`, which
register every input and output, on commit `176d229` with the
RTL at 70 levels. The matcher and the ground plane take `ND` from
`rtl/top/release.vh` (70), the pyramid has the scale-dependent ROI height
and the classifier the 18-bit step table and the per-slot ROI height. The
command for each unit was

    make ooc-unit UNIT=<unit> FLOW_DIR=build/flow SEEDS="1 2 3" OOC_JOBS=3

with `--out-of-context --threads 1` at 15.0 ns (66.7 MHz) on every clock,
the static placer, and the analytic placer for the ground plane as before.

| Unit | Logic cells | Flops | EBR | Multipliers | Seed 1 | Seed 2 | Seed 3 | 64 levels, seeds 1, 2, 3 |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | --- |
| `stereo_match` | 12,921 | 10,045 | 6 | 0 | 109.1 | 109.5 | 114.4 | 115.7, 114.5, 118.3 |
| `ground_plane` | 5,068 | 2,477 | 22 | 5 | 72.2 | 69.5 | 77.6 | 72.9, 75.3, 78.3 |
| `pyramid` | 15,468 | 8,647 | 46 | 16 | 76.0 | 75.3 | 76.3 | 75.1, 78.4, 76.0 |
| `window_clf` | 11,442 | 13,707 | 33 | 64 | 88.3 | 85.4 | 95.4 | 91.7, 92.4, 80.9 |

Figures are routed MHz of the unit's clock (`clk_half` for the matcher and
the ground plane). Logic cells are nextpnr's `TRELLIS_COMB`, and flops
include the port registers of the wrapper. The 64-level column comes from
`runs/pnr-04-ooc-units` and `runs/pnr-08-ooc-units`, which were run on
earlier RTL with the same wrappers and settings, so it shows the order of
the change rather than its exact cost. Every seed of every unit meets
66.7 MHz, so no unit needed a fix.

The matcher grows by 960 logic cells and 970 flops for its six extra
levels, and its worst path moves from the census column to the far end of
the cost array:

```
stereo_match: worst 109.1 MHz against 66.7 MHz on clk_half (build/flow/ooc_units/stereo_match/report1.json, meets)
stereo_match: 9.17 ns, 8.05 ns routing, 4 logic steps, from unit.costs.x_3 to unit.costs.g_level[69].window_4[2]
```

The ground plane keeps the least margin. Its V-disparity RAM spans ten
tiles at 70 levels (nine at 64), and the read-modify-write path runs from
the seventh tile row through the peak compare and the saturating increment
back to the first:

```
ground_plane: worst 69.5 MHz against 66.7 MHz on clk_half (build/flow/ooc_units/ground_plane/report2.json, meets)
ground_plane: 14.38 ns, 8.12 ns routing, 11 logic steps, from unit.u_v_disparity.g_row[6].g_col[0].g_ebr.u_tile.u_ebr to unit.u_v_disparity.g_row[0].g_col[0].g_ebr.u_tile.u_ebr
Info: Max frequency for clock 'clk_half': 62.57 MHz (FAIL at 66.67 MHz)
Info: Max frequency for clock 'clk_half': 69.55 MHz (PASS at 66.67 MHz)
```

The first of the two seed 2 lines is nextpnr's estimate after placement,
and the second is the routed figure. The pyramid and the classifier stay
where they were, and their worst paths are those of the earlier records:

```
pyramid: 13.28 ns, 4.08 ns routing, 25 logic steps, from unit.row_buffer.g_row[0].g_col[0].g_ebr.u_tile.u_ebr to unit.g_lane[3].lane_unit.stage_2_top
window_clf: 11.72 ns, 6.37 ns routing, 5 logic steps, from unit.g_engine[0].u_engine.u_bank.g_row[0].g_col[3].g_ebr.u_tile.u_ebr to unit.g_engine[0].u_engine.u_bank.g_row[0].g_col[3].g_ebr.u_tile.u_ebr
```

## Every unit in the first `make full` run

The `ooc-units` stage of `make full` on commit `fe72be5` (the same core RTL)
gave the figures above for the four units again, seed for seed, and these
for the units that do not depend on `ND`:

| Unit | Seed 1 | Seed 2 | Seed 3 | Clock |
| --- | ---: | ---: | ---: | --- |
| `rectify` | 78.1 | 79.2 | 79.8 | `clk` against 66.7 |
| `det_merge` | 108.4 | 107.7 | 106.5 | `clk` against 66.7 |
| `core_input` | 130.4 | 147.1 | 135.5 | `clk` against 66.7 |
| `sensor_rx` | 180.9 | 159.1 | 172.5 | `clk_cap` against 148.5 |

The stage failed on `sensor_rx`: out of context nextpnr stops in router1 on
the assertion `it->second.pip != PipId()` for the primary network that
returns the sensor PLL's feedback to `CLKFB`, and router2 reports that it
cannot route that arc. The whole design routes the same network. The
wrapper now takes `flow/ooc/lib_pll_sensor.v`, a copy of the PLL cell with
the feedback inside, and the `sensor_rx` row comes from `make ooc-unit
UNIT=sensor_rx` with it on commit `e029022` (the RTL of `a73632f`). Its
other clocks meet with `clk_sdram` at 196.5 MHz or more against 166.7 and
`clk_sen` at 147.0 MHz or more against 99.0.

## Not checked

The 64-level build was not placed again on this tree, so the before column
is from older RTL. Hold is not checked out of context. The whole design at
70 levels is placed and routed in `runs/pnr-20-release-1.1`.
