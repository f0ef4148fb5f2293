# Netlist with block RAM contents: a RAM model fault made three cases differ from the RTL

The `synth_ecp5` netlist of `detector_top` was built from commit `2445494`
and simulated under Verilator with the testbench of `tests/run_tb.py`. The
block RAM contents are now loaded, so cases that read the classifier weights
can run on the netlist. Of the four cases first run, `reset_access` gave
the same 682 host responses as the RTL, and `normal_stream`, `reset_core`
and `clock_lost_right` each delivered records that differed from the RTL's
in one field of an end-of-frame record. In `normal_stream` the cause was the
first revision of the new `DP16KD` model, which made a read unknown when the
other port wrote any word of the same 18-bit row. With the committed
revision, which does so only for the same word as the RTL model does, the
first four records of `normal_stream` equal the RTL's. The other two cases
were not run again.

```
netlist: 153 block RAMs, 308 INITVAL words not zero
build took 1053 s
  RTL reference [ecp5] passed in 2 s, 682 responses, 0 differ from the netlist
PASS reset_access [netlist] (10 s)
tb: MISMATCH record 0 at 7337449.5 ns
tb:   expected 8000000040600000 (end of frame: lost 0 empty 0 aborted 0 overflow 0 sequence 0 detections 0 rois 2 dropped 3 windows 0)
tb:   received 8000000040400000 (end of frame: lost 0 empty 0 aborted 0 overflow 0 sequence 0 detections 0 rois 2 dropped 2 windows 0)
FAIL normal_stream [netlist] (443 s)
```

## Block RAM contents

Before this run, the netlist simulation used the project's `DP16KD` model,
which leaves its contents for the RTL wrapper to load, so every block RAM of
the netlist started unknown and only `reset_access` could run. The synthesis
script already writes the contents into the netlist through
`flow/ram_init.py`, as for the bitstream (22 tiles, 308 non-zero `INITVAL`
words). `tests/netlist/dp16kd.v` is a new `DP16KD` model that loads the 64
`INITVAL` parameters as 1,024 rows of 18 bits and maps the port widths onto
them in the same layout as `flow/ram_init.py`. `tests/netlist/dp16kd_check.py`
reads back random contents at every width and one byte-enable write at 18 and
36 bits, and fails when one `INITVAL` bit is flipped:

```
dp16kd: one INITVAL bit flipped (must fail)
  MISMATCH width 9 word 1060: read 000000174, expected 000000175
  FAIL dp16kd_check: 1 mismatches
PASS dp16kd model
```

`run.sh` now takes several cases, stops when no `DP16KD` of the netlist has
contents, and with `NETLIST_REFERENCE=ecp5` compares the detection records
and the trace entries with the RTL as well as the host responses.

| | Before | After |
| --- | --- | --- |
| Block RAM contents in the netlist simulation | unknown | loaded from `INITVAL` |
| Cases run on the netlist | `reset_access` | `reset_access`, `normal_stream`, `reset_core`, `clock_lost_right` |
| Compared with the RTL | host responses | host responses, records, trace entries |

## Results

| Case | `dp16kd.v` | Netlist | Simulated | Netlist wall clock | RTL (`ecp5`) wall clock |
| --- | --- | --- | --- | --- | --- |
| `reset_access` | first | pass, 682 responses equal to the RTL | 0.62 ms | 10 s | 2 s |
| `normal_stream` | first | fail, the first record counts 2 dropped proposals where the RTL and the model count 3 | 7.3 ms of about 20 ms, stopped at the first mismatch | 443 s | see the coverage run |
| `reset_core` | first | fail, the third and fourth records count 12 windows where the RTL counts 18, the first two are equal | 12.8 ms of 14.8 ms, stopped by the wall-clock limit of 1,800 s | 1,800 s | 182 s |
| `clock_lost_right` | first | fail, the fifth and sixth records count 12 windows where the RTL counts 18, the first four records, 505 responses and 24 trace entries are equal | 18.2 ms | 2,309 s | 124 s |
| `normal_stream` | committed | the first 4 of 10 records, two detections among them, equal the RTL's and the model's at the same times, then stopped | 12.4 ms of 22.6 ms | about 1,100 s | 327 s (coverage run) |

`clock_lost_right` passes every check of its own on the netlist (recovery
1.924 ms after the clock returned, stereo lost and regained in the trace,
`DROP_MISSING` 1), and the difference shows only in the comparison with the
RTL:

```
  RTL reference [ecp5] passed in 125 s, 505 responses, 0 differ from the netlist
FAIL clock_lost_right [netlist] (2309 s): records.hex: 6 lines on the netlist, 6 on the RTL, not equal
netlist  800100004000000c  800140004000000c
RTL      8001000040000012  8001400040000012
```

The RTL figures of `normal_stream` and `reset_core` come from the coverage
run of the same commit (`runs/cov-01-line-coverage`), in which both cases
pass with both library lists. `reset_core` ran before the netlist runner took
a wall-clock limit of its own (`NETLIST_WALL_LIMIT`, 7,200 s by default), and
its records were read from the partial run.

The netlist simulates 7 to 61 us per second on this machine while other
jobs share it, against 150 to 280 us per second for the RTL. The Verilator
build of the netlist took 1,053 s with 2 jobs, and synthesis took 492 s.

## The differences and their cause

In `normal_stream` the first end-of-frame record of the netlist counts 2
dropped proposals and 2 placed ROIs, where the RTL with both library lists
and the bit-exact model count 3 and 2. In `reset_core` and `clock_lost_right`
the pairs after the reset or the clock loss place the same 2 ROIs but count
12 windows instead of 18. In `clock_lost_right` the trace entries of those
pairs are equal, and they carry the lane, slot, scale, disparity and column
of every placed ROI, but not its origin. These were checked:

- The RTL with every register without a reset started at 0
  (`+verilator+rand+reset+0`) gives the expected first record, so the RTL
  result does not hang on the random initial state of the RTL run.
- The `DP16KD` model passes its read-back check at every width. The netlist
  uses widths 9, 18 and 36, all with `NOREG` and `NORMAL`.
- A netlist of `ground_plane` alone, placed in its unit testbench, failed
  every check from the first pair on, a far larger difference than in the
  full netlist, so that harness is suspect and was not used further.

- The first revision of `dp16kd.v` compared the accessed row, not the word,
  when it looked for a read that meets a write of the other port. In the
  9-bit mode two words share a row, so it made reads unknown that the RTL
  model leaves alone, and Verilator gives such a read a fixed value. The
  committed revision compares the bits of the word and prints every
  collision. The netlist was built again with it (831 s with 2 jobs), and
  `normal_stream` then gave the expected records:

```
7337449.5 8000000040600000
12418697.1 0c1aa01400286f94
12419013.8 0c38a02400133047
12419330.4 8000404040600012
```

The committed model reports 9,130 collisions on the same word in the first
6.5 ms of `normal_stream`: 8,424 in the u-disparity histogram of the ground
plane (`u_u_disparity`), 642 in the remap-grid tiles of the rectifiers (27 in
each tile) and 63 in the replay staging RAM of the bridge.
The RTL model makes the same reads unknown, and the records still match the
model, so these reads do not reach the records in this case.

## Not run or not checked

- `reset_core` and `clock_lost_right` ran only with the first revision of
  `dp16kd.v` and were not run again with the committed one, so their
  failures are expected to go but are not shown to. `reset_core` also ran
  into the old wall-clock limit.
- `normal_stream` with the committed model was stopped after its fourth
  record, so its last six records, its register checks and the comparison
  of host responses and trace with the RTL were not done.
- `first_access` checks and the stream probes are not available on the flat
  netlist. The simulation has no cell delays.
- The other 13 short-frame cases and `full_size` were not run on the netlist.
