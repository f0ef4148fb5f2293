# Release 1.2: bitstream of seed 2 at 70 disparity levels

The release stage of `make full` (`make release SEED=2`) packed the routed
design of seed 2 (`runs/pnr-21-release-1.2`) after the hold and crossing
checks passed, in a clean clone of commit `64e5ff3` with no home folder,
and wrote this record (`build/flow/seed2/release.txt`):

```
commit 64e5ff31b5bdc14549d639b13b8d7beb1f975e29
seed 2, floorplan constraints/floorplan.py
netlist sha256 148b020b959d53404edce8393a7d8b0901085f89d1722d936a4cafbcba7634cb
netlist_settings: detector_top ND 70, release 1.2, 12-bit weights, VERSION 0x01020C46
bitstream sha256 e432f0a3a96b405c4e4af0fe3dc40d599d35da1bf5a46e9b6177fb9c740edb47
rebuild: make release SEED=2
clock                                              achieved   required   margin  result
$glbnet$u_detector.clk_cap_l                         157.08     111.38    41.0%  pass
$glbnet$u_detector.clk_cap_r                         180.60     111.38    62.1%  pass
$glbnet$u_detector.clk_core                           66.56      50.00    33.1%  pass
$glbnet$u_detector.clk_sdram                         137.68     125.00    10.1%  pass
$glbnet$u_detector.clk_sen_l                         114.68      74.25    54.4%  pass
$glbnet$u_detector.clk_sen_r                         157.48      74.25   112.1%  pass
u_detector.clk_usb                                   115.59      60.00    92.6%  pass
u_detector.u_sensor_left.activity_clk                448.23     111.38   302.4%  pass
u_detector.u_sensor_right.activity_clk               339.44     111.38   204.8%  pass
```

The `netlist_settings` line is read from the synthesized hierarchy and
shows that the routed design is the 70-level build of release 1.2. Release
1.2 is release 1.1 with the faults of design review R1 to R3 fixed and the
registers that the crossing check names kept through synthesis (R4). The
bitstream is 1,611,350 bytes (`ecppack --compress`) and is not kept
in the repository. `make release SEED=2` rebuilds it (synthesis, place and
route of seed 2 with `constraints/floorplan.py` and
`flow/broadcast_globals.py`, packing, hold and crossing checks).

No ECO or metal change was made on this or an earlier release, so no
script of one is kept.

## Not run

The bitstream has not been loaded into a device.
