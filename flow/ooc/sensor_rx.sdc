create_clock -period 6.734 [get_ports link_clk]
create_clock -period 6.0 [get_ports clk_sdram]
