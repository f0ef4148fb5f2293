# Netlist smoke test of release 1.2: six of six cases equal the RTL

The `netlist` stage of `make full` synthesized `detector_top` at 70
disparity levels (release 1.2, from `rtl/top/release.vh`) with
`synth_ecp5 -nowidelut`, loaded the block RAM contents, and ran the six
cases of `NETLIST_CASES` on the netlist and on the RTL with the ECP5 list,
in a clean clone of commit `64e5ff3` with no home folder
(`runs/full-02-release-1.2`):

```
synth: detector_top into .../build/netlist, 70 disparity levels, release 1.2
reset_access: PASS reset_access [netlist] (12 s)
reset_sdram: PASS reset_sdram [netlist] (747 s)
reset_core: PASS reset_core [netlist] (867 s)
normal_stream: PASS normal_stream [netlist] (956 s)
clock_lost_right: PASS clock_lost_right [netlist] (897 s)
clock_lost_left_frame: PASS clock_lost_left_frame [netlist] (869 s)
PASS netlist: 6 cases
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
equals the RTL, with the same counts as on release 1.1
(`runs/gl-05-netlist`). The stage took 2,729 s on a machine
shared with place and route and the full-size runs.

## Not run

The netlist build has no stream probes, so the spacing assertion of the
timeline pulses runs in the RTL cases only. None of the six cases forms an
empty pair, drops a pair before line 0 or sends a false 0xFFF; those are
shown on the RTL by `empty_pair_plane`, `drop_abort_line0` and
`link_false_fff`.
