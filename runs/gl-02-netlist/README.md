# Netlist with the sensor register slice: six cases equal the RTL, one pair start a clock early

The `synth_ecp5` netlist of `detector_top` was built from commit `efb1e97`
(the register slice between each sensor FIFO and the bridge) with the runner
changes described here, which take their own commit id when they are merged.
Six top-level cases ran to their end on the netlist under Verilator, each
against the RTL with the ECP5 library list. In every case the host responses,
the detection records and the trace entries read by the host equal the RTL's:
3,530 responses, 35 records and 47 trace entries in all. The pair starts in
the core, compared with their times for the first time in this run, are equal
in five cases. In `clock_lost_right` the netlist starts the fifth pair 20 ns
(one core clock) before the RTL, so that case fails. The RTL started from zero
instead of from random values reproduces the netlist run exactly, so the
clock comes from storage without a reset and not from synthesis.

```
python3 tests/netlist/dp16kd_check.py
tests/netlist/synth.sh
NETLIST_PARALLEL=3 NETLIST_REFERENCE=ecp5 tests/netlist/run.sh normal_stream clock_lost_right \
    clock_lost_left_frame reset_core reset_sdram reset_access
```

```
synth took 435 s
netlist: build/netlist/detector_netlist.v, 1228947 lines, written in 9 s
netlist: 153 block RAMs, 308 INITVAL words not zero
lint: the testbench builds around the nets of the netlist
build: build/netlist/obj/tb_top is up to date
normal_stream:   RTL reference [ecp5] passed in 229 s, 556 responses, 0 differ from the netlist
normal_stream:   records.hex: 10 lines, equal on the netlist and the RTL
normal_stream:   pair starts: 4, equal in time and attributes on the netlist and the RTL
normal_stream: PASS normal_stream [netlist] (1476 s)
clock_lost_right:   trace.txt: 24 lines, equal on the netlist and the RTL
clock_lost_right:   pair start 5: RTL (11967667.0, 4, False, False), netlist (11967647.0, 4, False, False)
clock_lost_right: FAIL clock_lost_right [netlist] (1193 s): pair starts: 7 on the netlist, 7 on the RTL, not equal
FAIL netlist: 1 of 6 cases
```

## Results

The netlist has 36,999 `LUT4`, 38,852 `TRELLIS_FF`, 6,720 `CCU2C`, 262
`TRELLIS_DPR16X4`, 153 `DP16KD` and 93 `MULT18X18D` cells. Synthesis took
435 s. The Verilator build of the testbench around it took 691 s with 3 jobs
(`NETLIST_JOBS=3 NETLIST_REFERENCE=ecp5 tests/netlist/run.sh reset_access`),
and 962 s with 2 jobs once the hooks below were added (the same command with
`NETLIST_JOBS=2` and `clock_lost_right`). The six cases of the command above
ran three at a time and took 44 minutes of wall-clock time together, on a
machine that other jobs shared.

| Case | Result | Responses | Records | Trace entries | Pair starts equal | Simulated | Netlist | RTL |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `reset_access` | pass | 682 | 0 | 0 | 0 of 0 | 0.62 ms | 8 s | 3 s |
| `normal_stream` | pass, every record also equal to the model | 556 | 10 | 0 | 4 of 4 | 22.6 ms | 1,476 s | 229 s |
| `reset_core` | pass | 640 | 6 | 0 | 8 of 8 | 18.2 ms | 1,031 s | 204 s |
| `reset_sdram` | pass | 636 | 6 | 0 | 7 of 7 | 16.0 ms | 862 s | 193 s |
| `clock_lost_right` | fail, pair 5 starts 20 ns early | 505 | 6 | 24 | 6 of 7 | 18.2 ms | 1,193 s | 196 s |
| `clock_lost_left_frame` | pass | 511 | 7 | 23 | 8 of 8 | 18.2 ms | 1,181 s | 202 s |

Responses, records and trace entries are all equal to the RTL's in every
case. Every case also passed its own checks on the netlist, among them the
recovery of both clock-loss cases (1.923 ms, 1.69 frame periods, after the
clock returned) and the aborted end-of-frame record of
`clock_lost_left_frame`. `reset_sdram` and `clock_lost_left_frame` are new on
the netlist and are now in `NETLIST_CASES`. The netlist simulated 18 to 20 us
per second in the long cases, against 84 to 103 us per second for the RTL.

## Why `normal_stream` stopped after four records

The earlier record shows no sign that the design or the testbench stopped
it. In `runs/gl-01-netlist` the run ended at 12.4 ms of simulated time after
about 1,100 s, with no mismatch, time-out or error line. The testbench stops early only at a record
that differs from the model, which prints a mismatch line when the record
arrives, at a host or SDRAM model error, which prints an error line, or at its
own time-out of 42.6 ms for this case. The runner's limit was 7,200 s. The
next record was due at 17.5 ms, so the run was most likely cut from outside
by the command that started it, which that record does not name. In this run the netlist delivered all 10 records at
the same times as the RTL (the last at 22,579,142.3 ns) in 1,476 s.

## The testbench no longer built around the netlist

The first build of this run failed after ten minutes of parsing, because the
testbench now includes `tb/loss_tally.vh` and `tb/sdram_reset_probe.vh`
outside `TB_HOOKS`, and both name RTL instances:

```
%Error: tb/loss_tally.vh:26:26: Can't find definition of 'clk_core' in dotted variable/method: 'dut.clk_core'
%Error: tb/sdram_reset_probe.vh:89:26: Can't find definition of 'clk_sdram' in dotted variable/method: 'dut.clk_sdram'
FAIL netlist: Verilator build failed, see build/netlist/build.log
```

With those two replaced, `clock_lost_right` gave records, trace and
responses equal to the RTL's but failed its own recovery check (`no pair
started in the core after the clock returned`), because the pair starts come
from `tb/pair_log.vh` under `TB_HOOKS`, which the netlist build did not
define. Five headers in `tests/netlist/tb` now take the place of those in
`tb/` for the netlist. `pair_log.vh` reads `clk_core` and the
`u_core.u_input.pair_*` nets, which synthesis keeps under their RTL names.
The other four fail a case that arms them and report none of their counts. `run.sh` lints
the testbench against the ports and nets of the netlist (7 s) before the
full build, so such an error now shows at once.

## The early pair start in `clock_lost_right`

The netlist starts pair 4 (the fifth) at 11,967,647.0 ns and the RTL at
11,967,667.0 ns. The earlier and later pairs start at equal times, and the
end-of-frame record of that pair reaches the host 33.4 ns earlier on the
netlist, with the same contents. Runs of the same case on the RTL, each with
the runner's command line of `clock_lost_right` (`command.txt` of its `ecp5`
folder) and one plusarg changed, isolate it:

| RTL start state | Pair 4 starts | Everything else against the netlist |
| --- | --- | --- |
| random, seed 7 (the runner's default) | 11,967,667.0 ns | records, trace and responses equal, read times differ |
| zero (`+verilator+rand+reset+0`) | 11,967,647.0 ns | `host.log` identical, read times included |
| random, seed 8 | 11,967,647.0 ns | `host.log` identical, one more pair start logged at 501,047.0 ns (sequence 3271) |

The netlist flops start at their reset value and its RAMs at their `INITVAL`
contents, while the RTL gives every register and memory without a reset a
random value. The timing of the pair after the clock returns therefore hangs
on that start state, and the netlist behaves as the RTL does from zero. The
register or memory that carries it was not found.

The runner now takes the start state for both sides, and the case passes
when both start from zero:

```
NETLIST_INITIAL=zero NETLIST_REFERENCE=ecp5 tests/netlist/run.sh clock_lost_right
clock_lost_right:   RTL reference [ecp5] passed in 157 s, 505 responses, 0 differ from the netlist
clock_lost_right:   records.hex: 6 lines, equal on the netlist and the RTL
clock_lost_right:   trace.txt: 24 lines, equal on the netlist and the RTL
clock_lost_right:   pair starts: 7, equal in time and attributes on the netlist and the RTL
clock_lost_right: PASS clock_lost_right [netlist] (1009 s)
```

The netlist run from zero wrote the same `host.log` as its run from random
values. The default stays random, as for every RTL run, and the case stays in
the list and fails with it.

The extra start with seed 8 comes from the testbench's pair log, which
samples `pair_start` at the first core clock edge, when the register still
holds its random start value because its reset branch runs at that edge.

## Checks of the runner

Each new check was seen to fail on a bad input:

| Check | Bad input | Result |
| --- | --- | --- |
| lint before the build | without `tests/netlist/tb` in the include path | 51 errors, `FAIL netlist: the testbench does not build around ...` |
| lint before the build | `pair_log.vh` naming `pair_begin` | `Can't find definition of 'u_core.u_input.pair_begin'`, fail |
| pair starts | a copy of the RTL log of `clock_lost_right` with one start moved by 20 ns | `pair starts: 7 on the netlist, 7 on the RTL, not equal` |
| parallel runs | two of five stand-in cases exiting with status 1 | `FAIL netlist: 2 of 5 cases` |
| setup | an unknown case name | status 1 |

`dp16kd_check.py` was run again and still fails with one flipped `INITVAL`
bit.

| | `gl-01` | This run |
| --- | --- | --- |
| Testbench build on the netlist | built | failed on the new hooks, builds with `tests/netlist/tb` |
| `normal_stream` | 4 of 10 records, cut at 12.4 ms | 10 of 10 records, 556 responses |
| `reset_core`, `clock_lost_right` | records differed (first `dp16kd.v`) | records equal to the RTL |
| Cases | 4, one after another | 6, three at a time (`NETLIST_PARALLEL`) |
| After a failed case check | no comparison with the RTL | compared, first difference decoded |
| Compared with the RTL | responses, records, trace | and pair starts with their times |
| Start state of storage without a reset | random on both | random, or `NETLIST_INITIAL` for both |

## Not run or not checked

- `first_access`, the stream probes, the `edge_access`, `trace_accounting`,
  `account` and SDRAM reset checks cannot run on the flat netlist, and a case
  that uses them fails there. None of the six cases uses them except
  `reset_access`, whose three `first_access` checks are skipped.
- The simulation has no cell delays, so it checks the mapping and not timing.
- The other 46 short-frame cases and the full-size cases were not run on the
  netlist.
- The five passing cases ran with one random start state on each side, and
  only `clock_lost_right` was also run from zero. Their equality was not
  checked for other seeds.
- The `DP16KD` model printed 15,148 to 36,040 same-word collisions per long
  case (32,813 of the 36,040 of `normal_stream` in the u-disparity tiles of
  the ground plane, 674 in the replay staging RAM, 108 in each remap-grid
  tile). Both models read unknown there and Verilator gives such a read a
  fixed value, so the equality with the RTL does not show that the records
  are free of what real block RAM returns in a collision.
- Two `run.sh` started at once on one build folder rewrite the same library
  copies, and one failed with `no $_TBUF_ model` in this run. Use
  `NETLIST_PARALLEL` instead.
