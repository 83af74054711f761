# Small design for the referenced-bank step, on pins of the merger plan

# Clock and LED
LOCATE COMP "clk" SITE "A12";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 80 MHZ;
LOCATE COMP "led" SITE "AB25";
IOBUF PORT "led" IO_TYPE=LVCMOS25;

# Node inputs, two in each referenced bank and a pair in one PIO group
LOCATE COMP "node[0]" SITE "H3";
IOBUF PORT "node[0]" IO_TYPE=SSTL18_I;
LOCATE COMP "node[8]" SITE "J3";
IOBUF PORT "node[8]" IO_TYPE=SSTL18_I;
LOCATE COMP "node[1]" SITE "U3";
IOBUF PORT "node[1]" IO_TYPE=SSTL18_I;
LOCATE COMP "node[2]" SITE "N6";
IOBUF PORT "node[2]" IO_TYPE=SSTL18_I;
LOCATE COMP "node[3]" SITE "K6";
IOBUF PORT "node[3]" IO_TYPE=SSTL18_I;
LOCATE COMP "node[4]" SITE "H25";
IOBUF PORT "node[4]" IO_TYPE=SSTL18_I;
LOCATE COMP "node[5]" SITE "R21";
IOBUF PORT "node[5]" IO_TYPE=SSTL18_I;
LOCATE COMP "node[6]" SITE "N21";
IOBUF PORT "node[6]" IO_TYPE=SSTL18_I;
LOCATE COMP "node[7]" SITE "L22";
IOBUF PORT "node[7]" IO_TYPE=SSTL18_I;

# LVDS outputs in banks 2 and 3
LOCATE COMP "link[0]" SITE "C25";
IOBUF PORT "link[0]" IO_TYPE=LVDS;
LOCATE COMP "link[1]" SITE "V24";
IOBUF PORT "link[1]" IO_TYPE=LVDS;
