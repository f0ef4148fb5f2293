# FIFO flags in flops: clk_sdram 102.8 to 112.8 MHz, limited by the start-of-frame crossings at the sensor banks

`make pnr-seeds FLOW_DIR=build/flow12 PNR_JOBS=4` was run on the netlist of
commit `1ee92a8`, with seeds 2 to 5 and the anchors of
`constraints/floorplan.py`. That commit holds the registered read groups of
`regs_sdram` (`b3f9995`) and the FIFO flags in flops (`68f8c53`), and is the
first routed netlist with either. Synthesis gave 40,915 `LUT4`, 6,943
`CCU2C`, 40,398 flops, 153 EBRs and 93 multipliers. Seed 5 was stopped after
about 32 minutes of router1 with 19,600 arcs still overused, once seeds 2 to
4 had shown the cause below.

| Clock | Required MHz | Seed 2 | Seed 3 | Seed 4 |
| --- | ---: | ---: | ---: | ---: |
| `clk_core` | 50.0 | 55.9 | 54.8 | 57.3 |
| `clk_sdram` | 125.0 | 112.0 (fail) | 112.8 (fail) | 102.8 (fail) |
| `clk_cap_l` | 111.4 | 159.0 | 154.2 | 151.4 |
| `clk_cap_r` | 111.4 | 182.4 | 187.4 | 176.1 |
| `clk_sen_l` | 74.3 | 109.1 | 124.7 | 108.0 |
| `clk_sen_r` | 74.3 | 162.4 | 162.9 | 157.3 |
| `clk_usb` | 60.0 | 123.2 | 121.1 | 104.8 |
| Router1 time, s | | 1,663 | 1,435 | 1,561 |
| Wall clock after synthesis, min | | 44 | 42 | 44 |

The activity dividers on their DCCAs met 111.4 MHz with at least 323 MHz.

## Cause

No limiting path runs through `regs_sdram` or a FIFO flag any more. On
every seed the `clk_sdram` path starts at the SDRAM-domain side of the left
sensor's start-of-frame crossing (`frame_pair`'s `left_sof_sync`), which the
placer puts next to the left sensor FIFO at its bank, and crosses the device
to the bridge's sensor state or pairing logic in one route of 5.2 to 6.4 ns:

```
seed 4: 9.73 ns, 1.29 ns logic, 8.43 ns routing
  clk-to-q  0.40  0.40 Source u_detector.u_bridge.bridge.pairing.left_sof_sync.link.side_b.ack_sync0_..._TRELLIS_FF_Q.Q
  logic     0.18  1.09 Source ...left_sof_sync.link.side_b.ack_sync0_LUT4_D.F        (link open, at (30,86))
  routing   6.37  7.46 Net    ...pairing.left_pulse_LUT4_Z_B[2] (30,86) -> (118,29)
  ...       goes_down, take_error, into the bridge's both_up flop
seed 2: 8.93 ns, 1.12 ns logic, 7.81 ns routing
  clk-to-q  0.40  0.40 Source u_detector.u_bridge.bridge.pairing.sof_left_TRELLIS_FF_Q.Q   (at (33,84))
  routing   5.28  5.67 Net    ... (33,84) -> (102,32)
  ...       the pair's drop reason and pair_taken, into a bridge flop
```

The link state of the crossing (`dst_ready`) reached the bridge with no
register at all, and the registered pulse had only the one register of
`frame_pair`, which the placer kept beside the synchronizer.

The core clock lost about 10 MHz against `runs/pnr-10-sdram-restructure`
(65.1 to 66.5 MHz) and still meets 50 MHz on every seed. Its limiting path
runs from `regs_core`'s `FRAME_WIDTH` register through the rectifier's
source coordinate arithmetic into a pyramid lane, 17.9 ns on seed 2; why
this placement lengthened it was not analysed.

## Fix for the next run

The pulses and the link states of both start-of-frame crossings now pass two
registers each in `frame_pair`, so that the distance can be split between
them, with the same delay on both, so that a pulse and its link state keep
their timing against each other (commit `c91a4cc`).

## Not checked

Hold, crossings and I/O timing were not run on this netlist, and no
bitstream was packed. `placement_seed2.png` shows the routed seed 2 coloured
by unit (legend top to bottom: receivers, SDRAM controller, bridge, rectify,
matcher, ground plane, pyramid, classifier, merge, host).
