create_clock -period 15.0 [get_ports clk]
