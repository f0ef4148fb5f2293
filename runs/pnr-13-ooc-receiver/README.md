# Receiver out of context on the final RTL: every clock a third above its rate

The receiver's RTL has changed since `runs/pnr-08-ooc-units` (the lane lock
at the first sync of `93496e9`, and the FIFO flags of `68f8c53`, with the
capture FIFO keeping its compares in the clock of the access), so

    make ooc-unit UNIT=sensor_rx OOC_JOBS=3

was run again on commit `e68104b` (RTL of `c91a4cc`), with the wrapper,
stand-ins and clocks of `runs/pnr-08-ooc-units`: every port registered, the
DDR input cells and the activity divider's clock buffer replaced by fabric
stand-ins, and each clock a third above its device rate. Seed 1 was run once
more with `--write` for the picture and gave the same figures.

| Clock | Required MHz | Seed 1 | Seed 2 | Seed 3 |
| --- | ---: | ---: | ---: | ---: |
| `clk_cap` | 148.5 | 191.2 | 185.5 | 197.6 |
| `clk_sen` | 99.0 | 157.5 | 162.7 | 172.6 |
| `clk_sdram` | 166.7 | 187.6 | 196.9 | 195.8 |
| `link_clk` (activity divider) | 148.5 | 601.3 | 575.4 | 615.4 |

The unit takes 707 `LUT4`, 70 `CCU2C`, 977 flops and 2 EBRs (639, 58, 947
and 2 before). The worst path, on seed 1 at `clk_sdram`, is 5.33 ns from the
sensor FIFO's block RAM into its head register (1.07 ns of routing, no LUT
between):

```
sensor_rx: worst 187.6 MHz against 166.7 MHz on clk_sdram (report1.json, meets)
sensor_rx: 5.33 ns, 1.07 ns routing, 0 logic steps, from unit.sensor_fifo.ram.g_row[0].g_col[1].g_ebr.u_tile.u_ebr to unit.sensor_fifo.head_data
```

`placement_seed1.png` shows seed 1; its unit colours follow the instance
names of the full design and carry no meaning for this wrapper.

## Not checked

As in the earlier records, the receiver's clocks run on fabric routing out
of context, and the PLL's VCO is derived out of its range because the pin
clock is raised by a third. Hold is not checked out of context.
