# The remaining units out of context behind registered ports: all meet 66.7 MHz

`make ooc-units OOC_UNITS="rectify det_merge core_input ground_plane" OOC_JOBS=3`
placed and routed each unit alone inside its wrapper from `flow/ooc`, which
registers every input and output, on seeds 1 to 3 side by side, with the
core clock a third above its device rate (66.7 MHz). The RTL of these units
is the same in commits `efb1e97` and `1e0cd54`, on which the runs were made.
This completes the table of `runs/pnr-04-ooc-units`, where these four units
had not finished.

| Unit | LUT4 | CCU2C | Flops | EBR | Multipliers | Seed 1 | Seed 2 | Seed 3 |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| `rectify` | 1,184 | 223 | 938 | 14 | 6 | 78.1 | 79.2 | 79.8 |
| `det_merge` | 1,890 | 274 | 1,525 | 3 | 0 | 108.4 | 107.7 | 106.5 |
| `core_input` | 193 | 79 | 338 | 0 | 0 | 130.4 | 147.1 | 135.5 |
| `ground_plane` | 3,048 | 662 | 2,411 | 20 | 5 | 72.9 | 75.3 | 78.3 |

Figures are routed MHz of the unit's clock (`clk_half` for the ground
plane, whose work runs on the divided phase). Every seed of every unit meets
66.7 MHz.

| Unit | Limiting path, worst seed |
| --- | --- |
| `rectify` | 12.80 ns (7.47 ns routing, 13 steps) from `top_slot[3]` to `top_step` |
| `det_merge` | 9.39 ns (6.24 ns routing, 17 steps) from `stage_centre_x` to `issue_alive` |
| `core_input` | 7.67 ns (4.96 ns routing, 18 steps) from `cfg_width_q` to `hold_q` |
| `ground_plane` | 13.71 ns (7.20 ns routing, 15 steps) from one v-disparity block RAM to another |

## Ground plane placer

With `--placer static`, seed 1 of the ground plane placed in 3 minutes and
routed at 73.5 MHz, but seeds 2 and 3 did not converge: the static placer's
chain distance grew for more than 18,000 iterations over 50 minutes, and
both runs were stopped. That unit now takes the analytic placer
(`OOC_PLACER_ground_plane = heap` in `flow/flow.mk`), with which all three
seeds placed and routed within 10 minutes. The full design keeps the static
placer.

## Not checked

The classifier, matcher and pyramid were not run again; their RTL is
unchanged since `runs/pnr-04-ooc-units`. Hold out of context is not checked.

## Receiver

The receiver's RTL has changed since `runs/pnr-04-ooc-units` (the restart
entry after a capture-domain reset and the activity divider's clock
buffer), so `make ooc-unit UNIT=sensor_rx OOC_JOBS=3` was run again on commit
`94c72c3`. Its first try stopped in router1 on all three seeds:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: it->second.pip != PipId() (/.in/nextpnr/common/route/router1.cc:445)
```

The divider's DCCA takes its input from a port of the out-of-context
netlist, which router1 cannot route to a global. A wire now stands in for
the clock buffer out of context (`flow/ooc/lib_clock_buffer.v`), as fabric
flops already stand in for the DDR input cells. The clocks are a third above
their device rates.

| Clock | Required MHz | Seed 1 | Seed 2 | Seed 3 |
| --- | ---: | ---: | ---: | ---: |
| `clk_cap` | 148.5 | 188.6 | 187.9 | 173.7 |
| `clk_sen` | 99.0 | 154.9 | 149.7 | 148.2 |
| `clk_sdram` | 166.7 | 186.6 | 193.8 | 185.5 |

The unit takes 639 LUT4, 58 CCU2C, 947 flops and 2 EBR. The worst path,
5.39 ns with 3.92 ns of routing in 6 steps, runs from the sensor FIFO's link
state to the registered pop of the wrapper.
