# Release 1.1: bitstream of seed 2 at 70 disparity levels

`make release SEED=2` packed the routed design of seed 2
(`runs/pnr-20-release-1.1`) after the hold and crossing checks passed, and
wrote this record (`build/flow/seed2/release.txt`):

```
commit 5fec77d49bd17b37c40ff5a6971c981e8ea9465b
seed 2, floorplan constraints/floorplan.py
netlist sha256 5cdc2e930216affea950a69d043f9907439b231479bbe9f02763cdc221dd8d18
netlist_settings: detector_top ND 70, release 1.1, 12-bit weights, VERSION 0x01010C46
bitstream sha256 07a8f05dcd88cceabbd25df8bdf41bbffe80c1f4c0ff64ab953720f025aeeb8d
rebuild: make release SEED=2
clock                                              achieved   required   margin  result
$glbnet$u_detector.clk_cap_l                         147.86     111.38    32.8%  pass
$glbnet$u_detector.clk_cap_r                         156.18     111.38    40.2%  pass
$glbnet$u_detector.clk_core                           64.44      50.00    28.9%  pass
$glbnet$u_detector.clk_sdram                         125.42     125.00     0.3%  pass
$glbnet$u_detector.clk_sen_l                         115.35      74.25    55.4%  pass
$glbnet$u_detector.clk_sen_r                         157.36      74.25   111.9%  pass
u_detector.clk_usb                                   115.58      60.00    92.6%  pass
u_detector.u_sensor_left.activity_clk                550.96     111.38   394.7%  pass
u_detector.u_sensor_right.activity_clk               378.36     111.38   239.7%  pass
```

The `netlist_settings` line is read from the synthesized hierarchy and
shows that the routed design is the 70-level build of release 1.1. The RTL
is that of commit `a73632f`; `5fec77d` adds records, flow checks and
documents. The bitstream is 1,609,724 bytes (`ecppack --compress`) and is
not kept in the repository. `make release SEED=2` rebuilds it (synthesis,
place and route of seed 2 with `constraints/floorplan.py` and
`flow/broadcast_globals.py`, packing, hold and crossing checks).

## Clean clone

The same command in a clean clone of `5fec77d` with an empty build folder
and no home folder (`env -u HOME make release SEED=2`) rebuilt the netlist
and the bitstream with the same SHA-256 (`5cdc2e93...8d18` and
`07a8f05d...eeb8d`), and seed 2 met every clock with the same figures.

## Not run

`make full` was not run again as one command on this commit
(`runs/full-01-first-run`). The bitstream has not been loaded into a
device.
