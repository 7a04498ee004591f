ctx.addClock("clk", 67)
