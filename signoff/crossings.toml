related_clocks = [["clk_axi", "clk_sys"]]
