# Full design, first place and route: packing failed on the SDRAM data pins

The first run of `make pnr SEED=1` on the whole design (commit `756b53b`)
stopped in packing:

```
ERROR: IOLOGIC 'sdram_dq[9]$tr_io$IOL' has conflicting clocks 'u_detector.clk_sdram' and 'u_detector.clk_sdram_io'
ERROR: Packing design failed.
```

## Cause

The SDRAM controller drove each data pin from an output register on
`clk_sdram` and captured read data in an input register on the shifted
`clk_sdram_io`. An ECP5 pin has one clock for its input and output registers,
so the two cannot share the pin's I/O logic. The same structure was also the
32-bit crossing from the shifted clock that the design review lists as S5.

## Fix

Read data is now captured by the input register on the rising edge of
`clk_sdram` (the `q_rise` output of `lib_ddr_in`), with the same register
chain after it, so the read latency is unchanged. The forwarded SDRAM clock
rises half a period after `clk_sdram`. With an assumed output delay of 5 ns,
tAC of 5.4 ns and tOH of 3 ns, a word is valid from 1.6 ns before the capture
edge until 4 ns after it. Read data no longer crosses clocks, and
`clk_sdram_io` is left unused. Capturing on the falling edge was tried first:
the controller's unit test then passed only for output delays of 6 to 8 ns
and failed at its assumed 5 ns, so the rising edge was kept.

| | Before | After |
| --- | --- | --- |
| Read capture clock | `clk_sdram_io`, 90 degrees | `clk_sdram`, rising edge |
| Read data crossing | 32 bits, bounded by phase only | none |
| Output delays that read correctly in the unit test | 4 to 8 ns | 3 to 6 ns |
| Packing | failed | see the next run record |

Unchecked: the capture window rests on assumed SDRAM, pad and board figures,
and the unit test sweeps the output delay of its own SDRAM model only.
