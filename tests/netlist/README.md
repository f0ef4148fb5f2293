# Netlist smoke test

The netlist smoke test runs a top-level case on the flat `synth_ecp5` netlist of
`detector_top` under Verilator, with the testbench of `tests/run_tb.py` around
it. The netlist is synthesized as in the `synth` target of `flow/flow.mk`, but
with `detector_top` as the top instead of the board top `detector_fpga`, so
that it fits `tb/tb_top.v` unchanged.

## Running

You synthesize once, then build and run a case (`reset_access` by default):

```
tests/netlist/synth.sh
tests/netlist/run.sh reset_access
```

Both write into `build/netlist` (set
`NETLIST_BUILD` to change it). `run.sh` prints the case checks and ends with
`PASS reset_access [netlist]` or a `FAIL` line, and exits with status 1 on a
failure. It builds with 4 jobs (`NETLIST_JOBS`) and skips the Verilator build
when no input is newer than the binary.

The RTL can change while you synthesize, so you can take the sources from an
exported tree (`NETLIST_SOURCE`). With `NETLIST_REFERENCE=ecp5` the case also
runs on the RTL with the same library list, and every host response (status
and read data) must match the netlist's:

```
git archive HEAD rtl tb data/classifier/weights_q12_words.hex | tar -x -C /tmp/head
NETLIST_SOURCE=/tmp/head tests/netlist/synth.sh
NETLIST_SOURCE=/tmp/head NETLIST_REFERENCE=ecp5 tests/netlist/run.sh reset_access
```

| Step | Wall-clock time | Peak memory |
|---|---|---|
| `synth.sh`, yosys synthesis | 496 s | 1.6 GB |
| `run.sh`, Verilator build | 605 s | 4.5 GB |
| `reset_access` on the netlist, 621 us simulated | 7 s (86 us/s) | 28 MB |
| `reset_access` on the RTL with `rtl/lib/ecp5.f` | 2 s (284 us/s) | 17 MB |

On commit 89f90b4 the netlist passes `reset_access`, and its 682 host
responses equal those of the RTL.

## Cell models

The netlist of commit 89f90b4 contains these cells, and each is simulated by the model below.

| Cell | Count | Model |
|---|---|---|
| `TRELLIS_FF`, `LUT4`, `CCU2C`, `TRELLIS_DPR16X4` | 80341 | yosys `ecp5/cells_sim.v` |
| `$_TBUF_` | 44 | yosys `simcells.v` |
| `DP16KD`, `IDDRX1F`, `ODDRX1F`, `DCCA`, `EHXPLLL` | 254 | `rtl/lib/ecp5/sim/ecp5_models.v` |
| `MULT18X18D` | 95 | `tests/netlist/mult18x18d.v` |

`run.sh` makes the library copies in the build folder. It drops the yosys
`DP16KD`, which is a black box, and the project `TRELLIS_DPR16X4`, which leaves
its contents for the RTL wrapper to load. It also declares the `INITVAL_00` to
`INITVAL_3F` parameters on the project `DP16KD`, which does not load them, so
every block RAM starts unknown. A case that reads a block RAM before writing it
(for example the classifier weights) cannot pass on the netlist yet. The
multiplier model covers only the unregistered mode that the netlist uses.

## Limits

The `first_access` checks of a case are skipped, because they read the access
probes of `tb/probes.vh`, which name RTL instances that the flat netlist does
not have. The stream probes are off for the same reason. The simulation has
no cell delays, so it checks the mapping and not the timing.
