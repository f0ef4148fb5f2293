# Full design placed and routed: every clock met except the SDRAM clock

`make pnr` was run on the whole design for seeds 1 to 4 side by side, from
the netlist of commit `3e0e0e5` (`synth_ecp5 -nowidelut`, `--placer static`,
no allow-fail option). Seeds 1 and 2 finished routing in about 60 minutes,
seed 3 in about 95 minutes, and seed 4 had not finished routing after 100
minutes, with about 84,000 arcs left in congestion.

```
Info:           TRELLIS_FF:   37364/  83640    44%
Info:         TRELLIS_COMB:   56733/  83640    67%
Info:               DP16KD:     153/    208    73%
Info:           MULT18X18D:      99/    156    63%
ERROR: Max frequency for clock '$glbnet$u_detector.clk_sdram': 74.06 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$u_detector.clk_core': 65.36 MHz (PASS at 50.00 MHz)
```

| Clock | Required MHz | Seed 1 | Seed 2 | Seed 3 |
| --- | ---: | ---: | ---: | ---: |
| `clk_core` | 50.0 | 60.4 | 65.4 | 64.4 |
| `clk_sdram` | 125.0 | 73.0 (fail) | 74.1 (fail) | 68.6 (fail) |
| `clk_cap_l` | 111.4 | 123.8 | 128.4 | 109.1 (fail) |
| `clk_cap_r` | 111.4 | 162.5 | 177.0 | 168.6 |
| `clk_sen_l` | 74.3 | 141.1 | 138.2 | 133.3 |
| `clk_sen_r` | 74.3 | 130.5 | 128.4 | 123.9 |
| `clk_usb` | 60.0 | 122.2 | 128.4 | 120.4 |

## Cause

The SDRAM clock misses by 41%. Its critical path (13.5 ns on seed 2, ten
logic levels) starts at the clock-to-output of a sensor FIFO block RAM
(4.26 ns, no output register) and runs through the first-word-fall-through
read side, the bridge's start-of-frame and pull-address logic and back into
the FIFO's read enable. None of the SDRAM-domain units was timed out of
context before integration, because their I/O cells cannot be placed out of
context.

On seed 3 the left capture clock also misses by 2%. Its path (9.17 ns) is
the capture domain's reset, from the reset synchronizer through 5.67 ns of
routing into the reset of a lane's DDR input register in the I/O cell.

## Fixes

The capture registers no longer take a reset (`rtl/sensor/sensor_lane.v`),
because the word alignment discards whatever they hold, which removes the
seed 3 path. This was applied after these runs and has not been placed and
routed yet. For the SDRAM clock, not yet applied:

Register the read side of `async_fifo` with a small prefetch buffer, so that
neither the block RAM output nor the consumer's pop decision sits on one
path, and pipeline the bridge's pull-address selection by one clock. The
core clock needs no change (60 to 65 MHz against 50).

## Crossings

`flow/crossing_check.py` on seed 2 lists 22 clock pairs. Every synchronizer
input meets the shorter of its two periods less 1 ns (worst 3.07 ns, the
activity divider of the left sensor into the SDRAM domain), and every
register-bus data path is within two destination periods. The check still
fails on one pair: two nets from the SDRAM domain reach the enable of a flop
in the left receiver's frame logic. They are most likely the `FRAME_WIDTH`
and `FRAME_HEIGHT` settings, which the receiver reads without a synchronizer
and which must not change during a frame, but synthesis renamed the nets, so
the check cannot recognise them.

## Not checked

Hold is not reported by this nextpnr version. No bitstream was packed from
these runs, because `make pnr` stops on the missed clock.
