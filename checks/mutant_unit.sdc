create_clock -name clk -period 0.94 [get_ports clk]
