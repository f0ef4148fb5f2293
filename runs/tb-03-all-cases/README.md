# Top-level testbench: every short-frame case with both library lists

`python3 tests/run_tb.py --lib both --jobs 8` ran the 52 cases that are not
full-size on commit `58f2393`, each with the ASIC models and the ECP5
wrappers. A case passes only when it passes with both lists and the two give
identical records. The cases of this round add a reset of each domain alone
with an access forced in its first clock, the SDRAM reset inside a read, a
write and a refresh, clock loss in three places on each side and on both,
skew on both sides, exact drop counts, the trace read back entry by entry,
the USB reset beside held sensors, the host command time-out, the loss
accounts and settings written while capture runs.

```
build with rtl/lib/asic.f took 42 s
build with rtl/lib/ecp5.f took 58 s
cases took 3018 s
47 passed, 5 failed
```

| Cases | Result | Seconds, ASIC and ECP5 |
| --- | --- | --- |
| `stream_short`, `normal_stream`, `first_scored_pair`, `wide_1920`, `rois_128_row`, `host_stalls`, `capture_enable`, `bit_error`, `reset_access` | pass | 5 to 524 |
| `reset_core`, `reset_sdram`, `reset_sensor_left`, `reset_capture_left`, `reset_usb` | pass | 163 to 256 |
| `reset_edge_core`, `reset_edge_sdram`, `reset_edge_usb`, `reset_edge_sensor_left`, `reset_edge_sensor_right`, `reset_edge_capture_left`, `reset_edge_capture_right` | pass | 165 to 225 |
| `sdram_reset_read`, `sdram_reset_write`, `sdram_reset_refresh` | pass | 159 to 196 |
| `clock_lost_right`, `clock_lost_left_frame`, `clock_lost_left_replay`, `clock_lost_left_blanking`, `clock_lost_right_frame`, `clock_lost_right_replay`, `clock_lost_right_blanking`, `clock_lost_both` | pass | 162 to 252 |
| `clock_lost_left_after_sync` | fail, listed (first pair 2.03 frame periods after the return) | 175 and 218 |
| `skew_two_lines`, `skew_left_late`, `skew_left_over`, `skew_right_over` | pass | 96 to 149 |
| `drop_link`, `drop_missing`, `drop_core_busy`, `drop_overflow_nearest` | pass | 93 to 219 |
| `trace_readback`, `trace_ring_wrap` | pass | 263 to 495 |
| `reset_usb_sensor_held`, `command_timeout`, `command_split` | pass | 129 to 230 |
| `settings_capture_running`, `settings_locked_kinds` | pass | 84 to 195 |
| `loss_baseline`, `loss_reset_sdram`, `loss_reset_usb` | fail on this commit, fixed in the testbench | 172 to 221 |
| `loss_reset_core` | fail on this commit, case corrected | 64 and 67 |

The recovery after a returning clock, measured from the return to the first
pair that starts in the core, was 1.12 frame periods in blanking, 1.69 in
mid-frame and with both clocks lost, 1.83 during replay and 2.03 in
`clock_lost_left_after_sync`.

## Causes and fixes

| Case | Cause | Fix |
| --- | --- | --- |
| `loss_baseline`, `loss_reset_sdram`, `loss_reset_usb` | the testbench tally of the event merge counted its combinational take strobe from time 0, and the core reset copies of this round left the merge's sources with random state for the clocks before their first reset edge, so the tally held one event more than the design's account, which counts from the board reset | the tally counts from the board reset on (`tb/loss_tally.vh`) |
| `loss_reset_core` | the case loaded the core settings again after the core reset while capture ran, which the settings lock refuses with status 3 | the case stops capture, waits for `SETTINGS_LOCKED` to read 0 and loads them then, as `reset_core` does |
| `sdram_reset_write` (before this run) | after an SDRAM-domain reset inside a frame the rest of the frame still reached the sensor FIFO heads, which the lock counted as frames in flight, so the settings locked for part of every line | a waiting entry counts only up to eight clocks after `CAPTURE_ENABLE` falls |
| `reset_edge_capture_left`, `reset_edge_capture_right` (before this run) | a reset of the capture domain alone cut lines out of the frame in flight, and the pixel domain ended the short frame normally | the capture side sends a restart entry, and the frame ends with an error entry |

## Cases run again after the fixes

The cases touched by the fixes and by the registered lock levels of commit
`396acc6` were run again on commit `1b38e77` with both lists, and every one
passed:

```
python3 tests/run_tb.py --lib both --jobs 8 settings_capture_running settings_locked_kinds reset_core \
    reset_edge_core reset_edge_sdram sdram_reset_read sdram_reset_write sdram_reset_refresh \
    loss_baseline loss_reset_core loss_reset_sdram loss_reset_usb
12 passed, 0 failed
```

The CI run of `1b38e77` then failed its four-state stage: Icarus crashed on
a queue declared inside an automatic task of the host model, which the split
accesses of this round added. The queue moved to the module (commit
`88ae6a6`), and the three cases that use the host model's new commands passed
again with both lists:

```
python3 tests/run_tb.py --lib both --jobs 4 command_split command_timeout loss_reset_usb
PASS command_split [asic] (252 s, 0 records)
PASS command_split [ecp5] (292 s, 0 records)
PASS command_timeout [asic] (264 s, 0 records)
PASS command_timeout [ecp5] (293 s, 0 records)
PASS loss_reset_usb [asic] (263 s, 3 records)
PASS loss_reset_usb [ecp5] (299 s, 3 records)
```

The other 40 cases were not run again on `1b38e77`. Between the two commits
the RTL changed only in the lock level that the register files send to the
USB side, now taken from a flop, and the nine CI cases among them ran in the
CI run of that commit.

## Not run

The full-size cases are in `runs/tb-02-full-size-rate` and were not run
again on this commit. Line coverage was not measured with these cases.
