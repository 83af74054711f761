# expect: port node_line[5] has no LOCATE
/LOCATE COMP "node_line\[5\]"/d
