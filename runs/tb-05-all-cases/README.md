# Top-level testbench: every short-frame case with both library lists on the final RTL

`python3 tests/run_tb.py --lib both --jobs 6` ran the 52 cases that are not
full-size twice on this machine:

- on commit `1ee92a8` (the FIFO flags in flops and the registered read
  groups of `regs_sdram`, the first run of both), and
- on commit `e68104b`, whose RTL is that of `c91a4cc`: the clock-active
  flags from the bridge's loss monitor (design review W18) and the
  start-of-frame pulses and link states through two registers each. No RTL
  changed after `c91a4cc`.

Each case runs with the ASIC models and with the ECP5 wrappers; it passes
only when it passes with both lists and the two give identical records.
`tests/known_misses.txt` lists no case.

```
build with rtl/lib/asic.f took 58 s
build with rtl/lib/ecp5.f took 76 s
cases took 3886 s
52 passed, 0 failed                                   (1ee92a8)

build with rtl/lib/asic.f took 63 s
build with rtl/lib/ecp5.f took 83 s
cases took 3601 s
52 passed, 0 failed                                   (e68104b)
```

Both runs shared the machine with four place-and-route runs and, for part
of their time, the netlist build and unit suites. The 104 simulations of
the second run took 21,152 s in all, from 6 s (`reset_access`) to 534 s
(`rois_128_row` with the ECP5 list).

| Cases | Result on `e68104b` |
| --- | --- |
| `stream_short`, `normal_stream`, `first_scored_pair`, `wide_1920`, `rois_128_row`, `host_stalls`, `capture_enable`, `bit_error`, `reset_access`, `command_split`, `command_timeout` | pass |
| `reset_core`, `reset_sdram`, `reset_sensor_left`, `reset_capture_left`, `reset_usb`, `reset_usb_sensor_held` | pass |
| `reset_edge_core`, `reset_edge_sdram`, `reset_edge_usb`, `reset_edge_sensor_left`, `reset_edge_sensor_right`, `reset_edge_capture_left`, `reset_edge_capture_right` | pass |
| `sdram_reset_read`, `sdram_reset_write`, `sdram_reset_refresh` | pass |
| `clock_lost_right`, `clock_lost_both`, `clock_lost_left_after_sync`, `clock_lost_left_frame`, `clock_lost_left_replay`, `clock_lost_left_blanking`, `clock_lost_right_frame`, `clock_lost_right_replay`, `clock_lost_right_blanking` | pass, first pair 0.69 to 1.17 frame periods after the clock returned (limit 2) |
| `skew_two_lines`, `skew_left_late`, `skew_left_over`, `skew_right_over` | pass |
| `drop_link`, `drop_missing`, `drop_core_busy`, `drop_overflow_nearest` | pass |
| `trace_readback`, `trace_ring_wrap` | pass |
| `loss_baseline`, `loss_reset_core`, `loss_reset_sdram`, `loss_reset_usb` | pass |
| `settings_capture_running`, `settings_locked_kinds` | pass |

The recovery figures equal those of `runs/tb-04-first-sync-lock`, so the
extra clock of the FIFO flags and of the start-of-frame registers moved no
pair start by a frame.

## Not run here

The full-size scenes (`--full`) are recorded apart. The testbench reads
`BRIDGE_STATUS` only through masks on bit 7, so the clock-active flags of
W18 are checked by the bridge unit case `loss` and not at the top level.
