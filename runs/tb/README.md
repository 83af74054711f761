# Testbench runs

## Cell models

`make prims-test` runs the eleven cell tests under Verilator and Icarus and lints the eleven
models with `verilator --lint-only -Wall`. `make prims-mutants` plants one fault per row of
`tb/ecp5/mutants.txt` and passes only if the cell's test fails on it.

| Run | Result |
|---|---|
| prims-test | 33 passed, 0 failed |
| prims-mutants (14 planted faults) | 14 passed, 0 failed |

The first top-level run showed the clock lane as `011111100000` (bit 0 on the right) on 3547
records. The ODDRX2F model drove Q from a multiplexer on ECLK, so every ECLK edge showed the old
bit for one delta cycle and the link receiver took those zero-width pulses as record starts.
ODDRX2F and ODDRX1F now drive Q from one register that changes on both edges, and their tests
count zero-width output pulses. The old output stage gave 79 such pulses in the ODDRX2F test,
which then failed. That fault is kept as a row of the mutant table.

The Yosys cell library has no behavioural DP16KD, and the Ethernet RAM instantiates it
directly, so a DP16KD model (9 and 18 bit modes, NOREG and OUTREG) and its test were added.

## Testbench self-test

| Run | Frames checked on the lines | Records | Good | Flagged | Wrong | Result |
|---|---|---|---|---|---|---|
| tb-selftest | 1463, 0 wrong | 1498 | 1457 | 29 | 0 | pass |
| fault lane (flipped lane bit) | 1463, 0 wrong | 1498 | 1443 | 28 | 15 bad CRC | fails as required |
| fault clock (clock lane bit) | 1463, 0 wrong | 1482 | 1441 | 29 | 16 clock-lane errors | fails as required |
| fault stale (old record, valid CRC) | | | | | reported wrong | fails as required |
| fault line (node line flipped) | 1463, 183 wrong | 1498 | 1457 | 29 | 0 | fails as required |

## Top-level smoke run on the RTL

The board leaves reset 2004 us after the system PLL locks, because the clock qualification
window in `timing_control` is 1 ms (WINDOW_CYCLES = 125000) and two windows are required. At
about 16 us of simulated time per second, each reset costs about two minutes of run time, and
the window cannot be shortened from the testbench because Verilator rejects a `defparam` below
the first level.

| Run | Core out of reset | Records | Good | Wrong | Clock-lane errors | Result |
|---|---|---|---|---|---|---|
| smoke, seed 1, before the ODDRX2F fix | 2004.130 us | 14 | 0 | 0 | 3547 | fail |
| smoke, seed 1, after the ODDRX2F fix | 3004.130 us | 808 reported | 0 | 808 | 0 | fail |

After the fix every record carried a valid CRC-8 and the right clock-lane pattern, but no
record with good status matched the model's record of any frame sent 2 to 63 crossings
earlier. The first such record arrived at 3051702.833 ns. It is not yet known whether the BCN
alignment between the testbench's BCR and the board, the node latency of 100 ns or the RTL
causes this. A run that reports the nearest match on the jets alone was started and has not
been read yet.

## Not run

The latency, relock, orbit, bunch_stop and boundary cases, `tb-full` and line coverage have
not been run on the RTL. The register, calibration, host restart and readout checks need an
RGMII host model, which does not exist yet.
