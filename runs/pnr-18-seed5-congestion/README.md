# Seed 5 congestion: broadcast resets and enables on spare primary clocks

The release netlist (commit `2e73f42` RTL, netlist SHA-256 `9880b667...3d3`,
the same as in `runs/release-1.0`) was placed and routed again on seeds 5 and
2 through the top Makefile, so with `--detailed-timing-report`:

    make pnr-seeds FLOW_DIR=build/flow18 PNR_SEEDS="5 2" PNR_JOBS=2

`flow/placed_snapshot.py`, now run by `make pnr` before routing, writes the
placement as `placed.json`, so a seed that never finishes routing can still
be measured. The same placements were then routed with router2 for its
congestion tables (`--router router2 --router2-heatmap`), and
`flow/overuse.py` groups those tables by region, unit, net and wire type.
The machine was shared with other place-and-route runs, and each nextpnr
process got 55 to 70% of a core.

## Cause

The two placements are alike. `flow/congestion.py` gives the same unit
spreads within 2.5 tiles, and the wire demand that the net boxes predict has
the same mean (42.9 and 43.2 per tile) and the same hottest regions. Only the
SDRAM controller is looser on seed 5 (spread 12.1 against 8.2 tiles).

router2 sees the same congestion on both. Its overused wires fall in step,
and the overuse lies in the same bands, along the block RAM rows Y46 and Y70
that the floorplan fills, with the classifier and the pyramid owning 55% of
it:

| router2 iteration | 1 | 2 | 3 | 4 | 7 |
| --- | ---: | ---: | ---: | ---: | ---: |
| seed 2, overused wires | 72,862 | 42,737 | 25,014 | 15,329 | 5,430 |
| seed 5, overused wires | 72,743 | 42,052 | 24,984 | 15,174 | 5,048 |

```
overuse: iteration 4, 6140 tiles with overuse, total 30637     (seed 5)
rows         overuse   share
Y36 - 47      7500   24.5%
Y60 - 71      6363   20.8%
    wires  net
      143  u_detector.u_core.u_rst_classifier.stage2_LUT4_D_Z
       69  u_detector.u_core.u_pyramid.g_lane[0].lane_unit.band.first_top_q[1]
```

`congestion_seed5.png` shows, from left to right, the placement of seed 5
coloured by unit (the legend of `runs/pnr-16-late-select`), and router2's
overuse per tile at iteration 4 on seed 5 and on seed 2, where the two red
bands are the block RAM rows.

The difference lies in the broadcast nets. In router2's first iterations
the nets with the most overused wires are, on both seeds, the core reset,
which reaches 5,118 flop LSR pins from X2 to X124 and Y2 to Y93, the
matcher's phase enable and the classifier's operand broadcasts
(`op_buffer`, `stage2_feat`, `return_lane`, known issue 23). At iteration 4
the core reset holds 143 overused wires on seed 5, twice as many as any
other net, against 75 on seed 2, where the phase enable leads with 87.
router2 resolves both by iteration 6, but router1 resolves overuse arc by
arc, and on seed 5 it had 171,754 arcs left after 3,034 s
(`runs/pnr-16-late-select`). The router1 log does not name the arcs, so the
link between the broadcasts and the stall is inferred from router2's tables
and from the result of the fix below.

This nextpnr promotes clocks only. The log lists the ten clocks and nothing
else, so six of the 16 primary clocks stay free, while these nets go
through fabric routing:

| Net | Pins |
| --- | --- |
| core reset `u_rst_classifier.stage2` (through a LUT) | 5,118 LSR |
| matcher phase enable `stereo_phase` | 3,554 CE, 78 LUT inputs |
| SDRAM reset `sdram_target.in_reset` | 2,947 LSR, 1 data |
| two census step enables of the matcher | 1,623 and 1,600 CE |

router2 does route both placements, seed 2 in 81 iterations (800 s) and seed
5 in 53 (1,056 s), but it loses the SDRAM clock on both, because the routes
it gives the broadcasts are long:

```
seed 2, router2: clk_sdram 100.6 MHz, clk_core 51.6 MHz
  routing 8.07 ns  u_detector.u_reg_bus.sdram_target.in_reset  -> u_bridge.controller.rd_word ... LSR
  routing 5.55 ns  u_detector.u_core.stereo_phase               (clk_core path)
seed 5, router2: clk_sdram 79.7 MHz
  routing 10.38 ns u_detector.u_reg_bus.sdram_target.in_reset  -> u_bridge.trace.stage_entry ... LSR
```

So router2 alone is no fix, and the reports point at the same nets from both
sides.

## Fix

`flow/broadcast_globals.py` runs before packing (`--pre-pack`, variable
`BROADCAST` of `flow/flow.mk`, on by default). Every net that drives more
than 1,000 flop LSR or CE pins gets a DCCA in front of those pins, and
nextpnr then promotes the buffered net to a primary clock like the clocks.
Other sinks, such as the 78 LUT inputs of the phase enable, stay on the
original net. On the release netlist it moves the five nets above, so 15 of
the 16 primary clocks are used. The selection goes by fanout and pin, not by
name, so it carries over to later RTL. `make pack-check` in CI now packs with
the script; a pack-only run with it took 50 s on the release netlist.

## Results

The same netlist was placed and routed with the fix on all four seeds, with
router1 as before (`build/flow18-bcast`). Seeds 2 and 5 ran through `make
pnr` with the script given as the same `--pre-pack` option before it became
the default, followed by `make hold` and the crossing check. Seeds 3 and 4
ran through `make seed-check`, which does all three. The placements differ from those above, since the packed netlist
has five more cells.

| Clock | Required MHz | Seed 2 before | Seed 2 after | Seed 3 before | Seed 3 after | Seed 4 before | Seed 4 after | Seed 5 before | Seed 5 after |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | --- | ---: |
| `clk_core` | 50.0 | 64.6 | 66.0 | 67.2 | 66.0 | 67.0 | 66.9 | not routed | 66.0 |
| `clk_sdram` | 125.0 | 130.2 | **128.0** | 121.9 (fail) | **129.0** | 126.1 | **134.6** | not routed | 116.3 (fail) |
| `clk_cap_l` | 111.4 | 152.3 | 152.2 | 159.4 | 160.1 | 140.9 | 160.4 | not routed | 165.7 |
| `clk_cap_r` | 111.4 | 179.3 | 181.4 | 174.9 | 174.5 | 181.2 | 182.5 | not routed | 184.3 |
| `clk_sen_l` | 74.3 | 107.8 | 103.0 | 97.9 | 102.2 | 100.2 | 107.0 | not routed | 115.4 |
| `clk_sen_r` | 74.3 | 155.0 | 153.9 | 154.1 | 152.6 | 145.0 | 152.6 | not routed | 153.6 |
| `clk_usb` | 60.0 | 114.5 | 111.1 | 124.8 | 123.7 | 114.3 | 121.1 | not routed | 105.6 |
| Router1 time, s | | 1,708 | 2,259 | 1,579 | 1,991 | 1,666 | 1,961 | stopped at 3,034 | 2,182 |

The before columns are those of `runs/pnr-16-late-select` on the same
netlist. Every seed routes, and seeds 2, 3 and 4 meet every clock. Seed 3,
which missed `clk_sdram` before, reaches 129.0 MHz. Its worst path is still
the settings lock of `regs_sdram` (known issue 1), as on seeds 2 and 5, so
that gain comes with the new placement and says little about the fix.
Seed 5 now routes. Its router1 queue fell to 163,622 arcs in 649 s
of routing, where it had 181,399 left after 1,650 s before, and it finished
after 2,182 s. Router1 took longer on every seed than in the earlier round
because the machine ran more jobs. On seed 2, the committed seed, every clock
still meets its rate, and the hold and crossing checks pass:

```
seed 2: hold_check: every same-clock path meets its hold need  (worst 0.317 ns, clk_core)
        crossing_check: every crossing ends in a synchronizer and meets its bound
seed 5: hold_check: every same-clock path meets its hold need  (worst 0.263 ns, clk_core)
        crossing_check: every crossing ends in a synchronizer and meets its bound
```

Seed 5 misses `clk_sdram` at 116.3 MHz on the path of known issue 1, inside
`regs_sdram` from the lock terms through `lock_local`, `locked_now`,
`refuse` and a write enable (eight LUT levels, 8.60 ns, 6.76 ns of it
routing). The broadcast route of the SDRAM reset, which limited both router2
runs, no longer appears on any critical path.

`python3 flow/full_summary.py --flow build/flow18-bcast --seeds "2 3 4 5"
--committed 2`, which writes the seed part of the `make full` record, gives
on these runs:

| Seed | Outcome | Hold | Crossings | Router, s | Wall time | `clk_cap_l` | `clk_cap_r` | `clk_core` | `clk_sdram` | `clk_sen_l` | `clk_sen_r` | `clk_usb` | `u_sensor_left.activity_clk` | `u_sensor_right.activity_clk` |
| --- | --- | --- | --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| 2 (committed) | pass, routed | pass, worst 0.317 ns | pass | 2259 | 58 min 10 s | 152.2 | 181.4 | 66.0 | 128.0 | 103.0 | 153.9 | 111.1 | 478.0 | 390.8 |
| 3 | pass, routed | pass, worst 0.263 ns | pass | 1991 | 54 min 39 s | 160.1 | 174.5 | 66.0 | 129.0 | 102.2 | 152.6 | 123.7 | 551.0 | 401.9 |
| 4 | pass, routed | pass, worst 0.359 ns | pass | 1961 | 55 min 35 s | 160.4 | 182.5 | 66.9 | 134.6 | 107.0 | 152.6 | 121.1 | 556.2 | 445.2 |
| 5 | misses clk_sdram | pass, worst 0.263 ns | pass | 2182 | 56 min 14 s | 165.7 | 184.3 | 66.0 | 116.3 (fail) | 115.4 | 153.6 | 105.6 | 469.9 | 323.1 |
| required, MHz | | | | | | 111.4 | 111.4 | 50.0 | 125.0 | 74.3 | 74.3 | 60.0 | 111.4 | 111.4 |

Seeds: pass, the committed seed 2 and seeds 3, 4 meet every clock with hold and crossings checked.

## Follow-up in the committed flow

Two changes were made after these runs, so the committed flow differs from
the one measured above.

- `flow/broadcast_globals.py` moves a net only when every flop behind it
  runs on `clk_core`. nextpnr gives a global no delay, so a data path
  through one is timed without the insertion delay of the primary network,
  and only the 50 MHz core clock, whose worst path leaves about 4.8 ns, has
  room for it. The SDRAM-domain reset (2,947 LSR pins at 125 MHz) stays in
  the fabric, where its route is timed. On the 70-level netlist the script
  moves the core reset, the core reset of the register bus, the matcher's
  phase enable and its two census enables.
- `flow/hold_check.py` treats a DCCA that drives no clock pin as a data
  buffer, so the paths through the moved nets are checked for hold. Run
  again on the seed 5 SDF above, it checks 74,590 `clk_core` and 9,296
  `clk_sdram` endpoints, the counts of `runs/pnr-16-late-select`, with the
  same worst slacks (0.263 and 0.359 ns). The flow self-test
  `hold_broadcast.sdf` fails a short path through such a buffer, which the
  earlier check passed without looking at it.

The routed figures of the committed flow on the 70-level design are in the
release 1.1 closure record.

## What failed or was not checked

- Hold is not checked on the 14,842 LSR and CE pins behind the five
  buffers. `flow/hold_check.py` counts a DCCA input among the clock pins, so
  it stops the data paths there: seeds 2 and 5 show 62,695 `clk_core` and
  6,349 `clk_sdram` endpoints against 74,590 and 9,296 in
  `runs/pnr-16-late-select`, and the differences are exactly the pins moved
  (5,118 + 3,554 + 1,623 + 1,600 and 2,947). Those paths run from a flop
  through a LUT, a route to the buffer and the global network, so a hold
  failure is unlikely, but the check does not show it. The check must
  follow a DCCA whose output drives no clock pin as a data buffer.
- nextpnr gives the global network no delay, so the broadcast paths are
  timed without the insertion delay of the primary clock. The clocks of the
  same flops have the same insertion, which the analysis leaves out as well.
- The router1 log does not name overused arcs, so the link between the core
  reset and the router1 stall rests on router2's tables and on the fix.
- Seeds 2 and 5 with router2 were not checked for hold or crossings, since
  they miss `clk_sdram`. Router2 on seeds 3 and 4 was stopped, in its first
  iteration and during placement, to free the cores for the fix.
- The fix was not run with other thresholds or with fewer nets, and nothing
  was loaded into a device.
