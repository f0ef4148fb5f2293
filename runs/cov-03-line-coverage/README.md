# Line coverage on the final RTL: every RTL file at 90% or more, the report fails on 16 unlisted receiver lines

Line coverage was measured on commit `b6f9271` (RTL of `c91a4cc`, the last
RTL change) in a build folder of its own, with every stage of
`tests/coverage/run.sh`:

```
make cmodel
COVERAGE_JOBS=4 COVERAGE_TB_LIB=ecp5 bash tests/coverage/run.sh
```

| Stage | Result | Wall clock |
| --- | --- | --- |
| `unit`, 8 suites with `--coverage`, 4 jobs | 23 benches passed, 0 failed | 1,043 s |
| `lib`, library cell tests | 45 passed, 0 failed | 164 s |
| `icarus`, 8 Icarus benches built with Verilator | 7 pass, `sensor_rx` fails | 246 s |
| `tb`, 52 short-frame cases with the ECP5 list, 4 jobs | 52 passed, 0 failed | 2,930 s |
| `report`, merge of 230 runs | fail: 1 file below 90%, 56 problems | about 30 s |

The run shared the machine with place-and-route, the testbench, CI and the
full-size runs.

## Results

Over all files, 5,165 of 5,272 instrumented lines (98.0%) were executed.
Every file of `rtl/rtl.f` has at least 90% of its lines covered; the lowest
are `sensor_frame.v` (97 of 107, 90.7%), `ground_fit.v` (93.3%) and
`sensor_rx.v` (94.0%). Of the library files, `rtl/lib/ecp5/lib_ram_1r1w.v`
stays at 22 of 52 (42.3%), as in `runs/cov-02-line-coverage`: its other 30
lines are the constant functions that choose the tile shape during
elaboration, listed as unreachable. New or changed files of this round:
`async_fifo.v` 88 of 88, `frame_pair.v` 117 of 118, `speed_bridge.v` 814
of 840, `regs_sdram.v` 175 of 175, `sdram_ctrl.v` 336 of 336.

## Problems in the report

The first report listed 56 problems. 40 came from the line numbers of
`tests/coverage/exclusions.txt`, which still pointed at `speed_bridge.v`
and `frame_pair.v` as of `efb1e97`: 13 entries listed lines that are now
covered or other code, and 27 uncovered lines of those two files had no
entry. The entries were moved to the new lines by a line mapping of the two
versions (Python `difflib` on `git show efb1e97:` and `c91a4cc:`). Nine
moved as they were. Three were removed: the completed pair while an older
one waits (its line is now covered, by the cases `coincide` and
`coincide_empty`), and the start of frame inside a frame being written and
the replay burst request in the clock of the last word, whose code changed
and whose new lines are covered. The entry of the empty-pair tick that
frees a waiting buffer maps to no line of the new buffer table; the
uncovered lines 600-601 of that table (the replay of a pair still being
written pushing its end marker, FILL_READ to HELD) took its place with a
reason of their own.
The report over the same merged data with
the moved entries:

```
all files                              5272     5165    98.0%
uncovered lines by reason: unreachable 43, reset-only 0, debug 0, stimulus 49
FAIL coverage report: 1 files below 90%, 16 problems
```

The 16 remaining problems are lines of `sensor_frame.v` (105 to 113, 191)
and `sensor_rx.v` (125, 126, 218, 254 to 256) that only the receiver's
unit bench reaches: the overflow entry of a full port, the alignment loss
count, the held lane words and the lost-clock entry. Built with Verilator,
that bench stopped at 327.8 us, at the capture-domain reset in the blanking
after frame 18:

```
tb: 327776.8 ns capture domain reset alone for 1000 ns in the blanking after frame 18
%Error: .../verilated_timing.cpp:76: %Error: Encountered process that should've been resumed at an earlier simulation time. Missed a time slot?
```

Under Icarus the same bench passes (`make unit`, CI run of `38d44e0`), and
in `runs/cov-02-line-coverage` it ran under Verilator to its end and covered
these lines. Why it stops again under Verilator was not found; the lines are
not listed, so the report keeps failing until the bench runs.

## Not run

The top-level cases were run with the ECP5 list only, and the full-size
cases not at all. `settings_lock_tb` is still not in the `icarus` stage.
Toggle, branch and expression coverage were not measured.
