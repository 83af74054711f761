# expect: pin H5 is VREF1_7, kept for VREF
s/LOCATE COMP "node_line\[40\]" SITE "K6"/LOCATE COMP "node_line[40]" SITE "H5"/
