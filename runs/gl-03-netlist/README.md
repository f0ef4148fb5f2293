# Netlist on the final RTL: five of six cases equal the RTL, `clock_lost_right` one pair start a clock early

`make netlist` was run on commit `e68104b` (RTL of `c91a4cc`, the last RTL
change) in a build folder of its own. It checks the DP16KD contents model,
synthesizes `detector_top` with `synth_ecp5`, loads every block RAM's
contents, and runs the six cases of `NETLIST_CASES` on the netlist under
Verilator, three at a time, each against the RTL with the ECP5 library
list. The first run of this round, on commit `1ee92a8`, failed
`reset_access`: `BRIDGE_STATUS[4]` and `[5]` read the phase of the activity
dividers, which start elsewhere in the netlist than in the RTL (design
review W18, fixed in `2f35877`); it was stopped after that case.

```
python3 tests/netlist/dp16kd_check.py      PASS, and the planted INITVAL fault is found
bash tests/netlist/synth.sh                synth took 485 s, 1,248,043 lines
NETLIST_PARALLEL=3 NETLIST_REFERENCE=ecp5 bash tests/netlist/run.sh reset_access normal_stream \
    reset_core reset_sdram clock_lost_right clock_lost_left_frame
FAIL netlist: 1 of 6 cases
```

The netlist has 37,518 `LUT4`, 39,690 `TRELLIS_FF`, 6,769 `CCU2C`, 262
`TRELLIS_DPR16X4`, 153 `DP16KD` and 93 `MULT18X18D` cells. The Verilator
build of the testbench around it took 721 s with 4 jobs.

| Case | Result | Responses | Records | Trace entries | Pair starts equal | Netlist | RTL |
| --- | --- | ---: | ---: | ---: | --- | ---: | ---: |
| `reset_access` | pass | 727 | 0 | 0 | 0 of 0 | 15 s | 5 s |
| `normal_stream` | pass | 588 | 10 | 0 | 4 of 4 | 1,285 s | 289 s |
| `reset_core` | pass | 686 | 7 | 0 | 9 of 9 | 1,163 s | 269 s |
| `reset_sdram` | pass | 725 | 7 | 0 | 8 of 8 | 970 s | 222 s |
| `clock_lost_right` | fail, pair 6 starts 20 ns early | 550 | 7 | 27 | 7 of 8 | 1,029 s | 162 s |
| `clock_lost_left_frame` | pass | 556 | 8 | 26 | 9 of 9 | 988 s | 205 s |

Responses, records and trace entries equal the RTL's in every case, and
every case passed its own checks on the netlist, among them the recovery of
both clock-loss cases (0.69 frame periods after the clock returned).

```
clock_lost_right:   pair start 6: RTL (12030067.0, 5, False, False), netlist (12030047.0, 5, False, False)
clock_lost_right: FAIL clock_lost_right [netlist] (1029 s): pair starts: 8 on the netlist, 8 on the RTL, not equal
```

This is the failure of `runs/gl-02-netlist` (there pair 5, on `efb1e97`):
one core clock between the netlist and the RTL at one pair start after the
right clock returns, with every output equal. In that record the RTL
started from zero instead of random values reproduced the netlist exactly,
so the clock comes from storage without a reset, which the two simulations
fill differently. That was not repeated on this commit.

## Not run

The ASIC list is not used as the reference, and no other case was run on
the netlist.
