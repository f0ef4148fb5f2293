# Far registers taken last: every clock met on seeds 2 and 4, clk_sdram 130.2 and 126.1 MHz

The netlist of commit `2e73f42` was placed and routed on seeds 2 to 5 with
the committed floorplan:

    make -f flow/flow.mk pnr-seeds FLOW_DIR=build/flow21 PNR_SEEDS="2 3 4 5" PNR_JOBS=4

That command leaves out the `--detailed-timing-report` option that the top
Makefile adds for the crossing check, so `make release FLOW_DIR=build/flow21
SEED=2` ran seed 2 again with it. The second run printed the same summary
figures, and its report, placement and routing are the ones that the
release record (`runs/release-1.0`) and the figures below come from.
Commit `d0d915e`, on which the release ran, adds a flow script, its
self-tests and documents to `2e73f42`, so the netlist is the same (its
SHA-256 is in the release record).

| Clock | Required MHz | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
| --- | ---: | ---: | ---: | ---: | --- |
| `clk_core` | 50.0 | 64.6 | 67.2 | 67.0 | not routed |
| `clk_sdram` | 125.0 | **130.2** | 121.9 (fail) | **126.1** | not routed |
| `clk_cap_l` | 111.4 | 152.3 | 159.4 | 140.9 | not routed |
| `clk_cap_r` | 111.4 | 179.3 | 174.9 | 181.2 | not routed |
| `clk_sen_l` | 74.3 | 107.8 | 97.9 | 100.2 | not routed |
| `clk_sen_r` | 74.3 | 155.0 | 154.1 | 145.0 | not routed |
| `clk_usb` | 60.0 | 114.5 | 124.8 | 114.3 | not routed |
| activity dividers | 111.4 | 551.0, 502.5 | 410.2, 447.4 | 445.2, 554.3 | not routed |
| Router1 time, s | | 1,708 | 1,579 | 1,666 | stopped |

Every clock meets its rate on seed 2, the committed seed, and on seed 4,
with no allow-fail option. Seeds 2 to 4 each finished 42 to 44 minutes after
the start, with eight place-and-route runs and the testbench sharing the
machine. Seed 5 still had 171,754 arcs overused after 3,034 s of router1,
down only from 181,399 at 1,650 s, and it was stopped.
Utilisation after packing: 58,985 of 83,640 logic cells (71%),
39,692 flops, 153 of 208 EBRs and 97 of 156 multipliers.

## Cause found on the previous netlist

Seeds 2 and 3 of `c91a4cc` were run again (`build/flow20`) and gave the
figures of `runs/pnr-14-sof-registers` and `runs/pnr-15-bridge-flops`
(120.2 and 118.9 MHz). `flow/setup_paths.py` (`make paths`), new in
`d0d915e`, lists every endpoint near the limit instead of only the worst. On
seed 3 all 18 endpoints over 8 ns started at the second start-of-frame
register of `frame_pair`, whose route from the left bank took 5.27 ns,
followed by three or four LUT levels of the pairing state machine into its
skew counter and outcome flops. On seed 2 the two endpoints over 8 ns
started at the frame sync's flops and passed the pair drop, the leave
decision of the write side and the controller's acknowledge in six LUT
levels with 1.4 to 1.9 ns routes between them. Seed 5 of `c91a4cc` had been
limited by the entry flag of the bridge-side slice through five LUT levels
of the settings lock (`runs/pnr-14-sof-registers`).

## Fix

Commit `2e73f42` writes the pairing state machine so that each of its
registers takes the two start-of-frame registers in a four-way select at its
input, with the four case terms formed beforehand from local flops and kept
as nets of their own, so the pulses reach a flop through at most two LUT
levels after their route. `tests/unit/bridge/equiv.sh` proves it equal to
the previous form (yosys equivalence checker, 410 cells; a planted fault
fails it). The settings lock of `regs_sdram` takes the entry flags of the
slices the same way, last, and was proven equal to its previous form with
the same checker.

## What limits the seeds now

```
seed 4: 7.929 ns, slack 0.071 ns; seed 3: 8.203 ns, slack -0.203 ns
  clk-to-q  u_regs_sdram core_quiet flop
  4 LUTs    core_hold (core_quiet against HOLD_CLOCKS) and lock_local
  3 LUTs    locked_now, refuse and the write decode
  setup     u_regs_sdram.cfg_skew_limit CE
```

On seeds 3 and 4 the worst path lies inside `regs_sdram`: the 9-bit compare
of the hold counter, the local lock terms, the refusal and the write enable
of a setting, eight LUT levels with 0.5 to 1.0 ns routes. Keeping the hold
flag in a flop a clock ahead, as the bridge keeps its loss flags, and
forming the write enables apart from the refusal would take four of them
out. That was not built, because the seeds above meet the requirement.
On seed 2 the nine endpoints within 0.5 ns of the period all lie in the
bridge; the worst, at 7.679 ns (slack 0.321 ns), runs from the frame sync's
flops through the pair drop into the buffer table in seven LUT levels.

## Floorplan with the sensor FIFOs by the bridge

The same netlist was also run with `constraints/floorplan_fifo_bridge.py`,
which puts each sensor FIFO's block RAM in the bridge's row beside it
(`build/flow22`, same command with `FLOORPLAN=` that file):

| Clock | Required MHz | Seed 2 | Seed 4 | Seed 5 |
| --- | ---: | ---: | ---: | ---: |
| `clk_sdram` | 125.0 | 139.9 | 128.5 | 134.5 |
| `clk_cap_l` | 111.4 | 101.6 (fail) | 120.8 | 102.8 (fail) |
| `clk_core` | 50.0 | 66.0 | 67.3 | 67.1 |
| Router1 time, s | | 1,687 | 1,890 | 2,134 |

Seed 3 had 94,133 arcs overused after 3,429 s and was stopped. The SDRAM
domain gains 4 to 14 MHz, but the placer draws part of the left receiver's
lane aligners after the FIFO to the top of the device, so a lane aligner
path runs from X17 Y74 to X90 Y13 (5.76 ns of one route, 9.84 ns in all) and
`clk_cap_l` misses, as in the first floorplan of `runs/pnr-04-floorplan`.
The committed floorplan keeps the FIFOs at their banks.
`placement_fifo_bridge_seed4.png` shows seed 4 of this floorplan.

## SDRAM domain out of context

`SEEDS="1 2 3 4 5" sh tests/unit/bridge/ooc.sh` on `2e73f42` (the wrapper
of `e68104b`, every port registered, `clk_sdram` at 166.7 MHz):

| Seed | 1 | 2 | 3 | 4 | 5 |
| --- | ---: | ---: | ---: | ---: | ---: |
| `clk_sdram`, MHz | 170.4 | 168.9 | 169.3 | 165.0 (fail) | 155.9 (fail) |

Three of five seeds meet, as on `c91a4cc` (`runs/pnr-11-ooc-sdram-domain`).
Seed 4 is limited by the link state of a start-of-frame crossing through
four LUT levels of the write side's take of a frame end (6.06 ns), and seed
5 by six LUT levels inside the controller's bank choice (6.41 ns). The other
clocks of the wrapper meet on every seed with at least 176 MHz.

## Checks on seed 2

`make release FLOW_DIR=build/flow21 SEED=2` packed the bitstream and ran the
hold and crossing checks:

```
hold_check: every same-clock path meets its hold need
  clk_core 74,590 endpoints, worst 0.317 ns; clk_sdram 9,296, 0.359 ns;
  clk_cap_l, clk_cap_r 1,188 each, clk_sen_l, clk_sen_r 983 each,
  clk_usb 2,627: 0.359 ns; activity dividers 8 each, 0.469 ns
crossing_check: every crossing ends in a synchronizer and meets its bound
  worst synchronizer input 5.519 ns against 12.467 ns (clk_usb into clk_sen_r)
```

`placement_seed2.png` shows seed 2 coloured by unit (legend top to bottom:
receivers, SDRAM controller, bridge, rectify, matcher, ground plane,
pyramid, classifier, merge, host).
