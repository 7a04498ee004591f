# expect: clock_frequencies
FREQUENCY PORT "clk_osc" 25 MHZ;
FREQUENCY PORT "usb_clkout" 60 MHZ;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;
FREQUENCY NET "clk_core" 40 MHZ;
FREQUENCY NET "clk_core2x" 100 MHZ;
FREQUENCY NET "clk_tx" 125 MHZ;
FREQUENCY NET "clk_sdram" 100 MHZ;
