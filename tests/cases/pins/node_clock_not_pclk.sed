# expect: port node_clk[2]: pin D4 is not a PCLK pin of bank 7
s/LOCATE COMP "node_clk\[2\]" SITE "N6"/LOCATE COMP "node_clk[2]" SITE "D4"/
