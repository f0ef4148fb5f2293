# Sensor FIFOs left to the placer: clk_sdram 96.7 to 111.1 MHz, every other clock met on four of four seeds

`make pnr-seeds FLOW_DIR=build/flow5 FLOORPLAN=constraints/floorplan_free_fifo.py PNR_JOBS=4`
was run on the netlist of commit `3b8ddf9`, which adds the receiver's restart
entry after a capture-domain reset to the netlist of
`runs/pnr-05-floorplan-full`. `constraints/floorplan_free_fifo.py` keeps
every anchor of `constraints/floorplan.py` except the two sensor FIFOs,
whose block RAMs the placer now chooses. The options are those of
`runs/pnr-05-floorplan-full`, with no allow-fail option. The machine also
ran the testbench and a CI run, so each process got well under a core.

| Clock | Required MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | ---: | ---: | ---: | ---: | ---: |
| `clk_core` | 50.0 | 57.9 | 56.1 | 55.6 | 56.9 |
| `clk_sdram` | 125.0 | 111.1 (fail) | 105.7 (fail) | 96.7 (fail) | 107.3 (fail) |
| `clk_cap_l` | 111.4 | 142.5 | 132.0 | 154.1 | 146.4 |
| `clk_cap_r` | 111.4 | 167.9 | 175.0 | 176.0 | 166.6 |
| `clk_sen_l` | 74.3 | 109.7 | 114.6 | 105.9 | 111.6 |
| `clk_sen_r` | 74.3 | 118.6 | 115.0 | 119.6 | 142.0 |
| `clk_usb` | 60.0 | 100.7 | 114.7 | 111.4 | 105.3 |
| Router1 time, s | | 2,151 | 2,102 | 2,011 | 2,199 |

Every seed routed, 44 to 48 minutes after synthesis. The SDRAM clock rose
from 64.5-74.6 MHz (`runs/pnr-05-floorplan-full`) to 96.7-111.1 MHz and
still misses 125 MHz.

## Cause

The remaining paths still start at a sensor FIFO's read side, now through
two kinds of logic:

| Seed | Path | Delay, routing | Steps |
| --- | --- | --- | --- |
| 1 | left sensor FIFO link state to `u_regs_sdram.cfg_skew_limit` | 9.00 ns, 6.98 ns | 21 |
| 2 | right sensor FIFO link state to the `u_regs_sdram` read data | 9.46 ns, 7.45 ns | 21 |
| 3 | left sensor FIFO link state, the bridge's pop, back to the FIFO's block RAM enable | 10.34 ns, 7.9 ns | 13 |
| 4 | left sensor FIFO link state to the `u_regs_sdram` read data | 9.32 ns, 7.30 ns | 21 |

On seeds 1, 2 and 4 the settings lock of the SDRAM-domain register file
reads the FIFO heads (valid and pop, for frames in flight) and decides in
the same clock whether a register write is refused, so the FIFO's link
state reaches the register file's write enables through the lock. On seed 3
the bridge's pop reaches the FIFO's block RAM enable in the same clock, as
in every seed of `runs/pnr-05-floorplan-full`.

## Fix for the next run

Both paths begin at the FIFO's read interface and need no decision in the
same clock. A register slice between each sensor FIFO and the bridge makes
the pop that crosses the device come from a flop, and the lock can take the
head's valid, pop and entry from the bridge side of that slice, so its
decision reads registers only. Neither change was made in this round.

## Not checked

`make hold FLOW_DIR=build/flow5 SEED=1` fails on seed 1. Every path on a
primary clock meets its hold need (worst 0.317 ns with no assumed skew), but
two flops of the left sensor's activity counter, which runs on the sensor's
pin clock routed through the fabric, miss by 0.074 ns and two more are
within 0.1 ns, because the
routed clock reaches them with more skew than the counter's short data
paths. On seed 3 of `runs/pnr-05-floorplan-full` the same counter met with
0.317 ns. Keeping the counter's flops together or driving its clock through
a clock buffer would take the skew out; neither was done.

```
clk_core                     74436          0.317            0
clk_sdram                     7504          0.317            0
sen_l_clk_p$tr_io/O              8         -0.074            4
hold_check: FAIL, a same-clock path is shorter than its hold need
```

`flow/crossing_check.py` on seed 1 passes once it knows that a net driven by
the register bus's held address is held by the four-phase handshake:
synthesis had named that net after one of its loads, and its endpoint in the
SDRAM-domain register file after a bridge net.

```
crossing_check: every crossing ends in a synchronizer and meets its bound
```

No bitstream was packed, because `clk_sdram` misses.
`placement_seed1.png` shows seed 1 with logic coloured by unit (legend top to
bottom: receivers, SDRAM controller, bridge, rectify, matcher, ground plane,
pyramid, classifier, merge, host).
