# Library cells

The detector RTL reaches clocks, memories and I/O only through the cells in this folder. Every cell exists twice with the same module name and ports: a behavioral model in `asic/` that stands for the ASIC library, and a wrapper in `ecp5/` that maps the cell onto ECP5 primitives. You pick the target by the file list, so one RTL source lints and simulates with either.

| File list | Contents | Used for |
| --- | --- | --- |
| `asic.f` | behavioral models and the PLL model in `sim/` | ASIC-view lint and simulation |
| `ecp5.f` | ECP5 wrappers and their RAM tiles | synthesis, and with `ecp5_sim.f` lint and simulation |
| `ecp5_sim.f` | simulation models of DP16KD, TRELLIS_DPR16X4, IDDRX1F, ODDRX1F, EHXPLLL and DCCA | FPGA-view lint and simulation only, never synthesis |

The PLL models and the primitive models carry `` `timescale 1ns / 1ps ``, so the rest of the design needs a default timescale when you compile. Pass `--timescale 1ns/1ps` to Verilator. The PLL models contain delays, so a simulation that instantiates a PLL needs `--timing`. Lint both views with `make lint-lib`, and the design with `make lint TOP=<module>`.

## Cells

| Cell | Ports | ASIC model | ECP5 wrapper |
| --- | --- | --- | --- |
| `lib_clock_gate` | `clk_in`, `enable`, `test_enable`, `clk_out` | latch transparent while `clk_in` is low, then AND | `clk_out = clk_in`, enables ignored |
| `lib_clock_div2` | `clk_in`, `rst_n`, `clk_out`, `phase` | `clk_out` pulses on every second `clk_in` pulse, `phase` tied high | `clk_out = clk_in`, `phase` toggles |
| `lib_clock_buffer` | `clk_in`, `clk_out` | wire | DCCA |
| `lib_sync` | `clk`, `rst_n`, `d[WIDTH-1:0]`, `q` | two flops, asynchronous reset to `RESET_VALUE` | the same, kept unmerged |
| `lib_reset_sync` | `clk`, `rst_n_in`, `rst_n_out` | asynchronous assert, release after two edges | the same |
| `lib_ram_1r1w` | `wr_clk`, `wr_en`, `wr_addr`, `wr_data`, `rd_clk`, `rd_en`, `rd_addr`, `rd_data` | behavioral array | DP16KD tiles, or TRELLIS_DPR16X4 below 1 kbit |
| `lib_ram_1rw` | `clk`, `en`, `we`, `addr`, `wr_data`, `rd_data` | behavioral array | `lib_ram_1r1w` on one clock |
| `lib_ddr_in` | `clk`, `rst`, `pad`, `q_rise`, `q_fall` | two edge samples, presented on the next rising edge | IDDRX1F |
| `lib_ddr_out` | `clk`, `rst`, `d_rise`, `d_fall`, `pad` | both bits captured on the rising edge, driven in the high and low halves | ODDRX1F |
| `lib_lvds_in` | `pad_p`, `pad_n`, `out` | `pad_p`, or X when both legs are equal | `pad_p`, N leg placed by the I/O standard |
| `lib_pll_core` | `clk_ref_25`, `rst`, `clk_sdram`, `clk_sdram_io`, `clk_core`, `locked` | behavioral PLL | EHXPLLL |
| `lib_pll_sensor` | `clk_fwd`, `rst`, `phase_step`, `phase_later`, `clk_cap`, `clk_pixel`, `locked` | behavioral PLL with a phase step counter | EHXPLLL with dynamic phase on CLKOS, feedback through a DCCA |

`rst` is active high on the DDR cells and the PLLs, as on the primitives. Every other reset is active low.

### Clock gate

Every register behind a gate must carry the same enable in RTL. The FPGA wrapper then only loses the power saving, and both views give the same cycle behaviour.

### Divider by two

Logic behind the divider registers only when `phase` is high, and is clocked by `clk_out`. The ASIC model ties `phase` high and clocks the logic at half rate. The FPGA wrapper clocks it at full rate and the `phase` term does the division, so nextpnr sees no extra clock.

`phase` is low in reset and goes high in the first cycle after `rst_n` is released. The first divided edge is therefore the second `clk_in` edge after release, in both views. The ASIC `clk_out` is a gated pulse train with a 25% duty cycle, not a toggling flop. Its rising edge falls in the same simulation step as `clk_in`, so half-rate logic samples full-rate registers without a race. `tests/unit/lib/div2_tb.v` checks this, and the traces of both views must be identical.

### RAMs

Read data is registered. It appears one clock after a cycle with `rd_en` high and holds while `rd_en` is low. `lib_ram_1rw` reads when `en` is high and `we` low, writes when both are high, and holds its output during a write.

A read and a write of the same address on the same edge give X on `rd_data` in the ASIC model. The RTL must never depend on the result. The FPGA view gives X from the DP16KD model and the old word from the LUT RAM path, and neither is part of the contract.

`INIT_FILE` names a `$readmemh` file with one word per line, given relative to the repository root. Both views load it in simulation. For synthesis, each FPGA tile carries `lib_init_*` attributes, and `flow/ram_init.py` writes the matching INITVAL parameters into the netlist after yosys, so the bitstream holds the contents. The flow runs this step on every synthesis.

The wrapper picks the tile shape by rule:

1. Below 1,024 bits the RAM goes to TRELLIS_DPR16X4 cells (16 words of 4 bits) with a read mux and the output register in fabric.
2. Otherwise it uses DP16KD tiles of 16384x1, 8192x2, 4096x4, 2048x9, 1024x18 or 512x36. The 512x36 shape is the PDPW16KD mode, written as a DP16KD with 36-bit ports as nextpnr expects. The shape with the fewest tiles wins, and among those the one with the fewest rows.
3. Rows are selected by write enable and by a registered read mux, so a deep RAM costs a few LUTs per output bit per extra row.

`tests/unit/lib/ram_map_check.py` synthesizes each configuration below and checks the primitive count, the LUT and flop limits, that no `$mem` cell is left, and that the INITVAL values equal those that yosys produces when it infers the same single-tile memory itself.

| Configuration | Primitive | Tiles | LUT4 | FF | Init |
| --- | --- | --- | --- | --- | --- |
| 1r1w 18x1024 | DP16KD | 1 | 0 | 0 | equal to yosys inference |
| 1r1w 9x2048 | DP16KD | 1 | 0 | 0 | equal to yosys inference |
| 1r1w 4x4096 | DP16KD | 1 | 0 | 0 | equal to yosys inference |
| 1r1w 2x8192 | DP16KD | 1 | 0 | 0 | equal to yosys inference |
| 1r1w 1x16384 | DP16KD | 1 | 0 | 0 | equal to yosys inference |
| 1r1w 36x512 | DP16KD (36-bit) | 1 | 0 | 0 | equal to yosys inference |
| 1r1w 4x16 | TRELLIS_DPR16X4 | 1 | 0 | 4 | equal to yosys inference |
| 1r1w 16x2048 | DP16KD | 2 | 0 | 0 | 2 tiles |
| 1r1w 12x4096 | DP16KD | 3 | 0 | 0 | |
| 1r1w 9x5000 | DP16KD | 3 | 21 | 2 | |
| 1r1w 72x256 | DP16KD | 2 | 0 | 0 | |
| 1r1w 64x2048 | DP16KD | 8 | 0 | 0 | |
| 1r1w 9x16384 | DP16KD | 8 | 62 | 3 | |
| 1r1w 8x64 | TRELLIS_DPR16X4 | 8 | 28 | 8 | |
| 1r1w 6x100 | TRELLIS_DPR16X4 | 14 | 37 | 6 | |
| 1r1w 32x31 | TRELLIS_DPR16X4 | 16 | 34 | 32 | |
| 1rw 32x1024 | DP16KD | 2 | 1 | 0 | 2 tiles |
| 1rw 8x32 | TRELLIS_DPR16X4 | 4 | 11 | 8 | |

### DDR cells

The bit sampled on rising edge n and the bit sampled on the following falling edge appear together on `q_rise` and `q_fall` after rising edge n+1. The output cell drives `d_rise` in the high half and `d_fall` in the low half of the cycle that follows the rising edge on which they were captured. Both models assume these latencies for IDDRX1F and ODDRX1F. Word alignment in the receiver absorbs any difference on the input side, but the output latency has not been checked against the device.

### LVDS input

On the FPGA only the P leg of a pair is a port. nextpnr expands a port with `IO_TYPE=LVDS` onto the pair and rejects a second port on the N pad, so the board top `ecp5/detector_fpga.v` exposes only the P sides of `detector_top` and ties the N inputs low. The RTL must use the N ports only through `lib_lvds_in`. The ASIC model checks that the legs differ.

### PLLs

Both PLLs take feedback from CLKOP. The core PLL takes it inside the PLL, and the sensor PLL through a DCCA and a primary network of its own (`FEEDBK_PATH` `USERCLOCK`), so that the insertion delay of such a network is compensated. nextpnr cannot derive the output frequencies of a PLL with this feedback, so the LPF constrains the sensor PLL outputs by net. The phase step is one eighth of a VCO cycle, and `PHASE_DEGREES` is rounded to the nearest step.

| Cell | Reference | VCO | CLKOP | CLKOS | CLKOS2 | Phase step |
| --- | --- | --- | --- | --- | --- | --- |
| `lib_pll_core` | 25 MHz | 750 MHz (CLKFB_DIV 5) | `clk_sdram`, /6, 125 MHz | `clk_sdram_io`, /6, `PHASE_DEGREES` (default 180) | `clk_core`, /15, 50 MHz | 7.5 degrees |
| `lib_pll_sensor` | 111.375 MHz | 668.25 MHz (CLKFB_DIV 1) | feedback, /6 | `clk_cap`, /6, `PHASE_DEGREES` (default 90) | `clk_pixel`, /9, 74.25 MHz | 7.5 degrees |

ecppll only solves for its primary output. It chooses the same reference and feedback dividers (1 and 5 for the core PLL, 1 and 1 for the sensor PLL) with a 625 MHz or 556.875 MHz VCO, where the 50 MHz and 74.25 MHz outputs are not exact. The VCO was therefore raised to the multiple that serves all three outputs. nextpnr derives 125.0, 125.0, 50.0, 111.4 and 74.3 MHz from these settings.

`lib_pll_sensor` moves `clk_cap` by one step on every rising edge of `phase_step`, later while `phase_later` is high and earlier while it is low, and 48 steps make a whole period. `phase_later` must be stable from before the rising edge until after the falling edge, and each level of `phase_step` must last at least four `clk_pixel` periods. A reset of the PLL returns `clk_cap` to `PHASE_DEGREES`. The ECP5 wrapper drives `PHASESEL` 00 (CLKOS), `PHASESTEP` as the inverse of `phase_step` and `PHASEDIR` as the inverse of `phase_later`. The direction and the reset behaviour are taken from the PLL usage guide and have not been checked on a device. Both views' simulation models take the step at the same instant and move the output from the next reference edge on, by exactly one step (187 ps at 111.375 MHz). Only CLKOS is stepped in the EHXPLLL model, which stops on any other `PHASESEL`.

The behavioral models lock `LOCK_TIME_NS` after the reference starts or `rst` falls. The default is 15 ms, and you can shorten it for a testbench with `+define+LIB_PLL_LOCK_TIME_NS=<ns>`, which both views honour. The outputs stop low and `locked` drops when the reference has been quiet for four periods. The output edges are scheduled from the measured reference period, so a drifting forwarded clock keeps `clk_cap` phase-locked and `clk_pixel` at exactly two thirds of it.

### Synchronizers

`lib_sync` and `lib_reset_sync` keep their two stages as separate flops with `keep` and `async_reg` attributes. nextpnr has no relative placement, so the two flops are not forced into one slice. The routed delay between them is bounded from the nextpnr report instead.
