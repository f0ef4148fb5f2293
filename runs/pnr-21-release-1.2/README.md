# Release 1.2 closure: every seed of four meets every clock

The netlist of commit `64e5ff3` (the release 1.2 RTL: timeline pulses kept
two clocks apart, a pair aborted before line 0 ended by `core_input`, the
receiver's check of a false 0xFFF, and `keep` on the registers that the
crossing check accepts by name) was placed and routed on seeds 2 to 5 side
by side by `make full`, run from a clean clone with no home folder, each
seed followed by the hold and crossing checks (`runs/full-02-release-1.2`).
`make synth` printed `netlist_settings: detector_top ND 70, release 1.2,
12-bit weights, VERSION 0x01020C46`. The machine was shared with the
netlist smoke test and the full-size simulations.

| Seed | Outcome | Hold, worst | Closest crossing | Router, s | Stage time (place, route, checks) | `clk_cap_l` | `clk_cap_r` | `clk_core` | `clk_sdram` | `clk_sen_l` | `clk_sen_r` | `clk_usb` | `u_sensor_left.activity_clk` | `u_sensor_right.activity_clk` |
| --- | --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| 2 (committed) | pass, routed | 0.317 ns | 5.920 of 7.000 ns | 742 | 24 min 11 s | 157.1 | 180.6 | 66.6 | 137.7 | 114.7 | 157.5 | 115.6 | 448.2 | 339.4 |
| 3 | pass, routed | 0.263 ns | 6.613 of 7.000 ns | 789 | 23 min 33 s | 137.7 | 175.3 | 66.2 | 135.4 | 105.8 | 152.9 | 113.7 | 554.3 | 344.2 |
| 4 | pass, routed | 0.359 ns | 6.839 of 7.000 ns | 782 | 24 min 27 s | 140.5 | 183.1 | 66.2 | 139.9 | 108.0 | 157.0 | 104.2 | 481.9 | 389.7 |
| 5 | pass, routed | 0.317 ns | 6.274 of 7.000 ns | 732 | 23 min 29 s | 154.9 | 163.8 | 66.5 | 128.9 | 107.9 | 148.3 | 111.3 | 450.9 | 389.0 |
| required, MHz | | | | | | 111.4 | 111.4 | 50.0 | 125.0 | 74.3 | 74.3 | 60.0 | 111.4 | 111.4 |

Every seed meets every clock with hold and crossings checked, so the aim of
three seeds of four is met. The same seeds of release 1.1 reached 125.4,
113.4, 124.0 and 127.3 MHz on `clk_sdram` (`runs/pnr-20-release-1.1`). The
netlist grew by 115 flops (41,301 against 41,186) and 57 logic cells
(61,439 of 83,640, 73%); block RAM (155 of 208) and multipliers (97 of 156)
did not change.

## What limits `clk_sdram`

| Seed | Path | Logic levels | Routing |
| --- | --- | ---: | --- |
| 2 | `replay_stage` read address through `replay_lost` into `buffer_next` | 8 | 5.43 of 7.26 ns |
| 3 | SDRAM-domain reset (`u_rst_sdram.stage2`, `sdram_target.in_reset`) to the LSR of a sensor FIFO's pointer synchronizer | 1 | 6.52 of 7.39 ns |
| 4 | the same reset net to the LSR of `bridge.activity_sync` | 1 | 6.29 of 7.15 ns |
| 5 | the same reset net to the LSR of a sensor FIFO's pointer synchronizer | 1 | 6.90 of 7.76 ns |

Seed 2 is still limited by the bridge's buffer table taking the replay's
loss of a view, now 7.26 ns (1.84 ns of logic, 5.43 ns of routing) where
release 1.1 took 7.97 ns. Seeds 3 to 5 are limited by the SDRAM-domain reset,
which `flow/broadcast_globals.py` leaves in the fabric because nextpnr would
give a primary network no delay. No change in this release targets either
path. The gain comes from a different placement of an almost equal netlist,
and the seeds of one netlist spread by 11 MHz, so a later netlist can lose
the margin again. The cause of the gain was not isolated.

## Hold and crossings

Every same-clock path meets its hold need with no assumed skew on every
seed, the paths through the five broadcast buffers included. Every
crossing ends in a synchronizer or a held register within its bound under
the crossing check that names its endpoints by their own cells (design
review R4). The closest on every seed is the SDRAM-domain reset into the
left activity divider's reset synchronizer, 6.839 ns against 7.000 ns on
seed 4. `clk_sdram_io` again has no primary network (16 of 16 used, known
issue 8).

`placement_seed2.png` shows seed 2 coloured by unit.

## Not checked

nextpnr gives the primary networks no delay, so the broadcast resets and
enables of the core clock are timed without their insertion delay (README,
known issue 4). Seeds other than 2 to 5 were not run.
