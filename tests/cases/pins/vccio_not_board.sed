# expect: port led[0]: LVCMOS18 needs VCCIO 1.8 V, the board gives bank 4 2.5 V
s/IOBUF PORT "led\[0\]" IO_TYPE=LVCMOS25/IOBUF PORT "led[0]" IO_TYPE=LVCMOS18/
