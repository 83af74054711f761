# expect: clock node_clk[2] has no FREQUENCY
/FREQUENCY PORT "node_clk\[2\]"/d
