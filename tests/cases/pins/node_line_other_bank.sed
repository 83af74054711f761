# expect: port node_line[40]: bank 6, its clock is in bank 7
s/LOCATE COMP "node_line\[40\]" SITE "K6"/LOCATE COMP "node_line[40]" SITE "T2"/
