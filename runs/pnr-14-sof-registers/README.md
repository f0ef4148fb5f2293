# Start-of-frame registers: clk_sdram 118.9 and 123.6 MHz, the placer kept the registers by the sensor bank

`make pnr-seeds FLOW_DIR=build/flow13 PNR_JOBS=4` was run on the netlist of
commit `c91a4cc` (the FIFO flags, the registered start-of-frame pulses and
link states, the clock-active flags), with seeds
2 to 5 and the anchors of `constraints/floorplan.py` as of that commit.
Seeds 3 and 5 routed. Seeds 2 and 4 had 22,000 and 101,000 arcs overused
after 31 minutes of router1, and were stopped about eight minutes later,
when the next run was started in the same build folder by mistake; that run was moved to a
folder of its own (`runs/pnr-15-bridge-flops`). The reports of seeds 3 and 5
were lost with it, so the figures below are those printed by
`flow/timing_report.py` and the critical path excerpts from the logs, which
were read before. The routed designs were kept.

| Clock | Required MHz | Seed 3 | Seed 5 |
| --- | ---: | ---: | ---: |
| `clk_core` | 50.0 | 65.3 | 66.9 |
| `clk_sdram` | 125.0 | 118.9 (fail) | 123.6 (fail) |
| `clk_cap_l` | 111.4 | 148.9 | 149.7 |
| `clk_cap_r` | 111.4 | 163.0 | 160.2 |
| `clk_sen_l` | 74.3 | 127.3 | 135.0 |
| `clk_sen_r` | 74.3 | 141.9 | 162.9 |
| `clk_usb` | 60.0 | 125.2 | 118.1 |
| Router1 time, s | | 1,867 | 1,834 |

The core clock is back at 65 to 67 MHz, and seed 5 misses `clk_sdram` by
1.1%.

## Cause

```
seed 3: 8.41 ns, 1.12 ns logic, 7.30 ns routing
  clk-to-q  0.40  0.40 Source u_detector.u_bridge.bridge.pairing.sof_left_TRELLIS_FF_Q.Q
  routing   5.27  5.66 Net    ...pair_taken_LUT4_Z_D_LUT4_C_Z_TRELLIS_FF_DI_Q[1] (48,81) -> (122,31)
  ...       the pair's drop reason and pair_taken, into a bridge flop
seed 5: 8.09 ns, 1.48 ns logic, 6.61 ns routing
  clk-to-q  0.40  0.40 Source u_detector.u_left_slice_bridge.advance_TRELLIS_FF_CE.Q
  routing   2.52  2.91 Net    ... (65,36) -> (119,36)
  ...       regs_sdram locked_now, refuse, into the CE of cfg_frame_width
```

On seed 3 the placer kept both start-of-frame registers of `frame_pair`
beside their synchronizer by the left sensor bank, so the route to the
bridge still came from one of them in one piece. On seed 5 it put the
bridge-side entry slice of the left sensor halfway across the device, and
the settings lock of `regs_sdram`, which reads that slice, took the rest of
the clock in five LUT levels.

## Checks on seed 5

Run on the routed seed 5 before its report was lost:

- `flow/crossing_check.py`: every crossing ends in a synchronizer and meets
  its bound; the worst synchronizer input is 8.49 ns from `clk_usb` into
  `clk_sen_r` against 12.47 ns.
- `make hold`: every same-clock path meets its hold need with no assumed
  skew, the worst at 0.359 ns (0.469 ns on the activity dividers).

## Fix for the next run

Commit `b6f9271` fixed the 64 flops of the two bridge-side slices and of the
second pulse and link registers in slices of their own next to the bridge
(`constraints/floorplan.py`), so that each long route would run from a free
flop to a fixed one, with the RTL unchanged. The placer did not get through
that floorplan (`runs/pnr-15-bridge-flops`), and `9e696c4` takes it back.

`placement_seed5.png` shows seed 5 coloured by unit (legend top to bottom:
receivers, SDRAM controller, bridge, rectify, matcher, ground plane,
pyramid, classifier, merge, host).
