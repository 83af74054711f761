# expect: clock clk_core has no FREQUENCY
/FREQUENCY NET "clk_core"/d
