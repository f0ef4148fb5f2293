# Line coverage

Line coverage of the RTL is measured with Verilator's `--coverage-line` on the
unit suites and the short-frame top-level cases, merged with
`verilator_coverage`, and reported for every file of `rtl/rtl.f`,
`rtl/lib/asic.f` and `rtl/lib/ecp5.f`. Each file holds one unit, so the
report is per unit. The primitive and PLL simulation models under
`rtl/lib/sim` and `rtl/lib/ecp5/sim` are not counted.

## Running

The run is too slow for CI and has a target of its own:

```
make coverage
```

It calls `tests/coverage/run.sh`, which runs these stages in order and writes
into `build/coverage`:

| Stage | What runs | Data |
| --- | --- | --- |
| `unit` | `tests/run_unit.py --coverage` on every suite that uses Verilator | `data/unit` |
| `lib` | `tests/unit/lib/run_lib_tests.py` with the coverage wrapper | `data/lib` |
| `icarus` | the benches that the suites run under Icarus, built with Verilator, one setting each | `data/icarus` |
| `tb` | `tests/run_tb.py --coverage` on the short-frame cases, by default every case with both library lists | `data/tb` |
| `report` | merge of every file in `data`, then `report.py` | `merged.info`, `report.txt`, `uncovered.txt` |

In `runs/cov-02-line-coverage` the stages took 35, 18, 7 and 83 minutes
with 1, 1, 1 and 3 jobs, the last with the ECP5 list only, while other jobs
shared the machine. You can run some stages alone
(`COVERAGE_STAGES="tb report"`), set the number of parallel jobs
(`COVERAGE_JOBS`, 3 by default), choose the unit suites
(`COVERAGE_SUITES`), and narrow the top-level stage to one library list
(`COVERAGE_TB_LIB=ecp5`) or to some cases (`COVERAGE_CASES="reset_core
drop_link"`). A stage clears only its own data, so the report
always merges the latest run of every stage.

The unit suites call `verilator` from their own scripts, so `run_unit.py
--coverage` puts `tests/coverage/bin` first on the search path. The wrapper
there passes lint runs through unchanged. For every build with `--binary` or
`--exe` it adds `--coverage-line` and binds `coverage_dump` into the top
module. Its `final` block writes the counts of each simulation into a file of
its own in `COVERAGE_DIR`, because a suite runs one binary many times in the
same folder and the C++ benches of the core units have mains of their own.
The planted faults of the suites are built the same way, but their RTL copies
lie under `build/` and are not counted.

## Rules

A unit meets the target when at least 90% of its instrumented lines are
executed. The report also gives the share of the lines that are not listed
as unreachable. Every line that is not executed must be listed in
`exclusions.txt`, one line or range per entry (`file:first-last reason
text`). A file can have several entries, so that each entry covers only the
lines its reason names. Every entry gives one of these reasons:

| Reason | Meaning |
| --- | --- |
| `unreachable` | the line cannot execute with any input, for example a default branch of a full case or a parameter value that is not built |
| `reset-only` | the line runs only under a reset or a reset value that the benches do not apply at that moment |
| `debug` | the line serves a debug or trace path that no bench reads |
| `stimulus` | the line is reachable, and the entry names the stimulus that would cover it |

Code that runs only during elaboration, such as a constant function called
from a `localparam`, can never be covered. Put it between the pragmas
`// verilator coverage_off` and `// verilator coverage_on`, each on a line of
its own, and write the reason in the comment line directly above
`coverage_off`:

```
    // The tile-shape functions below are called only from localparams during elaboration
    // verilator coverage_off
    function integer mode_width;
    ...
    // verilator coverage_on
```

Verilator then leaves those lines out, and the report lists every such range
with its file, lines and reason. It fails on a `coverage_off` without a
reason, on a range that is not closed and on a pragma it cannot read. Lines
of older data that fall inside a range are dropped from the figure and
counted in the listing.

A file that no bench simulates takes an entry `file:all` instead. A file
without `always` or `initial` blocks has no line points and is shown as
such. The report fails when any other unit has no data, when an uncovered
line has no entry, when an entry names no uncovered line (so that the list follows the
RTL), when a unit is below 90%, and when any bench of a stage fails.
`build/coverage/uncovered.txt` lists every uncovered line with its reason and
source text.

The `report` stage first runs `report_selftest.py`, which gives the report
planted units and checks that it passes a unit at 90% and a listed pragma
range, uses two entries of one file, and fails a unit at 80%, an unlisted
line, an entry it cannot read, an entry with an unknown reason, a pragma
without a reason and a range that is not closed. The stage stops when the
self-test fails.

## Icarus benches

The `async_fifo` and `sensor_rx` suites and parts of the `bridge` and `host`
suites (`frame_pair_tb`, `core_input_tb`, `reg_bus_tb`) run under Icarus,
which gives no Verilator coverage. The `icarus` stage builds these benches
with Verilator and runs one setting of each, so their units are also counted
from the benches written for them. The suites under Icarus remain the
reference for the pass or fail of those units. `settings_lock_tb` of the
`host` suite is in the stage as well, and its suite also runs it once under
Verilator.

A bench that has to run under both simulators must not drive an input at
a clock edge of the design. Under Verilator, a value that a testbench
process assigns at the edge, even with a nonblocking assignment, can be
sampled by the design at that same edge, where Icarus gives it the old
value. Drive such inputs a fraction of a nanosecond after the edge or on the
other edge. An intra-assignment delay (`x <= #d v`) holds the calling process for
`d` under Verilator, so put the delayed assignment in a `fork ... join_none`
instead.

## Limits

Verilator counts statement blocks, and a line is covered when a block that
contains it runs. A condition that is never false, or a branch of a `?:`
that is never taken, does not show. Expressions in continuous assignments are
covered once the design runs. Toggle and branch coverage are not measured.
