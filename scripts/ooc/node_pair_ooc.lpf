FREQUENCY PORT "clk_core" 50 MHZ;
FREQUENCY PORT "clk_core2x" 100 MHZ;
