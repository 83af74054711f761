`verilator_config

// Cell models keep every port and parameter of the primitive, used or not,
// and start from the power-up state the GSR gives.
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5/*"
lint_off -rule PROCASSINIT -file "*sim/ecp5/*"

// Parameter strings of different lengths are compared as the primitive defines them.
lint_off -rule WIDTHEXPAND -file "*sim/ecp5/EHXPLLL.v"

// Tap delays and PLL edge times are run-time values by design.
lint_off -rule ZERODLY -file "*sim/ecp5/DELAYF.v"
lint_off -rule ZERODLY -file "*sim/ecp5/EHXPLLL.v"

// The start-phase draw must be seen by the reset branch in the same step.
lint_off -rule BLKSEQ -file "*sim/ecp5/CLKDIVF.v"

// The reference process and the edge generator share state within one time step.
lint_off -rule BLKSEQ -file "*sim/ecp5/EHXPLLL.v"

// Both ports of the block RAM can write the same array, as in the silicon.
lint_off -rule MULTIDRIVEN -file "*sim/ecp5/DP16KD.v"
lint_off -rule WIDTHEXPAND -file "*sim/ecp5/DP16KD.v"
