# Clocks behind the DCCAs, which nextpnr derives from their pins only while it packs
FREQUENCY NET "clk_node[0]" 80 MHZ;
FREQUENCY NET "clk_node[1]" 80 MHZ;
FREQUENCY NET "clk_node[2]" 80 MHZ;
FREQUENCY NET "clk_node[3]" 80 MHZ;
FREQUENCY NET "clk_node[4]" 80 MHZ;
FREQUENCY NET "clk_node[5]" 80 MHZ;
FREQUENCY NET "clk_node[6]" 80 MHZ;
FREQUENCY NET "clk_node[7]" 80 MHZ;
FREQUENCY NET "clk_eth_rx" 125 MHZ;
