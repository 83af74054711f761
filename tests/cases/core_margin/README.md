# clk_core margin check cases

`run36/seedN/report.json` hold the `fmax` section of a nextpnr report with the clk_core and
clk_eth figures of release run 36 (seed 4 below the 95 MHz margin target). They were written by
hand from the run record; `scripts/test_core_margin.sh` derives the other cases from them.
