# SDRAM domain logic depth: the named paths removed, 162.2 to 172.7 MHz out of context, target met on two of five seeds

Commit `687cb17` (on top of `9e25c55`) shortens the three decisions that the reports
of `runs/pnr-16-late-select` name as the limits of `clk_sdram`, and gives
each process of `speed_bridge` its own loop indices. Each change is proven
equal to the previous form, so no decision moves at a port. The SDRAM
domain out of context was run with
`SEEDS="1 2 3 4 5" sh tests/unit/bridge/ooc.sh` (every port registered,
`clk_sdram` at 166.7 MHz) on 9e25c55 and after each of three rounds.

| Netlist | `LUT4` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
| --- | ---: | ---: | ---: | ---: | ---: | ---: |
| 9e25c55 (RTL of `2e73f42`) | 3,195 | 170.4 | 168.9 | 169.3 | 165.0 (fail) | 155.9 (fail) |
| bank flags of the activate, the frame-end take and the start-of-frame head terms each kept as a net | 3,210 | 167.6 | 170.0 | 172.3 | 173.6 | 161.9 (fail) |
| the same with the frame-end take no longer kept | 3,194 | 171.0 | 166.7 | 159.2 (fail) | 165.2 (fail) | 180.2 |
| the same with the take of a request apart from the acknowledges (this tree) | 3,221 | 163.6 (fail) | 170.8 | 165.5 (fail) | 172.7 | 162.2 (fail) |

Figures are routed MHz of `clk_sdram`, and every netlist has 4,357
`TRELLIS_FF`. The other clocks of the wrapper met on every seed of every
netlist with at least 136 MHz. The target of five seeds is not reached.
The worst seed rises from 155.9 to 162.2 MHz, and
neither path that limited 9e25c55 limits any seed of this tree.

## Causes and fixes

Seed 5 of 9e25c55 ran from the waiting burst's bank through the compare
with the running one, the select of the activate's bank, that bank's ready
flag and the activate into the waiting burst's active flag:

```
clk_sdram: 155.91 MHz
    0.40   0.40  clk-to-q  bridge.controller.next_bank.Q
    2.14   0.18  logic     bridge.controller.activate_bank.F
    3.84   0.18  logic     bridge.controller.issue_activate.F
    6.12   0.18  logic     bridge.controller.next_bank.F
  6.41 ns, 1.48 ns logic, 6 logic levels
```

`sdram_ctrl` now decides the activate of each burst with its own bank's
ready flag (`cur_bank_ready`, `next_bank_ready`) and forms whether the
waiting burst may open its row (`next_may_open`) from flops, so the two
activate terms can be formed in three LUT levels. The third round also forms the
take of a request (`take_request`) from the choice and the request
directly, since a take built from the acknowledges was routed into the
bridge and back (seed 3 of the second round, 6.28 ns, five levels into
`next_row`).

Seed 4 of 9e25c55 ran from a start-of-frame link state through four LUT
levels of the write side's take of a frame end into the enable of
`eof_seen` (synthesis drops the flop names, so the end flop was found from
its enable logic):

```
clk_sdram: 165.02 MHz
    0.40   0.40  clk-to-q  bridge.bridge.pairing.link_q1.Q
    2.88   0.18  logic     bridge.bridge.take_eof.F
    6.06   0.00  setup     bridge.bridge.take_eof.CE
  6.06 ns, 1.12 ns logic, 4 logic levels
```

`speed_bridge` now sets and clears `eof_seen` from the frame end's take and
from the head terms of a start of frame (`sof_ready`), which are formed
apart, so the pending and expired flags of the start of frame enter in the
last LUT. The first round also kept the take of the frame end as a net of
its own. Synthesis then built other write-side enables through that net,
and seed 5 was limited by six levels through it into `write_burst`
(6.18 ns), so the second round takes that net out again.

`regs_sdram` is not part of the out-of-context wrapper. In the full design
its eight LUT levels ran from the 9-bit compare of the core hold counter
through the lock terms and the refusal into a setting's write enable. The
hold flag `core_hold` is now a flop, compared on the count's next value,
and each setting takes its own enable from the decoded write, `lock_local`
and the entry flags, apart from the refusal. `tests/unit/host/enable_cone.py`
synthesizes `regs_sdram` with `synth_ecp5 -nowidelut` and walks the cone of
every enable pin of the four lockable settings back to flops. On this tree
no cone contains `locked_now`, the refusal nets or the LUTs that feed
`refused` and `settings_locked`, nor a flop of `core_quiet`. The previous
form fails the same check, because every enable was built through
`locked_now` and the compare of `core_quiet`.

The loop indices `v` and `b` were declared at module level and shared by
every process of `speed_bridge`. The clocked processes made flops of them
and the combinational ones drove them with constants. Each process now
declares its own index in a named block. The synthesis log of the wrapper
had two warnings (eight flops of the indices) and has none now:

```
before: Warning: Drivers conflicting with a constant 1'0 driver:
            port Q[2] of cell $procdff$12131 ($dff)
        Warning: Drivers conflicting with a constant 1'1 driver:
after:  no "Drivers conflicting" line, 42 unique warnings against 44
```

## Equivalence

`tests/unit/host/equiv.sh` proves `regs_sdram` equal to its plain form
(740 `$equiv` cells), and the host suite now also checks that the proof
rejects the hold flag compared a clock late. The new
`tests/unit/sdram_ctrl/equiv.sh` proves the controller equal to its plain
form `tests/unit/sdram_ctrl/sdram_ctrl_plain.v` (1,380 cells), and the
controller suite checks that it rejects an activate in the clock of a
column command. `speed_bridge` was proven equal to the form of 9e25c55
outside the suites (2,785 cells, RAMs as black boxes), and an `eof_seen`
cleared without `sof_expired` left its two bits unproven.

## Tests

`python3 tests/run_unit.py --jobs 3 host bridge sdram_ctrl` passed all three
suites (1,164, 1,076 and 462 s), with every planted fault caught and the
controller at 97.10% of busy clocks on the bridge traffic. Planted fault
s4 of the settings bench now drops the hold one clock after the core's
flight flag, and it is still caught. The planted fault `same_bank_activate`
of the controller suite now removes the bank compare from `next_may_open`.
`python3 tests/run_tb.py --lib ecp5 --jobs 3` passed `normal_stream`,
`reset_sdram`, `sdram_reset_read`, `sdram_reset_write`,
`sdram_reset_refresh`, `settings_locked_kinds`, `settings_capture_running`
and `reset_edge_sdram`. `make lint` is clean with both library lists. The
whole design synthesizes with no warning of conflicting drivers and packs
into 58,960 of 83,640 logic cells and 39,693 flops, one flop more than
`2e73f42` (the hold flag).

## Full design, seed 3

`make -f flow/flow.mk pnr SEED=3 FLOW_DIR=build/flow` routed seed 3 in
1,876 s of router1, and every clock meets its rate. `clk_sdram` reaches
130.6 MHz, against 121.9 MHz on `2e73f42`, and is now limited by the replay
side's flags through the buffer table (7.66 ns, seven LUT levels), not by
`regs_sdram`. `clk_core` reaches 56.0 MHz, against 67.2 MHz on `2e73f42`,
through the rectifier and the pyramid, whose RTL did not change:

```
seed 3 PASS: clk_cap_l=144.6/111.4 clk_cap_r=170.1/111.4 clk_core=56.0/50.0
  clk_sdram=130.6/125.0 clk_sen_l=117.0/74.3 clk_sen_r=147.6/74.3 clk_usb=123.5/60.0
```

## What remains

The limiting paths out of context lie outside the changed decisions: the
replay side's flags through the buffer table into `buffer_next` (seeds 1
and 3, 6.11 and 6.04 ns, six levels) and `pair_taken` through the pairing's
drop terms into `pair_drop_reason` of `frame_pair` (seed 5, 6.16 ns, six
levels). The seeds of one netlist differ by up to 21 MHz, and from one
round to the next a seed moved by up to 18 MHz, so the count of seeds that
meet says little about a single change.

## Not checked

Seeds 2, 4 and 5 of the full design were not run with this tree, nor the
hold and crossing checks, so the release figures of
`runs/pnr-16-late-select` are not repeated. The Murphi models were not run
again, because every change is proven equal to its previous form. Line
coverage was not run again, and the excluded lines of `speed_bridge` were
only renumbered. `regs_sdram` placed and routed alone reached 220 to
235 MHz in both forms, limited by the frame period counter, so that run
does not show the lock path.

## On the release 1.1 RTL

The same command on commit `a73632f`, which adds the drop accounting of
`DROP_RESET`, the clearing of a replay fetch at a core reset and the
70-level core to the tree above, gave:

| Seed | 1 | 2 | 3 | 4 | 5 |
| --- | ---: | ---: | ---: | ---: | ---: |
| `clk_sdram`, MHz | 174.7 | 177.7 | 163.7 (fail) | 164.2 (fail) | 170.6 |

Three of five seeds meet 166.7 MHz. Seed 1 is limited by the buffer table
(`capture_enable_q` through `pair_taken` into `buffer_next` and
`free_buffer`, six LUT levels, 5.72 ns), seed 3 by the controller's bank
choice (`next_bank` into `pick`) and seed 4 by the replay state machine
(`replay_line` into `replay_lost`). The other clocks of the wrapper meet
with at least 160 MHz.
