# Netlist smoke test

The netlist smoke test runs top-level cases on the flat `synth_ecp5` netlist
of `detector_top` under Verilator, with the testbench of `tests/run_tb.py`
around it. The netlist is synthesized as in the `synth` target of
`flow/flow.mk`, but with `detector_top` as the top instead of the board top
`detector_fpga`, so that it fits `tb/tb_top.v` unchanged. The block RAM
contents (the classifier weights) are written into the netlist's `DP16KD`
cells as `INITVAL` parameters by `flow/ram_init.py`, as for the bitstream, and
the RAM model loads them.

## Running

The release target checks the RAM model, synthesizes and runs six cases
against the RTL, three at a time:

```
make netlist
```

You can also run the steps alone. `run.sh` takes one or more case names
(`reset_access` by default):

```
python3 tests/netlist/dp16kd_check.py
tests/netlist/synth.sh
NETLIST_PARALLEL=3 NETLIST_REFERENCE=ecp5 tests/netlist/run.sh reset_access normal_stream reset_core \
    reset_sdram clock_lost_right clock_lost_left_frame
```

Both scripts write into `build/netlist` (set `NETLIST_BUILD` to change it).
`run.sh` prints the checks of each case and a `PASS` or `FAIL` line per case,
each line led by the case name, ends with `PASS netlist: N cases`, and exits
with status 1 on any failure. It runs up to `NETLIST_PARALLEL` cases at a time
(1 by default), each on one core, with the RTL reference of a case after it in
the same process. The RTL reference is built and the scenes are rendered once
before the cases start, because parallel runs would write the same files. It
builds with 4 jobs (`NETLIST_JOBS`) and skips the Verilator build when no
input is newer than the binary. It stops before the build when no `DP16KD` of
the netlist carries a non-zero `INITVAL`, and when the testbench does not lint
against the ports and nets of the netlist (a few seconds, where the full build
parses for about ten minutes before it reports the same error). The netlist
simulates 7 to 61 us per second, so each case may take up to 7,200 s of
wall-clock time (`NETLIST_WALL_LIMIT`).

With `NETLIST_REFERENCE=ecp5` each case also runs on the RTL with the same
library list. The host responses (status and read data), the detection
records and the trace entries read by the host must then be equal on the
netlist and the RTL, and so must the pair starts in the core, with their
times. The times at which the host read the records and trace entries are not
compared. Every case also makes its own checks, and a case with `expect model`
compares its records with the bit-exact model as on the RTL. The netlist runs
with `+keep_going`, so a record that differs from the model does not stop it,
and the comparison with the RTL is made even when a check of the case failed.
The first line that differs is printed with both records decoded.

The netlist flops start at their reset value and its RAMs at their `INITVAL`
contents, while the RTL gives every register and memory without a reset a
random start value (seed 7), as in `tests/run_tb.py`. A design whose timing
hangs on such a value can therefore start a pair a clock apart on the two.
`NETLIST_INITIAL=zero` (or `ones`) starts both runs from that value instead.

You can check a case for such a register on the RTL alone. Run it with a
few start seeds (`tests/run_tb.py --seed N`, 7 by default) and compare the
pair starts that `tb/pair_log.vh` prints. Each register draws its start value
from its own name and the seed, so pair starts that move with the seed hang
on a register without a reset. Note that seeds 1 and 3 stop at 5 ns, because
the SDRAM command pins hold their random start value until the first SDRAM
clock and the SDRAM model rejects that command.

Start one `run.sh` per build folder. Two at once rewrite the same library
copies and lint files, so use `NETLIST_PARALLEL` for several cases.

The RTL can change while you synthesize, so you can take the sources from an
exported tree (`NETLIST_SOURCE`):

```
git archive HEAD rtl tb data/classifier/weights_q12_words.hex | tar -x -C /tmp/head
NETLIST_SOURCE=/tmp/head tests/netlist/synth.sh
NETLIST_SOURCE=/tmp/head NETLIST_REFERENCE=ecp5 tests/netlist/run.sh reset_access
```

## Testbench hooks

The netlist build defines `TB_HOOKS` as the RTL build does, and takes the
headers of `tests/netlist/tb` ahead of those of `tb/`, because most hooks name
RTL instances that the flat netlist does not have.

| Header | On the netlist |
|---|---|
| `pair_log.vh` | logs every pair start from `clk_core` and the `u_core.u_input.pair_*` nets, which synthesis keeps under their RTL names |
| `reset_edges.vh` | fails a case that sets `+edge_domain`, `+cap_l_reset_at` or `+cap_r_reset_at` |
| `trace_hooks.vh` | fails a case that sets `+trace_ring_start` or `+trace_stall_at`, and reports no count of raised trace events |
| `loss_tally.vh` | reports no tally, so every `account` check fails |
| `sdram_reset_probe.vh` | fails a case that sets `+sdram_hit` |

The `recovery` and `stereo_lost both` checks read the pair starts, so they run
on the netlist. The `edge_access`, `trace_accounting`, `account` and SDRAM
reset checks cannot, and they fail.

## Cell models

| Cell | Model |
|---|---|
| `TRELLIS_FF`, `LUT4`, `CCU2C`, `TRELLIS_DPR16X4` | yosys `ecp5/cells_sim.v`, whose LUT RAM loads its `INITVAL` |
| `$_TBUF_` | yosys `simcells.v` |
| `IDDRX1F`, `ODDRX1F`, `DCCA`, `EHXPLLL` | `rtl/lib/ecp5/sim/ecp5_models.v` |
| `DP16KD` | `tests/netlist/dp16kd.v` |
| `MULT18X18D` | `tests/netlist/mult18x18d.v` |

`run.sh` makes the library copies in the build folder. It drops the yosys
`DP16KD`, which is a black box, and the project's `DP16KD` and
`TRELLIS_DPR16X4`, which leave their contents for the RTL wrappers to load.

`dp16kd.v` holds the 18,432 bits as 1,024 rows of 18 bits and loads row `r`
from bits `20 * (r % 16)` to `20 * (r % 16) + 17` of `INITVAL_(r / 16)`.
Widths 1, 2, 4 and 9 take one field of a row selected by the low address bits,
and the widths below 9 leave the ninth bit of each byte unused. Width 18 uses
`AD1` and `AD0` as byte enables, and the 36-bit mode of the ECP5 wrapper
writes on port A (`DIB` is the upper half, `ADA3` to `ADA0` the byte enables)
and reads on port B (`DOB` is the upper half). The output register
(`REGMODE` `OUTREG`), the three write modes and the chip-select decode are
modelled, and other settings stop the simulation at time 0. A read that meets
a write of the other port on the same word in the same time step reads
unknown, as in the RTL model, and the model prints a line for each such
collision. The design makes thousands of them per pair in the u-disparity
histogram of the ground plane, so expect these lines in `sim.log`.

`dp16kd_check.py` fills a RAM of each width with random words through
`flow/ram_init.py`, reads every word back through port B and checks one
byte-enable write at 18 and 36 bits. It then flips one `INITVAL` bit, and that
run must fail. The netlist uses widths 9, 18 and 36, all with `NOREG` and
`NORMAL`.

## Status

`runs/gl-04-netlist` holds the last run of all six cases. Each gives the
same host responses, records and trace entries as the RTL, and five pass.
`clock_lost_right` failed there because the netlist started its sixth pair one
core clock before the RTL. The cause was the activity divider of
`sensor_rx.v`, which had no reset. Its random start value in the RTL set the
pin clock at which the bridge saw the right clock return, while the netlist
divider started from zero. Zeroing that one register in the RTL gave the
netlist's start of that pair. The divider now takes the SDRAM-domain reset through a
reset synchronizer on the pin clock, so it still runs while the PLL and the
sensor domains are held.

| Pair 6 of `clock_lost_right` starts at | Before | With the divider reset |
|---|---|---|
| RTL, seed 7 | 12,030,067.0 ns | 12,030,067.0 ns |
| RTL, seeds 2 and 8 | 12,030,047.0 ns | 12,030,067.0 ns |
| RTL, seed 7 with only the divider zeroed | 12,030,047.0 ns | |
| netlist | 12,030,047.0 ns | 12,030,067.0 ns |

With the reset, the RTL runs with seeds 2, 7 and 8 wrote identical
`host.log` files, read times included, and the case passes on the netlist:

```
NETLIST_PARALLEL=1 NETLIST_REFERENCE=ecp5 NETLIST_JOBS=3 tests/netlist/run.sh clock_lost_right
clock_lost_right:   pair starts: 8, equal in time and attributes on the netlist and the RTL
clock_lost_right: PASS clock_lost_right [netlist] (1422 s)
PASS netlist: 1 cases
```

The other five cases were not run again with the reset.

| Step | Wall-clock time |
|---|---|
| `synth.sh`, yosys synthesis | 775 s |
| `run.sh`, Verilator build with 3 jobs | 821 s |
| `reset_access`, 0.62 ms simulated | 8 s |
| `normal_stream`, 22.6 ms simulated | 1,476 s |
| the six cases, three at a time | 44 min |

The first two times come from a machine shared with other jobs at a load
average of 15 to 29, and the others from `runs/gl-02-netlist`.

## Limits

The `first_access` checks of a case are skipped, because they read the access
probes of `tb/probes.vh`, which name RTL instances that the flat netlist does
not have. The stream probes are off for the same reason. The simulation has
no cell delays, so it checks the mapping and not the timing. The multiplier
model covers only the unregistered mode that the netlist uses.
