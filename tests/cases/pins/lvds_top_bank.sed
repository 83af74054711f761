# expect: port link_clk: LVDS output on A23 (bank 1
s/LOCATE COMP "link_clk" SITE "V24"/LOCATE COMP "link_clk" SITE "A23"/
