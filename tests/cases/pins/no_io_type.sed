# expect: port link_data[3] has no IO_TYPE
s/IOBUF PORT "link_data\[3\]" IO_TYPE=LVDS/IOBUF PORT "link_data[3]"/
