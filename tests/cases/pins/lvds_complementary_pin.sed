# expect: port link_clk: LVDS output on W22
s/LOCATE COMP "link_clk" SITE "V24"/LOCATE COMP "link_clk" SITE "W22"/
