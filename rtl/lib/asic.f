rtl/lib/sim/lib_pll_vco.v
rtl/lib/asic/lib_clock_gate.v
rtl/lib/asic/lib_clock_div2.v
rtl/lib/asic/lib_clock_buffer.v
rtl/lib/asic/lib_sync.v
rtl/lib/asic/lib_reset_sync.v
rtl/lib/asic/lib_ram_1r1w.v
rtl/lib/asic/lib_ram_1rw.v
rtl/lib/asic/lib_ddr_in.v
rtl/lib/asic/lib_ddr_out.v
rtl/lib/asic/lib_lvds_in.v
rtl/lib/asic/lib_pll_core.v
rtl/lib/asic/lib_pll_sensor.v
