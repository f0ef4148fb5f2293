rtl/lib/ecp5/lib_clock_gate.v
rtl/lib/ecp5/lib_clock_div2.v
rtl/lib/ecp5/lib_clock_buffer.v
rtl/lib/ecp5/lib_sync.v
rtl/lib/ecp5/lib_reset_sync.v
rtl/lib/ecp5/lib_ecp5_ebr.v
rtl/lib/ecp5/lib_ecp5_lutram.v
rtl/lib/ecp5/lib_ram_1r1w.v
rtl/lib/ecp5/lib_ram_1rw.v
rtl/lib/ecp5/lib_ddr_in.v
rtl/lib/ecp5/lib_ddr_out.v
rtl/lib/ecp5/lib_lvds_in.v
rtl/lib/ecp5/lib_pll_core.v
rtl/lib/ecp5/lib_pll_sensor.v
