ctx.addClock("clk", 120)
ctx.addClock("sram_clk", 178)
ctx.addClock("sram_rd_clk", 178)
