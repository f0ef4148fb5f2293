# Full design with the floorplan and per-unit core resets: four of four seeds routed in about 40 minutes

`make pnr-seeds PNR_JOBS=4` was run on the netlist of commit `3243718`
(`synth_ecp5 -nowidelut`, `--placer static --threads 1`, router1,
`--detailed-timing-report`, no allow-fail option) with the block RAM and
multiplier anchors of `constraints/floorplan.py` (the version of that commit,
whose sensor FIFO anchors sit at the sensor banks). The netlist holds the
SDRAM-domain pipelining of this round, the settings lock, the loss accounts,
the controller's reset behaviour and the core reset and divided phase copied
into each core unit. The four runs shared the machine with about eight
testbench simulations.

```
Info: 	              DP16KD:     153/    208    73%
Info: 	          MULT18X18D:      97/    156    62%
Info: 	          TRELLIS_FF:   38788/  83640    46%
Info: 	        TRELLIS_COMB:   58394/  83640    69%
Info: Router1 time 1638.46s
ERROR: Max frequency for clock '$glbnet$u_detector.clk_sdram': 74.59 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$u_detector.clk_core': 66.11 MHz (PASS at 50.00 MHz)
```

Every seed routed. Placement took about 14 minutes and router1 24 to 27
minutes, so each seed finished 40 to 44 minutes after synthesis, against
about three hours for the one seed of `runs/pnr-03-sdram-pipeline` that
routed at all.

| Clock | Required MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | ---: | ---: | ---: | ---: | ---: |
| `clk_core` | 50.0 | 66.3 | 64.7 | 66.1 | 67.2 |
| `clk_sdram` | 125.0 | 64.5 (fail) | 71.5 (fail) | 74.6 (fail) | 65.5 (fail) |
| `clk_cap_l` | 111.4 | 156.4 | 158.3 | 150.4 | 169.2 |
| `clk_cap_r` | 111.4 | 174.5 | 156.1 | 160.8 | 176.1 |
| `clk_sen_l` | 74.3 | 97.4 | 94.0 | 104.6 | 104.7 |
| `clk_sen_r` | 74.3 | 132.7 | 125.2 | 133.9 | 140.2 |
| `clk_usb` | 60.0 | 106.2 | 124.9 | 103.6 | 108.3 |
| Router1 time, s | | 1,519 | 1,429 | 1,638 | 1,469 |

## Cause of the SDRAM clock miss

On every seed the critical path of `clk_sdram` is the read side of the left
sensor FIFO. Its block RAM is fixed at the left sensor bank (X4 to X6, Y82),
while the bridge that pops it lies near the SDRAM banks, and the pop reaches
the block RAM's enable in the same clock. On seed 3 (13.41 ns, 11.5 ns of it
routing) the path leaves the FIFO's link state at X11 Y87, crosses to the
bridge at X100 Y55 and returns to the block RAM at X6 Y82:

```
clk-to-q  0.40 u_detector.u_sensor_left.sensor_fifo.link.side_b.ack_sync0 [11, 87]
routing   2.76 u_detector.left_entry_pop_LUT4_Z_D_LUT4_Z_1 [35, 55] -> [100, 55]
routing   3.88 u_detector.left_entry_pop_LUT4_Z [100, 55] -> [11, 57]
setup     0.26 u_detector.u_sensor_left.sensor_fifo.ram.g_row[0].g_col[1] [6, 82]
```

With the FIFOs next to the bridge instead (the first floorplan of
`runs/pnr-04-floorplan`) the write side pulled the left receiver across the
device and `clk_cap_l` failed. Either way one side of the FIFO crosses the
device, and the read side does so without a register. Two fixes follow: let
the placer choose the sensor FIFO sites (run in `runs/pnr-06-free-fifo`),
and, in the RTL, a register slice between the sensor FIFO and the bridge, so
that the pop that crosses the device comes from a flop and the FIFO's own
enable logic stays next to its block RAM. The register slice was not built
in this round.

## Hold, crossings and I/O

`make hold SEED=3` (`flow/hold_check.py` on the SDF of the routed seed 3)
finds every same-clock path above its hold need with no assumed clock skew,
the worst 0.317 ns (a pyramid block RAM address in `clk_core`, and the
activity counter on the left sensor's pin clock):

```
clk_core                     74436          0.317            0
clk_sdram                     7504          0.359            0
sen_l_clk_p$tr_io/O              8          0.317            0
hold_check: every same-clock path meets its hold need
```

`flow/crossing_check.py` on seed 3 failed on two nets. The frame geometry
word from the SDRAM domain to each sensor domain ended at a plain flop; it is
held by its request and acknowledge handshake, which the check now knows.
`SETTINGS_LOCKED`'s SDRAM-domain level took 9.3 ns into its USB
synchronizer against a 7.0 ns bound, and it came from a gate, not a flop.
Both lock levels are now registered (commit `396acc6`), which this routed
netlist does not contain.

## Not checked

No bitstream was packed, because `clk_sdram` misses. The placement picture
`placement_seed3.png` colours logic by unit (legend top to bottom:
receivers, SDRAM controller, bridge, rectify, matcher, ground plane,
pyramid, classifier, merge, host).
