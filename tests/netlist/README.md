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

The release target checks the RAM model, synthesizes and runs four cases
against the RTL:

```
make netlist
```

You can also run the steps alone. `run.sh` takes one or more case names
(`reset_access` by default):

```
python3 tests/netlist/dp16kd_check.py
tests/netlist/synth.sh
NETLIST_REFERENCE=ecp5 tests/netlist/run.sh reset_access normal_stream reset_core clock_lost_right
```

Both scripts write into `build/netlist` (set `NETLIST_BUILD` to change it).
`run.sh` prints the checks of each case and a `PASS` or `FAIL` line per case,
ends with `PASS netlist: N cases`, and exits with status 1 on any failure. It
builds with 4 jobs (`NETLIST_JOBS`) and skips the Verilator build when no
input is newer than the binary. It stops before the build when no `DP16KD` of
the netlist carries a non-zero `INITVAL`. The netlist simulates 7 to 61 us
per second, so each case may take up to 7,200 s of wall-clock time
(`NETLIST_WALL_LIMIT`).

With `NETLIST_REFERENCE=ecp5` each case also runs on the RTL with the same
library list. The host responses (status and read data), the detection
records and the trace entries read by the host must then be equal on the
netlist and the RTL. The times at which the host read the records and trace
entries are not compared. Every case also makes its own checks, and a case with
`expect model` compares its records with the bit-exact model as on the RTL.

The RTL can change while you synthesize, so you can take the sources from an
exported tree (`NETLIST_SOURCE`):

```
git archive HEAD rtl tb data/classifier/weights_q12_words.hex | tar -x -C /tmp/head
NETLIST_SOURCE=/tmp/head tests/netlist/synth.sh
NETLIST_SOURCE=/tmp/head NETLIST_REFERENCE=ecp5 tests/netlist/run.sh reset_access
```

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

`runs/gl-01-netlist` holds the last run. `reset_access` matches the RTL.
With the committed `dp16kd.v`, the first record of `normal_stream` matches
too. `reset_core` and `clock_lost_right` were run only with an earlier
revision of the model, whose collision check was too wide, and their records
differed from the RTL's.

| Step | Wall-clock time |
|---|---|
| `synth.sh`, yosys synthesis | 492 s |
| `run.sh`, Verilator build with 2 jobs | 831 to 1,053 s |
| `reset_access`, 0.62 ms simulated | 10 s |
| `clock_lost_right`, 18.2 ms simulated | 2,309 s |

## Limits

The `first_access` checks of a case are skipped, because they read the access
probes of `tb/probes.vh`, which name RTL instances that the flat netlist does
not have. The stream probes are off for the same reason. The simulation has
no cell delays, so it checks the mapping and not the timing. The multiplier
model covers only the unregistered mode that the netlist uses.
