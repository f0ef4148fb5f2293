# Register slice on the sensor FIFO read side: clk_sdram 101.3 to 119.5 MHz, hold met on the activity divider

`make pnr-seeds FLOW_DIR=build/flow7 FLOORPLAN=constraints/floorplan_free_fifo.py PNR_JOBS=4`
was run on the netlist of commit `efb1e97`, which adds one register slice
(`rtl/common/entry_slice.v`) between each sensor FIFO and the bridge and
drives the receivers' activity dividers through a DCCA. The options are those
of `runs/pnr-06-free-fifo`, with no allow-fail option. The machine also ran
six other jobs and a testbench, so the load stayed near 20 on 15 cores.

| Clock | Required MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | ---: | ---: | ---: | ---: | ---: |
| `clk_core` | 50.0 | not routed | 64.9 | 66.1 | 64.1 |
| `clk_sdram` | 125.0 | not routed | 101.3 (fail) | 119.5 (fail) | 109.2 (fail) |
| `clk_cap_l` | 111.4 | not routed | 101.4 (fail) | 136.6 | 130.5 |
| `clk_cap_r` | 111.4 | not routed | 168.3 | 168.4 | 173.1 |
| `clk_sen_l` | 74.3 | not routed | 112.2 | 107.9 | 114.7 |
| `clk_sen_r` | 74.3 | not routed | 121.7 | 111.5 | 114.6 |
| `clk_usb` | 60.0 | not routed | 106.4 | 100.4 | 112.5 |
| Router1 time, s | | stopped | 2,554 | 4,177 | 2,655 |

Seed 1 was stopped after 75 minutes of routing with about 85,000 arcs still
overused and falling by less than 1% in ten minutes. Against
`runs/pnr-06-free-fifo` the worst `clk_sdram` rose from 96.7-111.1 to
101.3-119.5 MHz, and no path starts at a sensor FIFO any more.

## Cause

| Seed | Limiting `clk_sdram` path | Delay, routing | Steps |
| --- | --- | --- | --- |
| 2 | a lock input of `u_regs_sdram` through its read multiplexer to `rd_data` | 9.87 ns, 8.04 ns | 10 |
| 3 | the controller's `take_request` through the bridge's `request_view` into the controller's request choice (`pick`) | 8.36 ns, 5.99 ns | 12 |
| 4 | as seed 3 | 9.16 ns, 6.78 ns | 12 |

On seeds 3 and 4 the path lies in a block of 6 by 5 tiles by the SDRAM pins:
eleven LUT levels of the controller's request choice and the bridge's
request logic, at 0.5 to 0.7 ns of routing per level. On seed 2 the
register file of the SDRAM domain is spread from row 26 to row 56 because
its counters and settings connect to the bridge and trace store, and the
read multiplexer took the counters across that distance.

With the sensor FIFOs left to the placer, the left receiver's capture logic
followed its FIFO to the top right corner on seed 2, and `clk_cap_l` missed
with 6.36 ns of routing from the lane's input flop at (10,83) to its
alignment logic at (108,27).

## Fix for the next run

Commit `1e0cd54` registers every status input of `regs_sdram` beside its
read multiplexer and puts a second slice in series on each sensor FIFO path,
so the FIFOs can stay at their banks (`constraints/floorplan.py`) while the
bridge sees only flops. The controller's request choice and the bridge's
request logic are shortened in the RTL of the SDRAM domain separately.

## Hold and crossings

`make hold FLOW_DIR=build/flow7 SEED=3` passes. The activity dividers now run
on their DCCA outputs and meet hold by 0.469 ns, where seed 1 of
`runs/pnr-06-free-fifo` missed by 0.074 ns on the fabric-routed pin clock.

```
u_detector.u_sensor_left.activity_buffer.u_dcca/CLKO         8          0.469            0
u_detector.u_sensor_right.activity_buffer.u_dcca/CLKO         8          0.469            0
hold_check: every same-clock path meets its hold need
```

`flow/crossing_check.py` on seed 3 passes, with each activity flag reaching
its synchronizer in 0.91 and 0.76 ns against 7.0 ns.

```
crossing_check: every crossing ends in a synchronizer and meets its bound
```

## Not checked

No bitstream was packed, because every routed seed misses `clk_sdram`.
`placement_seed3.png` shows the routed seed 3 coloured by unit.
