ctx.addClock("clk", 67)
ctx.addClock("clk2x", 134)
