# Two slices per sensor FIFO, FIFOs at their banks: no FIFO path left, clk_sdram 107.7 to 114.1 MHz

`make pnr-seeds FLOW_DIR=build/flow8 PNR_JOBS=4` was run on the netlist of
commit `1e0cd54`, with the anchors of `constraints/floorplan.py`, which put
the sensor FIFOs at their banks. That commit puts a second register slice in
series on each sensor FIFO path and registers the status inputs of
`regs_sdram` beside its read multiplexer. The options are those of
`runs/pnr-07-entry-slice`, with no allow-fail option.

| Clock | Required MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | ---: | ---: | ---: | ---: | ---: |
| `clk_core` | 50.0 | not routed | 65.4 | 66.2 | 66.9 |
| `clk_sdram` | 125.0 | not routed | 113.1 (fail) | 107.7 (fail) | 114.1 (fail) |
| `clk_cap_l` | 111.4 | not routed | 147.5 | 154.3 | 149.8 |
| `clk_cap_r` | 111.4 | not routed | 182.1 | 180.3 | 180.3 |
| `clk_sen_l` | 74.3 | not routed | 97.4 | 101.1 | 92.1 |
| `clk_sen_r` | 74.3 | not routed | 155.2 | 142.3 | 146.8 |
| `clk_usb` | 60.0 | not routed | 109.2 | 107.5 | 106.7 |
| Router1 time, s | | stopped | 1,699 | 1,695 | 2,600 |

Seed 1 was stopped again after about 45 minutes of routing with 30,000 arcs
overused and falling slowly, as in `runs/pnr-07-entry-slice`. The other
seeds routed in 28 to 43 minutes of router1, faster than with the FIFOs left
to the placer, and the capture clocks kept 34 to 43 MHz of margin, where
`clk_cap_l` missed on seed 2 of `runs/pnr-07-entry-slice`.

## Cause

No limiting path starts at a sensor FIFO any more.

| Seed | Limiting `clk_sdram` path | Delay, routing | Steps |
| --- | --- | --- | --- |
| 2 | the bridge's `request_view` through the controller's request choice (`pick`) | 8.85 ns, 6.47 ns | 12 |
| 3 | a flop of the register bus target through the address decode of `regs_sdram` (range compares in carry chains) and its read multiplexer into `rd_data` | 9.28 ns, 7.45 ns | 8 |
| 4 | the bridge's pair logic into the buffer table (`buffer_next`) | 8.76 ns, 6.39 ns | 12 |

## Fix for the next run

Commit `5ad6e82` restructures the SDRAM domain so that the controller's
request choice, the bridge's drop and leave decisions and the buffer table
take their tests from flops, which brings the domain alone to 168.1 to
172.3 MHz out of context. Commit `75bbe42` serves each access of
`regs_sdram` a clock after its strobe from a registered address decode.

## Hold and crossings

`make hold FLOW_DIR=build/flow8 SEED=2` passes, with every same-clock path at
least 0.317 ns above its hold need and the activity dividers at 0.469 ns.
`flow/crossing_check.py` on seed 2 passes.

```
clk_sdram                     8416          0.317            0
u_detector.u_sensor_left.activity_buffer.u_dcca/CLKO         8          0.469            0
hold_check: every same-clock path meets its hold need
crossing_check: every crossing ends in a synchronizer and meets its bound
```

`placement_seed2.png` shows the routed seed 2 coloured by unit. No bitstream
was packed, because every routed seed misses `clk_sdram`.
