# expect: port node_line[70]: LVCMOS25 in referenced bank 2
s/IOBUF PORT "node_line\[70\]" IO_TYPE=SSTL18_I/IOBUF PORT "node_line[70]" IO_TYPE=LVCMOS25/
