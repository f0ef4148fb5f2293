# Netlist smoke test at 70 levels: six of six cases equal the RTL

The `netlist` stage of the first `make full` run synthesized `detector_top`
at 70 disparity levels (release 1.1, from `rtl/top/release.vh`) with
`synth_ecp5 -nowidelut`, loaded the block RAM contents, and ran the six
cases of `NETLIST_CASES` on the netlist and on the RTL with the ECP5 list,
in a clean clone of commit `fe72be5` with no home folder:

    make full        # stage netlist: make netlist

```
synth: detector_top into build/netlist, 70 disparity levels, release 1.1
reset_access: PASS reset_access [netlist] (15 s)
reset_sdram: PASS reset_sdram [netlist] (1377 s)
reset_core: PASS reset_core [netlist] (1575 s)
normal_stream: PASS normal_stream [netlist] (1768 s)
clock_lost_right: PASS clock_lost_right [netlist] (1241 s)
clock_lost_left_frame: PASS clock_lost_left_frame [netlist] (1317 s)
```

| Case | Responses equal | Records | Trace entries | Pair starts |
| --- | ---: | ---: | ---: | ---: |
| `reset_access` | 732 | 0 | 0 | 0 |
| `reset_sdram` | 735 | 7 | 0 | 8 |
| `reset_core` | 698 | 7 | 0 | 9 |
| `normal_stream` | 593 | 10 | 0 | 4 |
| `clock_lost_right` | 555 | 7 | 27 | 8 |
| `clock_lost_left_frame` | 561 | 8 | 26 | 9 |

Every response, record, trace entry and pair start, in time and attributes,
equals the RTL. `clock_lost_right`, which started pair 6 one core clock
early in `runs/gl-02-netlist` to `runs/gl-04-netlist`, now passes: the
sensor's activity divider takes a reset, so its start phase no longer moves
the instant at which the bridge sees the clock return (design review P5).
The stage took 4,791 s, with the machine shared by the full-size runs and
place and route.

## Not run

The RTL of `fe72be5` lacks the one-line fix of `a73632f`, which clears a
replay fetch in flight at a core reset (design review W19). The netlist of
`a73632f` was not simulated. None of the six cases places a core reset on a
fetch in flight, and `reset_core` passed on the RTL both before and after
the fix.
