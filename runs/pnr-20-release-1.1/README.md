# Release 1.1 closure: every seed of four routes, two of four meet every clock

The 70-level netlist of commit `a73632f` (the release 1.1 RTL, with the
ground plane's 22 block RAMs anchored by `constraints/floorplan.py` and the
core-clock broadcasts on primary networks by `flow/broadcast_globals.py`)
was placed and routed on seeds 2 to 5 side by side, each followed by the
hold and crossing checks:

    make synth
    make seed-check SEED=2 & make seed-check SEED=3 & make seed-check SEED=4 & make seed-check SEED=5
    python3 flow/full_summary.py --flow build/flow --seeds "2 3 4 5" --committed 2

`make synth` printed `netlist_settings: detector_top ND 70, release 1.1,
12-bit weights, VERSION 0x01010C46`. The four runs shared the machine with
the full-size simulations, the short cases and a CI run, and each nextpnr
process got part of a core.

| Seed | Outcome | Hold | Crossings | Router, s | Wall time | `clk_cap_l` | `clk_cap_r` | `clk_core` | `clk_sdram` | `clk_sen_l` | `clk_sen_r` | `clk_usb` | `u_sensor_left.activity_clk` | `u_sensor_right.activity_clk` |
| --- | --- | --- | --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| 2 (committed) | pass, routed | pass, worst 0.317 ns | pass | 1930 | 1 h 00 min | 147.9 | 156.2 | 64.4 | 125.4 | 115.4 | 157.4 | 115.6 | 551.0 | 378.4 |
| 3 | misses clk_sdram | pass, worst 0.359 ns | pass | 2725 | 1 h 06 min | 150.4 | 152.9 | 63.4 | 113.4 (fail) | 124.7 | 151.6 | 111.8 | 452.9 | 353.7 |
| 4 | misses clk_sdram | pass, worst 0.317 ns | pass | 1879 | 55 min 46 s | 153.2 | 162.7 | 65.8 | 124.0 (fail) | 112.7 | 157.4 | 117.6 | 551.0 | 314.3 |
| 5 | pass, routed | pass, worst 0.263 ns | pass | 2145 | 1 h 03 min | 143.2 | 154.9 | 65.9 | 127.3 | 119.6 | 148.4 | 99.2 | 559.6 | 271.8 |
| required, MHz | | | | | | 111.4 | 111.4 | 50.0 | 125.0 | 74.3 | 74.3 | 60.0 | 111.4 | 111.4 |

Every seed routes, seed 5 included, which never finished routing on the
release 1.0 netlist. Seeds 2 and 5 meet every clock, with hold and crossings
passing, so the committed seed and one other meet. Seeds 3 and 4 miss
`clk_sdram`, so the aim of three seeds of four is not met.

## What limits `clk_sdram`

| Seed | Path | Levels | Routing |
| --- | --- | ---: | --- |
| 2 | `replay_stage` read address through `replay_lost` into `buffer_next` | 8 | 6.14 of 7.97 ns |
| 3 | `right_entry_pop` through the entry slice `u_left_slice_bridge.advance` and `ram_write` into `read_now` | 5 | 7.52 of 8.82 ns |
| 4 | `replay_stage` read address through `replay_lost` into `buffer_next` | 8 | 6.23 of 8.06 ns |
| 5 | `replay_stage` read address through `replay_lost` into `buffer_next` | 8 | 6.02 of 7.86 ns |

The settings lock of `regs_sdram`, which limited seeds 3 to 5 in
`runs/pnr-16-late-select`, no longer appears. Three seeds are now limited
by the bridge's buffer table taking the replay's loss of a view
(`replay_lost`) through eight LUT levels, the path that the SDRAM domain
out of context also names (`runs/pnr-17-sdram-depth`). Seed 3 is limited
by routing between the entry slices of the sensor FIFOs and the bridge's
write side, 7.52 ns of routing in five levels. Keeping the loss of a view
in a flop a clock ahead of the buffer table, as was done for the hold flag
of the settings lock, would remove most of the first path; it was not done.

## Hold and crossings

On seed 2 every same-clock path meets its hold need with no assumed skew
(worst 0.317 ns on `clk_core`, 77,820 endpoints, and 0.359 ns on
`clk_sdram`, 9,387 endpoints), including the paths through the five
broadcast buffers that `flow/hold_check.py` now follows. Every crossing
ends in a synchronizer within its bound; the closest is the SDRAM-domain
reset into the left receiver's activity divider, 6.574 ns against 7.000 ns.
Seeds 3, 4 and 5 pass both checks as well.

`placement_seed2.png` shows seed 2 coloured by unit.

## Not checked

nextpnr gives the primary networks no delay, so the broadcast resets and
enables of the core clock are timed without their insertion delay (README,
known issues). Hold at the pins rests on the assumed figures of the I/O
budgets. Seeds other than 2 to 5 were not run.
