create_clock -period 15.0 -name clk [get_ports clk]
create_clock -period 7.5 -name clk_sdram [get_ports clk_sdram]
create_clock -period 7.5 -name clk_core2x [get_ports clk_core2x]
