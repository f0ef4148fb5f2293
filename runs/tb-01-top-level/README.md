# Top-level testbench: every case gives the model's records

`python3 tests/run_tb.py --lib both` was run on commit `3fd65d7` and passed
all 17 cases with both library file lists, and the two lists gave identical
records in every case. Every record was compared with the bit-exact model,
or with the model's pairs after a resynchronization where the case resets a
domain, stops a clock or aborts a pair. The full-size case is in the table
at the end.

```
PASS stream_short [asic] (60 s, 3 records)
PASS wide_1920 [asic] (172 s, 5 records)
PASS rois_128_row [ecp5] (264 s, 5 records)
PASS clock_lost_right [asic] (112 s, 6 records)
17 passed, 0 failed
```

Before these fixes no case left reset, and with a PLL model that did, the
disparity map was 0 where the model gave 8.

## Causes and fixes

The PLL simulation model scheduled its output edges as intra-assignment
delays, which Verilator does not schedule as transport delays, so no capture,
SDRAM or core clock ran in the full testbench. The model now emits each
output's edges from a process of its own, timed from the reference edge. The
receiver's unit test, which runs under Icarus, passes with it.

The testbench connected the SDRAM model straight to the FPGA pins. The
controller captures read data on the rising edge of `clk_sdram`, which
relies on the clock-to-pad and flight delays of the I/O budget, so with zero
delay every read was sampled outside the data window and returned 0. A
timeline probe showed both views at 0 on the core side, which led there.
`tb/models/sdram_board.v` now delays every FPGA output by 5.0 ns and the read
data by 0.5 ns, the budget's assumed figures.

Three more faults were found once data flowed:

| Case | Cause | Fix |
| --- | --- | --- |
| `skew_two_lines` | a skew of exactly two lines measured one clock over `SKEW_LIMIT` on most frames | the limit is two lines rounded up plus 4 clocks (7,412 at full size) |
| `bit_error` | a bit error in one lane's sync left that lane's code unmarked, the line was lost and the frame went on one line short | the receiver queues a corrupt code and the frame ends with a link error |
| `full_size` | 1,200 configuration writes timed out in the host model, which timed each access from the moment the script queued it | the time-out starts when the device has read the command |

The expectation of `bit_error` was also corrected to the specification: the
pair is replayed one line behind the write, so the link error aborts it and
counts `DROP_ABORT`.

## Full size

`python3 tests/run_tb.py --lib both --full full_size` was run on the same
commit. The case sends five 1,920 by 1,080 frames per sensor at the product's
line and frame timing and compares eight records, those of two pairs.

| Case | Library | Result | Simulated | Wall clock |
| --- | --- | --- | --- | --- |
| `full_size` | ASIC models | pass, 8 records | 167 ms | 1,133 s |
| `full_size` | ECP5 wrappers | pass, 8 records | 167 ms | 1,151 s |

The SDRAM model counted 8,296,448 data clocks in 20,837,369 (39.8% bus use)
and no timing error.

## Not run

Line coverage was not measured, and the records were not compared on the
synthesized netlist.
