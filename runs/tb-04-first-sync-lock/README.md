# Top-level testbench: lanes lock at their first sync after a reset

A lane of the sensor receiver now locks at the first sync it sees after a
reset, and every later sync must land on the same boundary. Before, a lane
locked only on its second sync, so a receiver that left reset just before a
frame lost that frame, and `clock_lost_left_after_sync` started its first
pair 2.03 frame periods after the clock returned. With the change the case
starts it after 1.03 frame periods and is no longer a listed miss.

Every figure below comes from the working tree of this change on top of
commit `efb1e97`, and the "before" figures from `efb1e97` itself. The
commands were:

```
python3 tests/run_tb.py --lib ecp5 --jobs 3 clock_lost_both clock_lost_left_after_sync \
    clock_lost_left_blanking clock_lost_left_frame clock_lost_left_replay clock_lost_right \
    clock_lost_right_blanking clock_lost_right_frame clock_lost_right_replay        # on efb1e97
python3 tests/run_tb.py --lib ecp5 --jobs 3 <the 52 cases that are not full-size>  # with the change
python3 tests/run_tb.py --lib ecp5 --jobs 1 clock_lost_right reset_edge_sensor_left \
    reset_edge_sensor_right reset_edge_capture_left reset_edge_capture_right
bash tests/unit/sensor_rx/run.sh
make lint
bash tests/fourstate/run.sh
```

The second run passed 49 of the 52 cases. The three that failed
(`clock_lost_right`, `reset_edge_sensor_left` and `reset_edge_sensor_right`)
and the two capture-reset cases, which passed with only 20 us to spare, were
changed as described below and passed in the third run. The 52 cases were
then run with the ASIC list:

```
python3 tests/run_tb.py --lib asic --jobs 3 <the 52 cases that are not full-size>
```

```
running 52 cases with rtl/lib/ecp5.f
cases took 3843 s
49 passed, 3 failed
running 5 cases with rtl/lib/ecp5.f
PASS clock_lost_right [ecp5] (429 s, 7 records)
PASS reset_edge_capture_left [ecp5] (262 s, 6 records)
PASS reset_edge_capture_right [ecp5] (229 s, 6 records)
PASS reset_edge_sensor_left [ecp5] (199 s, 6 records)
PASS reset_edge_sensor_right [ecp5] (145 s, 6 records)
5 passed, 0 failed
running 52 cases with rtl/lib/asic.f
PASS clock_lost_left_after_sync [asic] (211 s, 7 records)
cases took 3103 s
52 passed, 0 failed
```

## Cause and fix

The lanes of a returning sensor see the start-of-frame sync of its first
frame before any other sync, because the sensor sends nothing until a frame
sync. A lane that needs two syncs at one boundary therefore loses that
frame whenever the receiver comes up in the vertical blanking, and the
bridge, which takes the first frame after the sensor comes up, counts
`DROP_MISSING` and takes the next pair one frame period later.

`sensor_lane.v` now locks at the first sync after a reset and keeps the
boundary while later syncs land on it. A sync at another boundary unlocks
the lane, which ends the frame in flight with error code 1, and the lane
locks again at the next sync at the new boundary. A false first sync is
exposed by the next real sync, and because every code word follows a sync,
a frame started on a false boundary ends with error code 1 before its end
of frame.

## Recovery after a returning clock

Each clock-loss case prints the time from the return of the clock to the
first pair that starts in the core, in frame periods of 1.139 ms. The ASIC
and ECP5 lists gave the same figures after the change.

| Case | Before (`efb1e97`) | After |
| --- | --- | --- |
| `clock_lost_left_after_sync` | 2.03, fail | 1.03 |
| `clock_lost_both` | 1.69 | 0.69 |
| `clock_lost_left_frame`, `clock_lost_right_frame` | 1.69 | 0.69 |
| `clock_lost_left_replay`, `clock_lost_right_replay` | 1.83 | 0.83 |
| `clock_lost_right` | 1.69 | 0.69 |
| `clock_lost_left_blanking`, `clock_lost_right_blanking` | 1.12 | 1.17 |

In the frame, replay and both-clock cases the receiver comes up before the
first frame after the return, which is now taken, so each gains one frame
period. In the blanking cases the receiver comes up inside the active
lines, where the lanes locked before the next take period in either
version. Their 0.05 more comes from the testbench, which now enables
capture 61 us later (see below), while these two cases stop the clock at
a fixed time.

## Start-up frame and the cases timed by frame number

The first frame after start-up is now frame 0 instead of frame 1, so the
pairs are taken from frames 0, 2, 4 and so on. Every case that places an
event by frame number or by a time in frame periods was moved one frame
earlier, so that the event meets the same pair as before.

| Cases | Change |
| --- | --- |
| `bit_error` | bit errors in frames 0 and 1, resynchronization at 2.0 |
| `clock_lost_both`, `clock_lost_left_frame`, `clock_lost_right_frame` | clock stops in frame 4 |
| `clock_lost_left_replay`, `clock_lost_right_replay`, `clock_lost_left_after_sync` | clock stops in frame 3 |
| `clock_lost_right` | clock stops in frame 1 |
| `drop_link`, `drop_missing` | bit error in frame 2 |
| `drop_core_busy` | counters read after 12.0 frame periods |
| `reset_capture_left` | clock pause in frame 2 |
| `reset_core`, `reset_edge_core`, `reset_edge_sdram`, `reset_edge_usb`, `reset_usb`, `reset_sdram`, `reset_sensor_left`, `loss_reset_core`, `loss_reset_sdram` | reset at 3.3 frame periods, resynchronization one frame earlier |
| `sdram_reset_read`, `sdram_reset_refresh` | reset after 3.3 frame periods (3,760,020 ns) |
| `sdram_reset_write` | reset after 2.6 frame periods (2,962,440 ns) |
| `loss_reset_usb` | USB resets from 2.5 frame periods |
| `settings_capture_running` | settings written after 0.2 and capture stopped after 0.8 frame periods |
| `trace_readback` | late right view in frame 2, sensor reset after 5.9 frame periods |
| `trace_ring_wrap` | ring writes held from 3.5 frame periods |
| `skew_left_over`, `skew_right_over`, `skew_two_lines`, `skew_left_late` | late frames one earlier |
| `reset_edge_capture_left`, `reset_edge_capture_right`, `reset_edge_sensor_left`, `reset_edge_sensor_right` | reset at 2.9 frame periods |

The last row is not a plain shift. The core is not ready for a pair until
about 1.19 ms after power-up in the testbench, so pair 0 from frame 0
reaches the core late and holds it until 3.17 ms, and pair 1 is presented
only then, 0.24 frame periods after frame 2 started. A reset at 2.76 frame
periods (3.145 ms), one frame before the old time, came before that
presentation and dropped the pair as `DROP_MISSING` instead of aborting it.
At 2.9 frame periods (3.304 ms) the pair is written and replayed, as the
cases intend.

Five cases had checks that counted the frame the old lanes lost after the
return. These checks now require that nothing is lost:

| Case | Before | After |
| --- | --- | --- |
| `clock_lost_left_frame`, `clock_lost_right_frame` | `drops == 2`, `DROP_MISSING == 1` | `drops == 1`, `DROP_MISSING == 0` |
| `clock_lost_left_replay`, `clock_lost_right_replay` | `drops == 1`, `DROP_MISSING == 1` | `drops == 0`, `DROP_MISSING == 0` |
| `clock_lost_right` | `DROP_MISSING >= 1` | `DROP_MISSING == 0` |

## Capture enabled before the SDRAM was initialized

`drop_overflow_nearest` failed with the new lanes because its first pair
arrived aborted. The testbench enabled capture at about 540 us, while the
SDRAM controller finished its power-up sequence only at 601 us. Frame 0
started at 552 us, and its short lines filled both sensor FIFOs (301 and
326 writes refused) before the bridge could write to the SDRAM. The old
lanes never received frame 0, which hid this. The bring-up of
`doc/handoff.rst` waits for `BRIDGE_STATUS[7]` before configuring, so the
testbench's `configure` now polls that bit before it returns. With
`--regmap` pointing at a copy of the register map that places
`BRIDGE_STATUS` at `0x1010`, which reads 0, the poll fails the case:

```
FAIL capture_enable [ecp5] (80 s): testbench: host: ERROR at 5501953.0 ns: script line 123: 1010 never read 00000080 under mask 00000080
```

The design itself still takes a frame that starts before the SDRAM is
initialized. A host that enables capture before `BRIDGE_STATUS[7]` is set
can lose that pair as an overflow or an abort, which is counted.

## Receiver unit test

The receiver testbench now sends 21 frames. After the 8 us clock stop the
serializer sends one line of idle words before the blanking, as a sensor
waits for its frame sync, and frame 16 must be received exact. The idle
line brings the receiver up about 2.0 us before frame 16 starts, against
0.3 us without it. A capture reset in the blanking after frame 18 is
followed by a one-bit slip of every lane inside line 0 of frame 19, so
that the boundary taken at the start-of-frame sync is not confirmed by the
next sync, and frame 19 must end with error entry 1 at line 0. At the start of frames 16 and 19 the
bench checks that the capture domain is out of reset and no lane is
locked. The old `lock_first_sync` fault is replaced by two faults:

| Fault | Change | Caught by |
| --- | --- | --- |
| `moved_boundary_locked` | a sync at a new boundary always locks | `frame 4 line marker 4 after line 3 with 0 pixels`, and frame 19 fails the same way |
| `second_sync_lock` | the first sync after a reset does not lock | `frame 16 missing` |

```
== testbench
  pass  asic library:  21 frames sent, 13 checked complete, 18 start-of-frame pulses, 4 errors (alignment 3, overflow 1)
  pass  ecp5 library:  21 frames sent, 13 checked complete, 18 start-of-frame pulses, 4 errors (alignment 3, overflow 1)
== planted faults, three at a time
  caught  second_sync_lock: FAIL 297076.0 ns: frame 16 missing
  caught  moved_boundary_locked: FAIL 76332.0 ns: frame 4 line marker 4 after line 3 with 0 pixels
== 10 of 10 planted faults caught
PASS sensor_rx unit
```

With the old `sensor_lane.v` the new bench fails on frames 16 and 19
missing, 2 alignment error entries against 3 and no alignment loss against
1. The start check fails when the capture reset before frame 19 is left
out (`frame 19 starts with the capture reset at 1 and lanes locked 1111`).

`make lint` passed with both library lists.

## Four-state run

`bash tests/fourstate/run.sh` fails with the change and passes on
`efb1e97`:

```
fourstate: ERROR sdram_dq is 00000101011100000000010101101xx1 at 304103.1 ns (sdram domain)
FAIL fourstate_short: 1 errors from the unknown-value monitor
```

On `efb1e97` no pixel reached the SDRAM pins in the 331 us run (0 of
28,744 SDRAM clocks carried data), because frame 0 was lost in the lanes.
Now frame 0 is received and written. The unknown bits come from the right
receiver's lane pins: the filtered LVDS input model of the four-state run
(`tests/fourstate/lib_lvds_in_filtered.v`) set its output to x 50 ps after
a lane edge at 299,992.721 ns although both legs differed by then, and the
output stayed x until the next edge, so one capture clock delivered two
unknown bits of pixel 0x569. Why the model does so under Icarus was not
found, and the run is left failing.

## Not run

The full-size cases, line coverage, the netlist smoke test, the unit
suites other than `sensor_rx` and CI as a whole (`make test`) were not run
on this change. The two library lists were run separately, so their records
were each compared with the model but not with each other. The receiver was
not synthesized or placed again, so its resource and Fmax tables in the
specification still describe the logic before the change, which replaces a
constant by the inverse of an existing flop in two assignments. The C++
model works on pairs of stills and has no frame numbering, so it needed no
change.
