# Full design with the pipelined SDRAM domain: SDRAM clock 84.3 MHz on seed 3

`make pnr-seeds` was run on the netlist of commit `3fd65d7` (`synth_ecp5
-nowidelut`, `--placer static`, router1, `--detailed-timing-report`, no
allow-fail option), four seeds side by side. This netlist has the registered
FIFO read side, the bridge's input queue and the registered arbiter of the
SDRAM controller, which took the SDRAM domain from 76.8-81.4 to 135.8-146.1
MHz out of context (`tests/unit/bridge/ooc.sh`).

```
Info: 	              DP16KD:     153/    208    73%
Info: 	          MULT18X18D:      97/    156    62%
Info: 	          TRELLIS_FF:   38101/  83640    45%
Info: 	        TRELLIS_COMB:   57256/  83640    68%
Info: Routing 241998 arcs.
Info: Router1 time 10673.76s
ERROR: Max frequency for clock '$glbnet$u_detector.clk_sdram': 84.34 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$u_detector.clk_core': 57.44 MHz (PASS at 50.00 MHz)
```

Only seed 3 finished routing, after 2 hours 58 minutes. Seeds 1 and 4 were
stopped after about 2 hours of routing with about 126,000 and 166,000 arcs
left, and seed 2 after 3 hours 5 minutes with about 5,800 arcs left. Two runs of
seeds 1 and 2 with `--router router2` did not converge: their overused wires
fell to about 10,000 in nine iterations and then rose again, and they were
stopped after 12 and 20 iterations.

| Clock | Required MHz | Seed 3 routed | `pnr-02` seeds 1 to 3 routed |
| --- | ---: | ---: | ---: |
| `clk_core` | 50.0 | 57.4 | 60.4, 65.4, 64.4 |
| `clk_sdram` | 125.0 | 84.3 (fail) | 73.0, 74.1, 68.6 (fail) |
| `clk_cap_l` | 111.4 | 118.7 | 123.8, 128.4, 109.1 (fail) |
| `clk_cap_r` | 111.4 | 173.0 | 162.5, 177.0, 168.6 |
| `clk_sen_l` | 74.3 | 115.7 | 141.1, 138.2, 133.3 |
| `clk_sen_r` | 74.3 | 130.2 | 130.5, 128.4, 123.9 |
| `clk_usb` | 60.0 | 124.9 | 122.2, 128.4, 120.4 |

The placer's estimates of the other seeds were 43.5 to 47.5 MHz for
`clk_core` and 81.1 to 87.2 MHz for `clk_sdram`. Seed 3's estimate was 47.1
and 92.1 MHz, so the estimate is no guide to the routed figure here.

## Cause

The SDRAM clock improved from 74.1 to 84.3 MHz, far less than out of context.
The critical path (11.86 ns, 18 steps, 8.38 ns of it routing) now starts at
the `FRAME_WIDTH` register and runs through the replay reader's carry-chain
compare of the next burst against the bursts in a line, the view choice
(`pick_view`) and the pixel count of the chosen burst
(`burst_pixels(cfg_width, ...)`, `speed_bridge.v` line 997) into the
staging pull address:

```
clk-to-q  0.40 u_detector.u_regs_sdram.cfg_frame_width_TRELLIS_FF_Q_3
routing   1.31 ... CCU2C ...
logic     0.18 u_detector.u_bridge.bridge.pick_view_LUT4_Z
logic     0.18 burst_pixels$func$rtl/bridge/speed_bridge.v:997 ...
setup     0.00 ridge.bridge.pull_address_LUT4_Z_4_C_CCU2C_B1_S1_LUT4_A_B_TRELLIS_FF_Q
```

The out-of-context wrapper drove `cfg_frame_width` from a port, so this path
from a register across the device did not show there. Routing takes
longer than in `runs/pnr-02-full-design` (three of four seeds in 60 to 95
minutes there), and the design sits at the edge of what router1 can route
at 68% of the logic cells.

## Fix for the next run

`FRAME_WIDTH` changes only while capture is stopped, so the bursts per line
and the pixel count of each burst can be computed once into registers, and
the view choice can be registered a clock ahead. This was not applied in
this run.

## Crossings

`flow/crossing_check.py` on seed 3 lists 20 clock pairs, and every crossing
ends in a synchronizer within its bound (worst 5.72 ns against 12.47 ns, USB
to the right sensor domain). The frame geometry settings, which failed the
check in `runs/pnr-02-full-design`, now pass through synchronizer cells.

```
crossing_check: every crossing ends in a synchronizer and meets its bound
```

## Not checked

Hold is not reported by this nextpnr version. No bitstream was packed,
because `make pnr` stops on the missed clock. `placement_seed3.png` shows
the routed seed 3 (logic blue, block RAM orange, multipliers red, I/O
green).
