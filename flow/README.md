# FPGA flow

The flow takes the detector RTL through yosys, nextpnr-ecp5 and ecppack onto the LFE5U-85F-8BG554. It lives in `flow/flow.mk`, which the top Makefile includes, and every target is a short sequence of tool commands run from the repository root. The design enters through `rtl/lib/ecp5/detector_fpga.v`, which wraps `detector_top` with the P legs of the LVDS pairs only, and the pins come from `constraints/detector.lpf`.

## Targets

| Target | What it does | Outputs under `build/flow/` |
| --- | --- | --- |
| `lint` | Verilator `-Wall` on `TOP` with the ASIC list, then with the ECP5 lists | none |
| `lint-lib` | the same on the library cells alone | none |
| `test-lib` | library testbenches on both lists, then the RAM mapping check | `build/platform/` |
| `pinplan` | regenerates the LPF and `doc/pinplan.csv` from the Trellis database | none |
| `synth` | flat `synth_ecp5 -nowidelut`, INITVAL fill, and a second unflattened run for the utilisation report | `detector.json`, `utilisation.txt`, `utilisation_flat.txt`, logs |
| `pnr` | nextpnr on `SEED` with the static placer and `FLOORPLAN`, timing summary, placement picture coloured by unit | `seedN/detector.config`, `report.json`, `routed.json`, `placement.png`, `pnr.log` |
| `pnr-seeds` | `pnr` for every seed in `PNR_SEEDS`, `PNR_JOBS` at a time, one summary line each | `seeds.log` |
| `seed-check` | `pnr` on `SEED`, then `hold` and the crossing check on whatever routed, so a seed that misses a clock still shows all three | `seedN/pnr.status`, `hold.txt`, `crossing_check.txt` |
| `pack` | ecppack of the routed configuration | `seedN/detector.bit` |
| `hold` | writes the routed design's SDF and checks hold on every same-clock path (`flow/hold_check.py`), then the pad delays (`flow/io_timing.py`) | `seedN/routed.sdf`, `hold.txt`, `io_timing.txt` |
| `paths` | every endpoint of `PATHS_CLOCK` within half a nanosecond of `PATHS_PERIOD`, grouped by unit, and the worst paths in full, from the SDF of `hold` (`flow/setup_paths.py`) | standard output |
| `release` | `pack`, `hold` and the crossing check on `SEED`, then the release record | `seedN/release.txt` |
| `ooc UNIT=<module>` | synthesizes one unit alone and places it out of context on every seed in `SEEDS` side by side | `ooc/<module>/` |
| `ooc-unit UNIT=<module>` | the same for the unit inside its wrapper from `flow/ooc`, which registers every port, with the clocks of `flow/ooc/<module>.sdc` | `ooc_units/<module>/` |
| `ooc-units` | `ooc-unit` for every unit in `OOC_UNITS`, then one summary line per unit | `ooc_units/*/summary.txt` |

| Variable | Default | Meaning |
| --- | --- | --- |
| `RTL_LIST` | `rtl/rtl.f` | file list of the detector RTL, one path per line |
| `TOP` | `detector_top` | top for `lint` |
| `SEED` | `2` | committed placement seed |
| `PNR_SEEDS` | `2 3 4 5` | the committed seed and three others |
| `SEEDS` | `1 2 3` | seeds for `ooc` |
| `OOC_FREQ` | `66.7` | `ooc` target in MHz, a third above the 50 MHz core clock |
| `SYNTH_OPTS`, `PNR_OPTS` | empty; the top Makefile sets `PNR_OPTS` to `--detailed-timing-report`, which the crossing check reads | extra yosys and nextpnr options, part of the stage key |
| `FLOORPLAN` | `constraints/floorplan.py` | Python script run by nextpnr with `--pre-place`, empty for none, and its content is part of the stage key |
| `BROADCAST` | `flow/broadcast_globals.py` | Python script run by nextpnr with `--pre-pack`, which puts a DCCA in front of the LSR and CE pins of every core-clock net with more than 1,000 of them so that the net takes a spare primary network (`runs/pnr-18-seed5-congestion`); empty for none, and part of the stage key |
| `PNR_TIME_LIMIT` | `7200` | seconds after which nextpnr is stopped and the seed recorded as unrouted; `flow/placed_snapshot.py` writes the placement before routing, so a stopped seed can still be drawn |
| `PNR_THREADS` | `1` | placer threads per nextpnr run, one core each because the machine is shared |
| `OOC_UNITS` | the seven core units and `sensor_rx` | units timed by `ooc-units` |
| `OOC_JOBS` | `1` | `ooc-unit` seeds run side by side |

nextpnr runs with neither `--lpf-allow-unconstrained` nor `--timing-allow-fail`. An unplaced port or a missed clock therefore stops `pnr`, and `flow/timing_report.py` still prints the per-clock table from the report so you can see which clock missed.

## Rebuilds

Each stage keeps a stamp with the sha256 of its inputs and settings next to its outputs. `flow/stamp.py` compares it before the stage runs, so touching a file does nothing and any change of content reruns the stage. The synthesis stamp covers every file in `rtl/lib/ecp5.f` and `RTL_LIST`, the board top, `rtl/top/release.vh` and the flow scripts it calls, and `flow/netlist_settings.py` then checks that the netlist has the level count and release of `rtl/top/release.vh`. The place-and-route stamp covers the netlist, the LPF, the seed and `PNR_OPTS`. A netlist that comes out of yosys unchanged, for example after a comment edit, does not rerun place and route. A stage that fails leaves no stamp, so it is rerun next time.

## Timing report

`flow/timing_report.py <report.json>` reads the `fmax`, `critical_paths` and `utilization` sections of a nextpnr report. It prints achieved and required frequency per clock, then the clock-to-clock paths with their routed delay against the destination period, and ends with one summary line. It exits non-zero when a section is missing or unreadable, a clock has no constraint, or a clock misses. With `--check-crossings` a crossing longer than the destination period also fails it, which is how you bound the gray-coded buses.

Note that this nextpnr version does not report hold slack, and that `set_false_path` has no effect in it. It does print hold violations where clock skew causes them, which happened out of context on the receiver, whose clocks run on fabric routing there (`runs/pnr-04-ooc-units`). Clock crossings are not timed against any constraint, only listed.

## Clocks

The LPF constrains the four clock pins: `osc_25m` at 25 MHz, `sen_l_clk_p` and `sen_r_clk_p` at 111.375 MHz, and `usb_clkout` at 60 MHz. nextpnr derives the PLL outputs itself from the EHXPLLL settings, so they need no line of their own. The flow test logged these derived constraints:

```
Derived frequency constraint of 125.0 MHz for net u_detector.clk_sdram
Derived frequency constraint of 125.0 MHz for net u_detector.clk_sdram_io
Derived frequency constraint of 50.0 MHz for net u_detector.clk_core
Derived frequency constraint of 111.4 MHz for net u_detector.u_sen_l.clk_cap
Derived frequency constraint of 74.3 MHz for net u_detector.u_sen_l.clk_pixel
Derived frequency constraint of 60.0 MHz for net u_detector.clk_usb
```

The half-rate logic behind `lib_clock_div2` is timed as single-cycle paths at the core clock, which is pessimistic by a factor of two.

## Pin plan

`flow/pinplan.py` reads the package pins and banks from `ECP5/LFE5U-85F/iodb.json` in the Trellis database and places the 97 ports of `detector_fpga` by these rules:

1. Each sensor clock goes on its PLL input pair, LLC_GPLL0 (W2/W3, bank 6) on the left and LRC_GPLL0 (W25/W24, bank 3) on the right.
2. The four data lanes of a sensor take the A/B pairs of the same bank nearest to the clock pair.
3. I2C, reset and frame sync of a sensor take the nearest C/D pads of the sensor's banks, so no A/B pair is split.
4. The 25 MHz oscillator goes on ULC_GPLL1T_IN (bank 0), an input of the upper-left PLL.
5. The 57 SDRAM pins, then the button and the LEDs, fill banks 0 and 1 in column order.
6. The host FIFO fills bank 4, which has exactly its 14 pins in this package.
7. `usb_siwu_n` and `usb_reset_n` take D7/IO7 and D6/IO6 in bank 8, which master SPI configuration leaves free.

The script then checks that every port is placed once and no pad is used twice, that each port sits in its bank, that the I/O standard matches the bank voltage (2.5 V for banks 2, 3, 6 and 7, 3.3 V for the others), that each LVDS port has its P side on PIOA or PIOC with the true partner in the same bank, that data lanes use A/B pairs, and that the clocks sit on their PLL input functions. Any broken rule makes it exit with status 1 and write nothing. You can test a hand change with `--override 'PORT=SITE' --check-only`.

| Port group | Bank | I/O standard | Settings |
| --- | --- | --- | --- |
| sensor clocks and data (P sides) | 6, 3 | LVDS | DIFFRESISTOR=100 |
| sensor I2C | 6, 3 | LVCMOS25 | PULLMODE=UP |
| sensor reset and frame sync | 6, 3 | LVCMOS25 | |
| SDRAM | 0, 1 | LVCMOS33 | DRIVE=8 SLEWRATE=FAST |
| oscillator | 0 | LVCMOS33 | |
| button | 1 | LVCMOS33 | PULLMODE=UP |
| LEDs | 1 | LVCMOS33 | DRIVE=4 SLEWRATE=SLOW |
| host data and strobes | 4 | LVCMOS33 | DRIVE=8 SLEWRATE=FAST |
| host CLKOUT and flags | 4 | LVCMOS33 | |
| `usb_siwu_n` | 8 | LVCMOS33 | DRIVE=4 SLEWRATE=SLOW |
| `usb_reset_n` | 8 | LVCMOS33 | PULLMODE=UP |

The sensor clock pairs are C/D pairs, because the Trellis database puts both LLC_GPLL0 and LRC_GPLL0 on PIOC and PIOD at row 92. nextpnr accepts a differential input there, but the pair has no true LVDS output driver, which the sensor link does not need. `doc/pinplan.csv` lists every port with its site, bank, side, I/O standard, bank voltage and pair partner.

## Measured run times

| Run | Time |
| --- | --- |
| `lint-lib`, both lists | under 1 s |
| library testbenches, 41 cases, three jobs | 2 min 39 s |
| RAM mapping check, 18 configurations | about 1 min |
| `synth` `pnr` `pack` of the flow test top (560 flops, 3 PLLs, 2 EBRs) | 47 s |
| `ooc UNIT=stereo_match`, synthesis and three seeds | 4 min 12 s |

The flow test top stands in for `detector_top` until the full design exists. It carries every top-level port, all three PLLs, LVDS and DDR inputs, the SDRAM clock through ODDRX1F, a block RAM, LUT RAM FIFOs, synchronizers and the host clock through DCCA. On seed 1 every clock met its target. The worst was `clk_cap` of the left sensor at 138.8 MHz against 111.4 MHz.

`-abc9` makes no difference with this yosys, whose `synth_ecp5` always maps through abc9. The stereo matcher gave 6,759 LUT4, 8,957 flops and 1,577 CCU2C with and without it, and the same Fmax on every seed. `SYNTH_OPTS=-dff` lets abc9 see the flops as well.

| Stereo matcher out of context, 66.7 MHz target | LUT4 | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- |
| default (and `-abc9`) | 6,759 | 109.1 MHz | 119.4 MHz | 99.0 MHz |
| `-dff` | 6,893 | 111.5 MHz | 122.2 MHz | 118.8 MHz |

With `-dff`, yosys warns that the M inputs of some flops have no driver, and no equivalence check has been run on that netlist, so the flow keeps the default.

## Floorplan

`constraints/floorplan.py` fixes every block RAM and multiplier of the design on a chosen site before placement. `pnr` runs it by default, and `FLOORPLAN=` turns it off. Each unit gets a compact group of sites, so the static placer pulls that unit's logic towards its own blocks instead of spreading it along whole rows. The groups are listed below, with Y0 on the SDRAM side.

| Unit | Block RAM sites | Multiplier sites |
| --- | --- | --- |
| rectify, left and right | row Y22, X4 to X64 | row Y10, X4 to X45 |
| bridge | row Y22, X69 to X91 | |
| sensor FIFOs, left and right | row Y82, X4 to X6 and X118 to X120 | |
| classifier engine 0 | row Y46, X49 to X84 | rows Y34 and Y58, X49 to X83 |
| classifier engine 1 | row Y46, X87 to X120 | rows Y34 and Y58, X87 to X119 |
| pyramid | rows Y46 and Y70 from X4, then Y82 from X8 to X22 | row Y34, X4 to X45 |
| matcher | row Y70, X49 to X60 | |
| ground plane | row Y70, X69 to X111 | row Y58, X31 to X45 |
| merge and record FIFO | row Y82, X100 to X111 | |

The script stops with an error when a group has fewer free sites than cells, as happens when a unit grows. Region constraints on the logic cells (`ctx.createRectangularRegion` and `ctx.constrainCellToRegion`) are accepted by this nextpnr, but the static placer applies them only when it legalises. Every cell that the analytic step put outside its region is then searched for at growing radius, and on the full design that legalisation had not finished after 23 minutes, so the floorplan does not use regions.

## Congestion and run progress

`flow/congestion.py <placed or routed JSON>` reports, per top-level unit, the cells, the block RAMs and multipliers, where 90% of its logic sits and its mean distance from its centre. It then lists the nets with the most sinks, the number of nets between each pair of units, and for a routed netlist the routed wires per logic tile. `--heat` writes that wire count as a picture. `flow/units.py` holds the instance prefixes of each unit, and `flow/placement_png.py --by-unit` uses the same table to colour the placement, with a legend strip on the right in the order of the table.

`flow/pnr_watch.py <run folders>` follows the `pnr.log` of each run. It appends each stage, and the arcs left at every poll (`--interval`, 120 s), to `progress.txt` in the run folder. When the lowest number of arcs left has not fallen for `--stall-minutes` (30), it stops that nextpnr process, found by its `--log` argument.

## Out-of-context wrappers

A unit timed alone must start and end its paths at registers, as it does in the full design, or a path from a setting or a neighbour's register will not show. `flow/ooc/generate.sh` writes `flow/ooc/<unit>_ooc.v` for each unit with `flow/ooc_wrap.py`. The wrapper registers every input and every output of the unit, settings and resets included, on the clock of that port. Only clocks and the LVDS data of the receiver, which come from pads, are wired straight through. Run the script again after a unit's ports change. The matcher and the ground plane take `ND` from `rtl/top/release.vh`: the script reads their ports at that value, and their wrappers include the header and pass `` `DETECTOR_ND `` down, so the wrappers must be regenerated when the release value changes. The flow reads the header with `-Irtl/top`, as it does for the board top.

The clocks of each wrapper are in `flow/ooc/<unit>.sdc`. The core units run at 15.0 ns (66.7 MHz, a third above 50 MHz), including the matcher and the ground plane on `clk_half`, because their half-rate paths are timed as single-cycle paths at the core clock. The receiver's pin clock runs at 6.734 ns (148.5 MHz), from which nextpnr derives the capture and pixel clocks of the sensor PLL, and its FIFO read side at 6.0 ns (166.7 MHz). `flow/ooc_summary.py` prints the worst figure over the seeds and the limiting path of that clock, and fails when a report is unreadable or a clock misses.
