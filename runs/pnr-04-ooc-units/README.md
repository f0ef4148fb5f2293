# Units out of context behind registers on every port

Each core unit and the sensor receiver was placed and routed alone inside a
wrapper from `flow/ooc` that registers every input and output, settings and
resets included, so that every path starts and ends at a flop as it does in
the full design. The command was

    make ooc-units OOC_JOBS=2

on the RTL of commit `2445494`, with `--out-of-context --placer static
--threads 1` on seeds 1 to 3 and the clocks a third above their device rates
(core units 66.7 MHz, receiver pin clock 148.5 MHz with its PLL outputs at
148.5 and 99.0 MHz, receiver FIFO read side 166.7 MHz). Only clocks and the
receiver's LVDS data are wired straight through. In the receiver, the DDR
input cells were replaced by fabric flops (`flow/ooc/lib_ddr_in.v`), because
I/O cells cannot be placed out of context.

## Results

| Unit | Logic cells | Flops | EBR | Multipliers | Seed 1 | Seed 2 | Seed 3 | Bare unit, worst seed |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| `window_clf` | 10,986 | 13,441 | 33 | 64 | 91.7 | 92.4 | 80.9 | 88.4 |
| `stereo_match` | 11,961 | 9,076 | 6 | 0 | 115.7 | 114.5 | 118.3 | 132.4 |
| `pyramid` | 15,508 | 8,647 | 46 | 16 | 75.1 | 78.4 | 76.0 | 72.8 |
| `sensor_rx`, `clk_cap` | 838 | 946 | 2 | 0 | 164.0 | 184.1 | 175.4 | |
| `sensor_rx`, `clk_sen` | | | | | 139.5 | 148.3 | 149.3 | |
| `sensor_rx`, `clk_sdram` | | | | | 198.6 | 196.8 | 191.6 | |

Figures are in MHz. The bare-unit column is the earlier `make ooc` run without
port registers, as listed in the top-level README. Every unit above meets its
target on every seed.

`ground_plane` reached 73.5 MHz on seed 1. Its seeds 2 and 3, `rectify`,
`det_merge` and `core_input` were still running when this record was
written, and `make ooc-units` prints their summaries.

| Unit | Limiting path, worst seed |
| --- | --- |
| `window_clf` | 12.35 ns (6.69 ns routing) from a block RAM of engine 0's bank (`u_bank.g_row[0].g_col[4]`) back into the same block RAM |
| `stereo_match` | 8.74 ns (7.25 ns routing) from `census_x` to `costs.right_1` |
| `pyramid` | 13.31 ns (4.22 ns routing, 20 cells including a carry chain) from a `row_buffer` block RAM to `g_lane[3].lane_unit.stage_2_top` |
| `sensor_rx` | 6.10 ns (3.94 ns routing) at `clk_cap`, from the read-pointer synchronizer of the capture FIFO to `all_locked` |

## What failed or was not checked

The first receiver run stopped in packing (`IDDRX1F ... D input must be
connected only to a top level input`), which led to the fabric stand-in. Out
of context the receiver's clocks run on fabric routing, and nextpnr printed
four hold violations of up to 0.05 ns between neighbouring flops with 0.5 to
0.9 ns of clock skew. On the device these clocks use global networks, so these
violations do not carry over, and hold is not otherwise checked. The
receiver's PLL VCO is derived at 891 MHz, out of its 400 to 800 MHz range,
because the pin clock is raised by a third. The SDRAM domain keeps its own
wrapper (`tests/unit/bridge/sdram_ooc_top.v`) and was not run here.
