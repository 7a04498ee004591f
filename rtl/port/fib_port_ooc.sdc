create_clock -period 6.0 -name clk_rx [get_ports rgmii_rxc]
create_clock -period 6.0 -name clk_tx [get_ports clk_tx]
create_clock -period 15.0 -name clk_core [get_ports clk_core]
