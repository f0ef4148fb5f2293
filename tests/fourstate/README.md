# Four-state run

The four-state run builds the top-level testbench `tb/tb_top.v` with the ASIC
library list `rtl/lib/asic.f` under Icarus Verilog (`iverilog -g2012`), so that
registers without a reset start as x instead of a random value. A short host
script resets every domain, configures the registers, reads `DOMAIN_STATUS`,
waits for the SDRAM initialization and enables capture for 100 us. A monitor
checks that no output of `detector_top` and no unit-boundary control signal
holds x or z once its domain has left reset.

## Running

You start the run from the repository root:

```
tests/fourstate/run.sh
```

The script builds into `build/fourstate` (set
`FOURSTATE_BUILD` to change it), prints the testbench progress as it goes and
ends with `PASS fourstate_short` or `FAIL fourstate_short: reason`. It exits
with status 1 on a failure, a missing tool or a wall-clock time-out
(`FOURSTATE_WALL_LIMIT`, 1200 s by default). The build takes about 1 s and the
simulation about 75 s. To run the sources of another tree, for example an
exported commit, you set `FOURSTATE_SOURCE` to its root.

Extra arguments that begin with `+` are passed to the simulation.

| Option | Effect |
|---|---|
| `--bad-input` | Forces the `heartbeat` counter of `detector_top` to x when the core reset ends, as if it had no reset term. The run passes only if the monitor flags `led[2]`. |
| `+fourstate_unreset_heartbeat` | The same fault, judged as an ordinary run, so it must fail. |
| `--original-lvds` | Builds with `rtl/lib/asic/lib_lvds_in.v` instead of the filtered cell (see below). The sensor domains then never leave reset. |
| `+fourstate_report_limit=N` | Number of signals reported by name (40 by default). |

## What the monitor checks

Each domain is checked from the fourth clock after its reset first ends, and
from then on, also through later soft resets. A signal is sampled 0.1 ns after
each rising clock edge of its domain, and on both edges in the SDRAM domain
because its pins come from DDR output cells. A bus (`usb_data`, `sdram_dq`) is
checked only while the design drives it.

| Domain | Clock | Signals |
|---|---|---|
| USB | `clk_usb` | `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, `usb_siwu_n`, `usb_data`, `sen_*_scl`, `sen_*_sda`, `sen_*_reset_n`, host port command and response handshakes, record and trace FIFO valid and pop, soft resets, `domain_open` |
| SDRAM | `clk_sdram` | every `sdram_*` pin and `sdram_dq_oe`, `sen_*_fsync`, `led[1]`, `led[3]`, entry FIFO valid and pop, controller requests and acknowledges of both views, replay and trace ports, replay FIFO pushes, fsync requests, sensor holds |
| Core | `clk_core` | `led[0]`, `led[2]`, register port, replay FIFO valid and pop, record and trace valid, table write enables, `pix_valid`, `pair_start`, `pair_end`, `pair_abort`, `disp_valid`, `win_valid` |
| Sensor and capture | `clk_sen_*`, `clk_cap_*` | domain resets, register port, start of frame, lane lock |

A failure is reported once per signal, for example

```
fourstate: ERROR led[2] is x at 101147.1 ns (core domain)
```

and the run fails if a domain never leaves reset. Output pins that are unknown
before their domain leaves reset are listed as notes and do not fail the run.

Note that a register without a reset is only caught when its x reaches a
monitored signal. A simulator takes the else branch of an `if` on x, so a
state or mode register that only steers branches can stay x without showing
on any pin.

## Icarus adaptations

The testbench is compiled from copies in the build folder where Icarus needs a
change. The copies are made by `run.sh` on every run, and the run stops if a
pattern is no longer found.

| File | Problem under Icarus | Change |
|---|---|---|
| `tb/models/sdram_model.v` | associative array `store [int unsigned]` | flat array of 2^24 words, a word counts as present once a byte is written |
| `tb/models/host_fifo.v`, `tb/models/lvds_sensor.v` | the string `"\r"` is read as the letter r, so every script word with an r is split and `r` and `usb_reset` are lost | the carriage return is written as `8'd13` |
| `tb/models/sdram_board.v` | the automatic task forks share their storage, so a delayed clock edge takes the value of the next edge and arrives after 1 ns instead of 5 ns | replaced by `sdram_board_icarus.v`, which uses delayed nonblocking assignments |
| `rtl/lib/asic/lib_lvds_in.v` | the two legs of a pair change in separate events, so the cell gives a zero-width x on every edge, which counts as an extra rising edge and keeps the sensor PLL model from locking | replaced by `lib_lvds_in_filtered.v`, which gives x only when the legs stay equal for 0.05 ns |

The PLL lock time is set to 100 us (`LIB_PLL_LOCK_TIME_NS`) to keep the run
short.

## Results

On commit 89f90b4 the run passes with no x or z on a monitored signal after
reset, and `--bad-input` flags `led[2]` 0.1 ns after the core domain is
armed. These outputs are unknown before their domain leaves reset, from the
end of the button press (1.0 us) to the first SDRAM clock edge after the core
PLL locks (101.0 us):

| Signals | Cause |
|---|---|
| `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_ba`, `sdram_addr`, `sdram_dqm` | the `lib_ddr_out` cells of `sdram_ctrl` (`rtl/sdram/sdram_ctrl.v` lines 567 to 587) have their reset tied low, so they hold x until the first clock edge |
| `sdram_dq_oe`, `sen_l_fsync`, `sen_r_fsync`, `sen_l_hold`, `sen_r_hold`, `led[1]`, `led[2]`, `led[3]` | `lib_reset_sync` (`rtl/lib/asic/lib_reset_sync.v` line 16) starts its output at 0 in an initial block, so the asynchronous resets of the SDRAM and core domains see no falling edge and their registers wait for the first clock edge |
