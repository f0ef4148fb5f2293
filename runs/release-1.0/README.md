# Release 1.0: bitstream of seed 2

`make release FLOW_DIR=build/flow21 SEED=2` packed the routed design of seed
2 (`runs/pnr-16-late-select`) after the hold and crossing checks passed, and
wrote this record (`build/flow21/seed2/release.txt`):

```
commit d0d915e0cb3c1d31502fd276bf15c8638d153f7a
seed 2, floorplan constraints/floorplan.py
netlist sha256 9880b667429c8f0cc0343bc3a57d0fc14f5a3791a22c3b42127a133ab63943d3
bitstream sha256 3e7d4a885efdaa72f987a25927bb4ec34277a38627d7261cacc8286536976e9b
rebuild: make release SEED=2
clock                                              achieved   required   margin  result
$glbnet$u_detector.clk_cap_l                         152.32     111.38    36.8%  pass
$glbnet$u_detector.clk_cap_r                         179.31     111.38    61.0%  pass
$glbnet$u_detector.clk_core                           64.56      50.00    29.1%  pass
$glbnet$u_detector.clk_sdram                         130.23     125.00     4.2%  pass
$glbnet$u_detector.clk_sen_l                         107.79      74.26    45.2%  pass
$glbnet$u_detector.clk_sen_r                         154.99      74.26   108.7%  pass
u_detector.clk_usb                                   114.46      60.00    90.8%  pass
u_detector.u_sensor_left.activity_clk                550.96     111.38   394.7%  pass
u_detector.u_sensor_right.activity_clk               502.51     111.38   351.2%  pass
```

The RTL is that of commit `2e73f42`; `d0d915e` adds `flow/setup_paths.py`,
its self-tests and documents. The bitstream is 1,593,541 bytes
(`ecppack --compress`) and is not kept in the repository; `make release
SEED=2` rebuilds it from a clean clone (synthesis, place and route of seed 2
with `constraints/floorplan.py`, packing, hold and crossing checks).

## Checks in the release run

- Every clock meets its rate with no allow-fail option; seed 4 meets every
  clock too (`clk_sdram` 126.1 MHz, `runs/pnr-16-late-select`).
- `flow/hold_check.py`: every same-clock path meets its hold need with no
  assumed skew, the worst at 0.317 ns (`clk_core`, a block RAM address),
  0.359 ns on every other primary clock and 0.469 ns on the activity
  dividers.
- `flow/crossing_check.py`: every crossing ends in a synchronizer within its
  bound; the table is `doc/generated/crossings_release_seed2.rst`, generated
  by that script on this run.
- `flow/io_timing.py` gave the pad delays of `doc/handoff.rst`, section I/O
  timing budgets.

## Rebuilt from a clean clone

`make release SEED=2` was run again in a fresh clone of commit `d0d915e`
with an empty build folder and no home folder (`env -u HOME`). It
synthesized, placed and routed seed 2, packed, and passed the hold and
crossing checks in 62 minutes on a machine shared with eleven full-size
simulations and the coverage run, and wrote the same record: the netlist
SHA-256 `9880b667...3d3` and the bitstream SHA-256 `3e7d4a88...76e9b` are
identical to those above, as is every clock figure.
