# expect: pin N6 used by
s/LOCATE COMP "node_line\[40\]" SITE "K6"/LOCATE COMP "node_line[40]" SITE "N6"/
