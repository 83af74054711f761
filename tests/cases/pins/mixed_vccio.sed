# expect: bank 1 mixes VCCIO
s/IOBUF PORT "node_line\[100\]" IO_TYPE=LVCMOS25/IOBUF PORT "node_line[100]" IO_TYPE=LVCMOS33/
