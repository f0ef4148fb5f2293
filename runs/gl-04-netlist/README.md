# Netlist on the release RTL: five of six cases equal the RTL, `clock_lost_right` one pair start a clock early

`make netlist NETLIST_PARALLEL=2` was run on commit `2e73f42` (the release
RTL). It checks the DP16KD contents model, synthesizes `detector_top` with
`synth_ecp5`, loads every block RAM's contents, and runs the six cases of
`NETLIST_CASES` on the netlist under Verilator, two at a time, each against
the RTL with the ECP5 library list.

```
python3 tests/netlist/dp16kd_check.py      PASS
bash tests/netlist/synth.sh                synth took 462 s, 1,247,988 lines
NETLIST_PARALLEL=2 NETLIST_REFERENCE=ecp5 bash tests/netlist/run.sh reset_access normal_stream \
    reset_core reset_sdram clock_lost_right clock_lost_left_frame
FAIL netlist: 1 of 6 cases
```

The netlist has 37,537 `LUT4`, 39,692 `TRELLIS_FF`, 6,768 `CCU2C`, 262
`TRELLIS_DPR16X4`, 153 `DP16KD` and 93 `MULT18X18D` cells. The Verilator
build of the testbench around it took 718 s.

| Case | Result | Responses | Records | Trace entries | Pair starts equal | Netlist | RTL |
| --- | --- | ---: | ---: | ---: | --- | ---: | ---: |
| `reset_access` | pass | 727 | 0 | 0 | 0 of 0 | 13 s | 4 s |
| `normal_stream` | pass | 588 | 10 | 0 | 4 of 4 | 1,222 s | 287 s |
| `reset_core` | pass | 686 | 7 | 0 | 9 of 9 | 1,080 s | 257 s |
| `reset_sdram` | pass | 725 | 7 | 0 | 8 of 8 | 1,012 s | 254 s |
| `clock_lost_right` | fail, pair 6 starts 20 ns early | 550 | 7 | 27 | 7 of 8 | 1,218 s | 241 s |
| `clock_lost_left_frame` | pass | 556 | 8 | 26 | 9 of 9 | 1,360 s | 225 s |

Responses, records and trace entries equal the RTL's in every case, and
every case passed its own checks on the netlist, among them the recovery of
both clock-loss cases (0.69 frame periods after the clock returned).

```
clock_lost_right:   pair start 6: RTL (12030067.0, 5, False, False), netlist (12030047.0, 5, False, False)
clock_lost_right: FAIL clock_lost_right [netlist] (1218 s): pair starts: 8 on the netlist, 8 on the RTL, not equal
```

This is the failure of `runs/gl-03-netlist` and `runs/gl-02-netlist`, at the
same pair and time: one core clock between the netlist and the RTL at one
pair start after the right clock returns, with every output equal. In
`runs/gl-02-netlist` the RTL started from zero instead of random values
reproduced the netlist exactly, so the clock comes from storage without a
reset, which the two simulations fill differently. That was not repeated on
this commit.

## Not run

The ASIC list is not used as the reference, and no other case was run on
the netlist.
