# Top-level testbench: the rate at full size on every scene

The nine full-size scenes were run through the top-level testbench at the
line and frame timing of the product (`timing 2200 1125 2940 1125`), three
pairs each, with the ECP5 library list. The two scenes with the most
classifier work were also run with the ASIC list. The design is that of
commit `2445494`. Every record equals the bit-exact model's, the probed
disparity maps and window scores equal the model's dumps, and
`DROP_OVERFLOW`, `CLF_OVERRUNS` and `CLF_UNFINISHED` read exactly 0 in every
run.

```
python3 tests/run_tb.py --lib ecp5 --full --jobs 5 full_01_open_road full_02_group full_03_parked_cars \
    full_04_sky full_05_hoardings full_06_dusk full_07_bright full_08_walkers full_09_empty
python3 tests/run_tb.py --lib asic --full --jobs 1 full_04_sky
python3 tests/run_tb.py --lib asic --full --jobs 1 full_03_parked_cars
python3 tools/rate_report.py table --lib ecp5 full_01_open_road ... full_09_empty
python3 tools/rate_report.py table --lib asic full_03_parked_cars full_04_sky
```

```
PASS full_04_sky [ecp5] (3780 s, 13 records)
PASS full_03_parked_cars [ecp5] (3859 s, 13 records)
PASS full_09_empty [ecp5] (3565 s, 11 records)
9 passed, 0 failed
PASS full_04_sky [asic] (3312 s, 13 records)
PASS full_03_parked_cars [asic] (1807 s, 13 records)
```

| Scene | Library | Result | Records | Wall clock |
| --- | --- | --- | --- | --- |
| `full_01_open_road` | ECP5 | pass | 15 | 3,842 s |
| `full_02_group` | ECP5 | pass | 17 | 3,914 s |
| `full_03_parked_cars` | ECP5 | pass | 13 | 3,859 s |
| `full_03_parked_cars` | ASIC | pass | 13 | 1,807 s |
| `full_04_sky` | ECP5 | pass | 13 | 3,780 s |
| `full_04_sky` | ASIC | pass | 13 | 3,312 s |
| `full_05_hoardings` | ECP5 | pass | 11 | 3,844 s |
| `full_06_dusk` | ECP5 | pass | 9 | 3,563 s |
| `full_07_bright` | ECP5 | pass | 17 | 3,565 s |
| `full_08_walkers` | ECP5 | pass | 13 | 3,531 s |
| `full_09_empty` | ECP5 | pass | 11 | 3,565 s |

The ASIC runs gave the same records and the same `rate:` lines as the ECP5
runs of the same scenes, compared with `cmp` and `diff` because the two
lists were run by separate commands.

Each case sends seven frames per sensor and compares the records of three
pairs. The ROIs of a pair are placed during the pair before it, so the first
pair after start has none and pairs 1 and 2 are scored. They gave the
same figures in every run, since each scene is a still. Most simulations
shared the machine with other work and ran at about half a core each, so
the wall-clock times vary with the load.

## Probes

`tb/probes.vh` prints a block of `rate:` lines at the end of every pair and
the FIFO marks at the end of the run. Every figure is read through a
hierarchical name, so a moved or renamed signal stops the Verilator build
rather than printing 0. `tools/rate_report.py table` reads the blocks,
fails on any missing or unreadable line, and checks each engine's issue
count against the ROIs that the model placed for that pair. You can print
the tables below with it once the runs have finished. It was seen to fail
on copies of a log with one line removed, a line corrupted and an issue
count changed by one, and a Verilator lint of the testbench failed with a
probe that named a missing instance.

| Figure | Measured as |
| --- | --- |
| issue clocks | clocks in which the busier engine issues an operation into its open-window pipeline, either a (block, window) pair or the FEAT of a block |
| timeline clocks | core clocks from `pair_start` to `pair_end`, inclusive (`PAIR_LINES` times `LINE_PERIOD` is 3,307,500) |
| issue share | issue clocks over timeline clocks |
| occupied clocks | clocks in which the busier engine holds a job, a block buffer or a block with pairs left |
| row wait | worst clocks from the `cellrow_done` that makes a block row fetchable to its first fetch |
| row fetch time | worst clocks from that `cellrow_done` to the row's last fetch |
| shortest window | fewest clocks from that `cellrow_done` to the `cellrow_start` that ends the row's fetch window |
| least slack | fewest clocks from a row's last fetch to the end of its window |
| update wait | longest run of clocks in which a lane's cell update waited for its bank while a fetch held the read port |
| update queue | most cell updates queued in a lane, of 2 (a third is a lane overrun) |

The classifier budget follows from the specification's classifier sizes.
An ROI of 10 by 18 cells holds 9 windows of 105 blocks and 153 blocks, so it
needs 945 pair clocks and 153 FEAT clocks, 1,098 issue clocks in all. The
full list of 128 ROIs puts 64 on each engine, 70,272 issue clocks or 2.12%
of the timeline, and the worst block row needs 4,608 issue clocks against
the 11,760 for which the specification keeps it in the band. The probe
counts equalled 1,098 times the model's ROIs per engine in every scored
pair.

## Scene choice

The scenes were ranked by the bit-exact model's output before any simulation
(`tools/rate_report.py rank`, 2 minutes 18 seconds for all nine scenes with
their rendering). Every ROI has the same size, so the classifier work of a
pair is 1,098 issue clocks per ROI on each engine, and the busier engine
sets the pair's figure. The model's ROI and window lists ranked the scenes
as follows, and the proposal counts (ROIs and dropped proposals) give the
same first two.

| Scene | Proposals per pair | ROIs per pair (engine 0 + 1) | Windows per pair | Issue clocks, busier engine |
| --- | --- | --- | --- | --- |
| `full_04_sky` | 0, 32, 30 | 0, 11 + 15, 11 + 15 | 0, 234, 234 | 16,470 |
| `full_03_parked_cars` | 0, 25, 25 | 0, 12 + 8, 12 + 8 | 0, 180, 180 | 13,176 |
| `full_09_empty` | 0, 23, 23 | 0, 8 + 7, 8 + 7 | 0, 135, 135 | 8,784 |
| `full_07_bright` | 0, 17, 17 | 0, 8 + 4, 8 + 4 | 0, 108, 108 | 8,784 |
| `full_01_open_road` | 0, 15, 15 | 0, 8 + 4, 8 + 4 | 0, 108, 108 | 8,784 |
| `full_08_walkers` | 0, 8, 8 | 0, 8 + 0, 8 + 0 | 0, 72, 72 | 8,784 |
| `full_06_dusk` | 0, 19, 19 | 0, 7 + 3, 7 + 3 | 0, 90, 90 | 7,686 |
| `full_02_group` | 0, 10, 10 | 0, 7 + 3, 7 + 3 | 0, 90, 90 | 7,686 |
| `full_05_hoardings` | 0, 7, 7 | 0, 5 + 2, 5 + 2 | 0, 63, 63 | 5,490 |

## Classifier and band

Figures of the busier engine in pair 1, and the worst of pairs 1 and 2,
with the ECP5 list. Every pair lasted 3,307,501 timeline clocks. In every
run no block row left the band unfetched, no lane queued more than one cell
update, and no lane overrun was counted.

| Scene | ROIs (engine 0 + 1) | Issue clocks | Issue share | Occupied clocks | Row wait | Row fetch time | Shortest window | Least slack | Update wait |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `full_01_open_road` | 8 + 4 | 8,784 | 0.27% | 14,741 | 76 | 164 | 17,573 | 17,484 | 2 |
| `full_02_group` | 7 + 3 | 7,686 | 0.23% | 12,845 | 76 | 164 | 17,573 | 17,484 | 2 |
| `full_03_parked_cars` | 12 + 8 | 13,176 | 0.40% | 21,664 | 111 | 199 | 17,573 | 17,446 | 2 |
| `full_04_sky` | 11 + 15 | 16,470 | 0.50% | 28,150 | 100 | 188 | 17,573 | 17,484 | 2 |
| `full_05_hoardings` | 5 + 2 | 5,490 | 0.17% | 9,275 | 76 | 164 | 17,573 | 17,484 | 0 |
| `full_06_dusk` | 7 + 3 | 7,686 | 0.23% | 12,856 | 84 | 172 | 17,573 | 17,484 | 1 |
| `full_07_bright` | 8 + 4 | 8,784 | 0.27% | 14,539 | 84 | 172 | 14,643 | 14,554 | 2 |
| `full_08_walkers` | 8 + 0 | 8,784 | 0.27% | 14,956 | 84 | 172 | 14,643 | 14,554 | 0 |
| `full_09_empty` | 8 + 7 | 8,784 | 0.27% | 15,159 | 84 | 172 | 17,573 | 17,484 | 2 |

The busiest pair (`full_04_sky`, 26 ROIs) used 0.50% of the timeline on
its busier engine, 23% of the 70,272 issue clocks of the full ROI list. A
block row was fully fetched at most 199 clocks after it became fetchable.
The shortest window, 14,643 clocks, belongs to the scale-0 ROIs of
`full_07_bright` and `full_08_walkers`. It is five line periods less 57
clocks, one line period longer than the 11,760 clocks that the
specification allows for. No cell update waited more than two clocks for a
fetch, and no lane held more than one queued update.

## FIFOs and SDRAM

| FIFO | Depth | Left | Right | Refused pushes |
| --- | --- | --- | --- | --- |
| capture FIFO (sensor receiver) | 4 | 3 | 3 | 0 |
| sensor FIFO (sensor receiver to bridge) | 2,048 | 940 | 1,045 | 0 |
| bridge input queue (head and spare) | 2 | 2 | 2 | none possible |
| replay FIFO | 2,048 | 2,048 | 2,048 | 0 |

| SDRAM bus use | Data clocks | Clocks | Use |
| --- | --- | --- | --- |
| between the ends of pairs 1 and 2 | 4,148,224 | 8,333,332 | 49.78% |
| whole run, from power-up | 12,444,672 | 29,170,619 | 42.66% |

The bridge traffic does not depend on the image, so every scene gave the
same marks. Between the ends of two pairs the SDRAM model counted the
write and read of both 1,920 by 1,080 views (4,147,200 data clocks) and four
trace blocks of 256 words. The whole-run figure is lower because it
includes the start, before the first pair was written.

The sensor FIFOs rose to 940 and 1,045 entries of 2,048. At 74.25 Mpixel/s
the higher mark is 14.1 us of input, against the specification's estimate
of about 11 us for the longest gap in which the controller serves one view.
The margin is still 1,003 entries. The replay FIFOs reach 2,048 on their
write-side level in every run. This is their normal state, because the
bridge reads ahead until the room flag stops it and the core drains a line
only once it is complete, and no push was refused. Every mark is taken from
the write side's level, which counts from a read pointer a few clocks old,
so it can overstate the occupancy by a few entries.

## Failures and what was not run

No run failed, no push was refused and no overrun was counted, so there is
no cause to report. Two margins differ from the specification's figures,
as stated above. The sensor FIFO peak is 14.1 us of input against the
estimated 11 us gap, and the band window is five line periods less 57
clocks against the four that the budget uses.

The ASIC library list was run on the two heaviest scenes only.
`full_08_walkers` is a six-frame sequence, but the sensor model repeats one
still image, so `tests/run_tb.py` now renders it with `--frames 1` and the
case plays the first frame. No full-size scene comes near the 128-ROI worst
case, which is exercised only by the short-frame case `rois_128_row`. The
input queue of the bridge holds two entries and reaches both in every run,
so its mark shows only that the queue was used. The cost of the rate probes
in simulation speed was not measured, and the probes were not run on the
synthesized netlist.
