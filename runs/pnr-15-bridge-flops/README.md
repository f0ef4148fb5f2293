# Flops fixed next to the bridge: the placer stalled; seeds 2 and 4 of the final netlist with the floorplan of c91a4cc

## Flops fixed next to the bridge

`make pnr-seeds FLOW_DIR=build/flow14 PNR_JOBS=4` was run with the
floorplan of commit `b6f9271` on the netlist of `c91a4cc` (synthesis taken
over from `runs/pnr-14-sof-registers`, whose stamp it matched). That
floorplan fixed 64 flops, the two bridge-side entry slices and the second
start-of-frame pulse and link registers of `frame_pair`, each in a slice of
its own in 64 logic tiles between the bridge's block RAM row and the
multiplier row above it, with the second flop of each slice left to the
placer.

The analytic placement and the strict legaliser finished on all four seeds
in about seven minutes, as before. The annealing refinement then printed
its first iteration and nothing more for 28 minutes on any seed:

```
Info: Strict legalising 59921 cells...
Info: HPWL after legalise: 462390.000000 (delta: 50571.968750)

Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 5522, wirelen = 461464
```

On the floorplan without those flops the same step prints iterations 1 to
15 and ends within a few minutes. The run was stopped, and commit `9e696c4`
takes the flops back out of the floorplan. Why the refinement stalls was not
analysed; fixed flops that share a slice's clock enable and reset with
cells the placer wants to move there are one likely cause.

## Seeds 2 and 4 of the final netlist

Seeds 2 and 4 of `runs/pnr-14-sof-registers` were stopped before they
finished, so they were run again with the floorplan of `c91a4cc` (the same
as after `9e696c4`):

    make pnr-seeds FLOW_DIR=build/flow15 PNR_SEEDS="2 4" PNR_JOBS=2

| Clock | Required MHz | Seed 2 | Seed 4 |
| --- | ---: | ---: | ---: |
| `clk_core` | 50.0 | 66.5 | 66.9 |
| `clk_sdram` | 125.0 | 120.2 (fail) | 115.5 (fail) |
| `clk_cap_l` | 111.4 | 143.7 | 153.5 |
| `clk_cap_r` | 111.4 | 152.5 | 165.6 |
| `clk_sen_l` | 74.3 | 115.9 | 132.7 |
| `clk_sen_r` | 74.3 | 149.9 | 158.5 |
| `clk_usb` | 60.0 | 115.5 | 120.4 |
| Router1 time, s | | 1,788 | 2,351 |
| Wall clock, min | | 47 | 56 |

With seeds 3 and 5 of `runs/pnr-14-sof-registers` (118.9 and 123.6 MHz),
the final netlist routes on all four seeds, each within an hour, and misses
`clk_sdram` on all four: 120.2, 118.9, 115.5 and 123.6 MHz on seeds 2 to 5.
Every other clock meets its rate on every seed.

```
seed 4: 8.66 ns, 1.12 ns logic, 7.54 ns routing
  clk-to-q  0.40  0.40 Source u_detector.u_bridge.bridge.pairing.sof_left_TRELLIS_FF_Q.Q
  routing   4.64  5.03 Net    ...pair_taken_LUT4_Z_D_LUT4_C_Z_TRELLIS_FF_DI_Q[1] (68,71) -> (124,21)
  ...       the pair's drop reason into pair_taken, 1.76 ns more routing
seed 2: 8.32 ns, 1.48 ns logic, 6.84 ns routing, 6 logic levels
  from the bridge's pair_taken flop through the pairing's drop reason to the
  write arbitration (view0_ack), with routes of 1.1 to 1.9 ns between
  (118,47), (118,36), (107,31), (74,31) and (115,31)
```

Seed 4 repeats the cause of seed 3 (the second start-of-frame register left
far from the bridge, at (68,71) this time). Seed 2 has no long route: the
bridge's pairing and write logic is spread over 44 columns around its block
RAM row. `placement_seed2.png` shows seed 2 coloured by unit (legend top to
bottom: receivers, SDRAM controller, bridge, rectify, matcher, ground plane,
pyramid, classifier, merge, host).

## Not checked

Hold and crossings were run on seed 5 of `runs/pnr-14-sof-registers` only.
No bitstream was packed, since `make release` stops on the missed clock.
