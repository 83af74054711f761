# expect: referenced standard SSTL18_I in bank 1
s/IOBUF PORT "node_line\[100\]" IO_TYPE=LVCMOS25/IOBUF PORT "node_line[100]" IO_TYPE=SSTL18_I/
