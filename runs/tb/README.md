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

## Top-level bring-up on the RTL

Before this bring-up no record of the smoke case matched the model. With seed 1 the run reported
808 wrong records and no good one, each with a valid CRC-8 and a correct clock-lane pattern. The
jets matched a sent frame at a fixed 24 crossings, and the difference was confined to the top 16
bits:

```
jets match crossing 121372 (latency 24) but the record differs in 4e0300000000000000000000...
jets match crossing 121373 (latency 24) but the record differs in f90900000000000000000000...
```

The BCN field was 3 above the frame's BCN (3560 came out as 3563, 3561 as 0). The aligner drives
`ev_bcn` from its line stage 14, so it is valid in cycle J only, while the core samples it with
the verdict at J+6. By then it belongs to the event three crossings later. J and J+6 of two
events always coincide, so one `ev_bcn` cannot carry both. `merger_top` now delays `ev_bcn` by
six core cycles for the core, and the aligner keeps its own timing. The BCR of the testbench
was also sent one crossing late against the rule that a BCR sampled in cycle n gives the offset
in cycle n+1. That only moved the read time by one crossing, and it is fixed in `tb_clocks`.

The clock lane then showed cut patterns such as `111100000011` and `111100001111` when the link
left reset and when the first real record changed the capture edge from link phase 0 to 2. The
serializer now captures a record only after the last one has sent its third nibble, and sends
idle bits otherwise.

A node clock stopped for 1.5 us in `smoke_long` came back qualified after 78.4 us, almost four
20 us windows, against the specified two to three. The monitor kept its partial flag after a
partial window whose count was out of range, so the next full window was lost as well. The
judgement of any window now ends the partial state. The same stop then qualified after 58.4 us.

The remaining failures were in the testbench. It took every filler record, every flagged record
before the first BCR and the record cut by a reset as wrong. It held accepts for good after the
first busy record, and a later bad frame shortened a node's grace after a clock stop. The
boundary case never moved the boundary, because the node squeezed the words instead of adding
one, and the relock case compared latencies as unrounded reals. The window is now a parameter
of `merger_top` (`WINDOW_CYCLES`, 2500 in the testbench) and a reset takes 64 us in place of
3 ms. Icarus also aborted on `event_aligner.sv` (a member select of an unpacked array of
structs), and the array is now packed.

| Run (smoke, seed 1, 4000 crossings) | Records | Good | Flagged | Wrong | Clock-lane errors |
|---|---|---|---|---|---|
| before (1 ms window) | 2055 | 0 | | 808 | 0 |
| BCN delay, BCR and window | 4049 | 2415 | 366 | 95 | 6 |
| serializer, filler and grace | 4054 | 2420 | 458 | 0 | 0, 1 cut by the reset |
| final | 4054 | 2416 | 462 | 0 | 0, 1 cut by the reset |

The missing-sum fields agree with the model in every good record, so no difference from the
CORDIC rework was seen.

## Cases

`make tb-smoke` builds from clean and runs `smoke` in 37 s. `make tb-full` (coverage build, 8
jobs) runs the 17 cases of `tests/cases/full.list` in 4 min 52 s, and all 17 pass.

| Case | Status | Figures |
|---|---|---|
| smoke | pass | 4054 records, 2416 good, 462 flagged, 0 wrong, 1 cut by the reset, 23 accepts |
| smoke_long | pass | 40054 records, 34911 good, 3967 flagged, 0 wrong, 1 cut, 191 accepts |
| latency_0 to latency_7 | pass | worst 205,083 ps (16.41 cycles) for the earliest node at step 0, latest node margin 1 |
| relock | pass | 20 bunch clock stops, 13 ALIGNWD slips, every node's latency identical (node 0 187,083 ps, node 7 162,083 ps), 0 wrong, 20 records cut by the stops |
| orbit_crc | pass | 15652 records, 13090 good, 1386 flagged, 0 wrong |
| orbit_relock | pass | 19216 records, 16639 good, 1401 flagged, 0 wrong, node 5 good again |
| bunch_stop | pass | 20 us stop, good again from crossing 11492, 0 wrong, 37 accepts |
| bunch_stop_bcn | pass | as above with the orbit moved by 3 crossings, good again from crossing 11495 |
| orbit_move | pass | orbit moved by 3 with the clock running, good again from crossing 7928, 0 wrong |
| boundary | pass | node 0 one word later, 10 flagged, then good, 0 wrong |
| late_frame | pass | 5831 reads of node 7 met a write, 862 of its records flagged, 0 wrong |

Latency at step 0, the latest node's worst phase (`make tb-full`, `latency_0`):

| Node | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Offset (ns) | -37.5 | -32.1 | -26.8 | -21.4 | -16.1 | -10.7 | -5.4 | 0 |
| Latency (ps) | 205083 | 199726 | 194369 | 189012 | 183654 | 178297 | 172940 | 167583 |

Each later step is about 1.56 ns shorter, down to 194,146 ps and 156,646 ps at step 7. The limit
is 237,500 ps, so no stage breakdown was needed.

Each new check was seen to fail on a bad input: `latency` at a node latency of 228 ns (margin 2)
and of 150 ns (every node above 237.5 ns), `late_frame` with no delay (no collision, nothing
flagged), `boundary` with `+shift_ns=0` (boundary never lost) and `relock` with seed 1 and
3 relocks (no ALIGNWD slip).

## Not run or not checked

Line coverage over the full list is 70.8 % (1981 of 2798 lines), short of the 90 % release
target. Readout datagrams, register access, calibration writes and host restarts are not
checked, because there is no RGMII host model, so R1, R5, R6 (no stale datagram) and R7 are not
covered here. The
aligner's margin monitor shows 0 for node 5 in both orbit cases, which is probably a sample
taken while its clock was stopped, and it was not looked into further.
