# SDRAM domain out of context: FIFO flags in flops, start-of-frame registers and a wrapper with the device's slices, 160.0 to 172.0 MHz, target met on three of five seeds

`tests/unit/bridge/ooc.sh` places and routes the SDRAM domain (bridge,
controller, trace store, the sensor and replay FIFOs) alone inside
`tests/unit/bridge/sdram_ooc_top.v`, which registers every port, with
`clk_sdram` a third above its device rate (166.7 MHz). It was run with
`SEEDS="1 2 3 4 5"` four times on this machine: on commit `26ed4fe`; on the
working tree that became commit `68f8c53`, in which the full flag and the
unfetched-entry flag of `async_fifo` are flops (`FLAG_STAGE`); on commit
`c91a4cc`; and on `c91a4cc` with the wrapper of the commit that adds this
record. Seed 2 of the second netlist was run once more with `--write` for
the picture, and gave 159.08 MHz again.

| Netlist | `LUT4` | `TRELLIS_FF` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| `26ed4fe` | 2,820 | 3,817 | 169.7 | 160.7 (fail) | 151.5 (fail) | 159.4 (fail) | 158.5 (fail) |
| `68f8c53` | 3,065 | 3,963 | 164.3 (fail) | 159.1 (fail) | 177.1 | 161.1 (fail) | 169.4 |
| `c91a4cc` (start-of-frame pulses and links through two registers, clock-active flags) | 3,096 | 3,973 | 169.2 | 157.2 (fail) | 178.4 | 168.1 | 169.8 |
| `c91a4cc` with the wrapper of the next commit (entry slices, loss accounts) | 3,192 | 4,355 | 160.0 (fail) | 167.4 | 167.8 | 165.2 (fail) | 172.0 |

Figures are routed MHz of `clk_sdram`. The other clocks of the wrapper
(`clk_core` 66.7, `clk_sen_l` and `clk_sen_r` 99.0, `clk_usb` 80.0 MHz) met
on every seed of both netlists, with at least 169 MHz.

## Cause

On `26ed4fe`, three of the five limiting paths ran from a FIFO pointer
through the full or empty compare into a RAM enable or the FIFO head:

```
seed 3: clk_sdram: 151.49 MHz
    0.40   0.40  clk-to-q  bridge.replay_left.rd_ptr_gray_sync.stage2.Q
    ...    (six LUT levels of the full compare and the push)
    6.60   0.13  setup     bridge.replay_left.ram.g_row[0].g_col[0].g_ebr.u_tile.u_ebr.WEA
  6.60 ns, 1.78 ns logic, 7 logic levels
```

## Fix and what remains

Commit `68f8c53` takes each flag from a flop, chosen by the access of its
clock from two compares of flops against the far pointer one clock older,
which is the pointer that the levels already count with. The worst seed rises
from 151.5 to 159.1 MHz, and no limiting path passes through a FIFO flag.
The remaining paths have six LUT levels and 4.6 to 4.8 ns of routing inside
the bridge:

```
seed 2: clk_sdram: 159.08 MHz
    0.40   0.40  clk-to-q  bridge.bridge.request_view.Q
    1.47   0.18  logic     bridge.bridge.replay_lost.F
    2.10   0.18  logic     bridge.bridge.queue_view[0].F
    3.08   0.18  logic     bridge.bridge.pick_view.F
    4.41   0.18  logic     bridge.bridge.pick_view.F
    5.53   0.18  logic     bridge.bridge.request_view.F
    6.17   0.18  logic     bridge.bridge.request_view.F
    6.29   0.00  setup     bridge.bridge.request_view.DI
  6.29 ns, 1.48 ns logic, 6 logic levels
seed 4: clk_sdram: 161.06 MHz
  CAPTURE_ENABLE through the pair's drop reason and the take of a line end
  into the start-of-frame flag of the entry head, 6.21 ns, 6 logic levels
seed 1: clk_sdram: 164.31 MHz
  the link state of the right sensor FIFO through the bridge's pop into the
  FIFO head, 6.09 ns, 6 logic levels
```

Commit `c91a4cc` (third row) passes the start-of-frame pulses and link
states through two registers each, for the full device
(`runs/pnr-12-fifo-flags`), and sets the clock-active flags from the loss
monitor (design review W18).

`placement_seed2.png` shows seed 2 of `68f8c53`. It was drawn with
`--by-unit`, whose colours match the instance names of the full design and
not those of this wrapper, so the colours carry no meaning here; the picture
shows only where the domain was placed.

## The wrapper

Up to the third row the wrapper read each sensor FIFO straight into the
bridge, and left the board resets and the four loss accounts of the trace
store (`trace_core_queued`, `trace_core_taken`, `trace_store_unsent`,
`trace_read_back`) unconnected, so synthesis removed the counters behind
them. Seed 2 of the third row was limited by the left FIFO's link state
through the bridge's pop into the FIFO head, a path that the two entry
slices of `detector_top` cut on the device. The wrapper now puts those two
slices between each FIFO and the bridge and registers the board resets and
the loss accounts, so that it holds the logic of the device. With it the
domain meets 166.7 MHz on three seeds of five, and the two that miss are
limited by six LUT levels inside the bridge and the controller:

```
seed 1: clk_sdram: 159.97 MHz
    0.40   0.40  clk-to-q  capture_enable_q.Q
    1.86   0.18  logic     bridge.bridge.take_error.F
    2.48   0.18  logic     bridge.bridge.left_entry_pop.F
    3.77   0.18  logic     bridge.bridge.buffer_next[0].F
    4.66   0.18  logic     bridge.bridge.free_buffer.F
    5.50   0.18  logic     bridge.bridge.buffer_next[0].F
    6.13   0.18  logic     bridge.bridge.buffer_next[0].F
    6.25   0.00  setup     bridge.bridge.free_buffer.DI
  6.25 ns, 1.48 ns logic, 6 logic levels
seed 4: clk_sdram: 165.21 MHz
  the controller's bank choice through the bridge's write burst and the
  controller's request choice into a staging RAM enable, 6.05 ns, 6 logic levels
```

Six LUT levels leave 4.1 ns for routing at 166.7 MHz, and the placer gives
4.6 to 4.8 ns on the seeds that miss. Meeting the target on every seed needs
these decisions split across two clocks, as was done for the take and drop
decisions in `5ad6e82`; that was not done in this round.

## Not checked

The full device takes its own figures from `runs/pnr-12-fifo-flags`; the
out-of-context runs only show that the domain alone has, or lacks, the
third of margin.
