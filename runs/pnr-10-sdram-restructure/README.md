# SDRAM domain restructured: every seed limited by the read multiplexer of regs_sdram, 103.1 to 113.3 MHz

`make pnr-seeds FLOW_DIR=build/flow9 PNR_JOBS=4` was run on the netlist of
commit `75bbe42`, with seeds 2 to 5 and the anchors of
`constraints/floorplan.py`. That commit holds the restructured SDRAM domain
of `5ad6e82` (168.1 to 172.3 MHz out of context), the lane lock rule of
`93496e9` and the registered address decode of `regs_sdram`. Seed 5 was
stopped while routing, once seeds 2 to 4 had shown the cause below.

| Clock | Required MHz | Seed 2 | Seed 3 | Seed 4 |
| --- | ---: | ---: | ---: | ---: |
| `clk_core` | 50.0 | 65.1 | 65.4 | 66.5 |
| `clk_sdram` | 125.0 | 103.1 (fail) | 109.8 (fail) | 113.3 (fail) |
| `clk_cap_l` | 111.4 | 150.1 | 142.9 | 161.2 |
| `clk_cap_r` | 111.4 | 177.5 | 164.7 | 175.1 |
| `clk_sen_l` | 74.3 | 109.0 | 96.6 | 110.5 |
| `clk_sen_r` | 74.3 | 116.8 | 127.5 | 119.6 |
| `clk_usb` | 60.0 | 125.0 | 112.9 | 105.1 |
| Router1 time, s | | 1,673 | 1,660 | 1,603 |

## Cause

No limiting path runs through the bridge or the controller any more. On
every seed the `clk_sdram` path runs inside `regs_sdram`, from a flop about
25 rows away through eight to ten LUT levels of the read multiplexer into
`rd_data`:

```
clk-to-q  0.40  0.40 Source u_detector.u_regs_sdram.core_run_sync.stage2_..._TRELLIS_FF_CE.Q
routing   1.95  2.34 Net ... (112,61) -> (115,36)
...
setup     0.00  9.70 Source u_detector.u_regs_sdram.rd_data_TRELLIS_FF_Q_19.DI
2.02 ns logic, 7.69 ns routing
```

The multiplexer was written as a priority chain over the register groups
(settings, status, drops, trace, losses, lock), which the mapper kept as a
chain of LUTs.

## Fix for the next run

Commit `b3f9995` chooses each group by the low address bits into registers
of its own every clock and combines the groups as an AND-OR of the decode
flags, which never meet. The answer keeps its timing, because the address is
loaded with the access strobe and groups and flags are both ready a clock
later.

## Not checked

Hold and crossings were not run on this netlist, and no bitstream was
packed. `placement_seed2.png` shows the routed seed 2 coloured by unit.
