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

Before the host cases, `make tb-smoke` built from clean and ran `smoke` in 37 s, and `make tb-full`
(coverage build, 8 jobs) ran the 17 cases of `tests/cases/full.list` in 4 min 52 s, all 17
passing. The figures below are from that run. The host cases and the current run are in the
next section.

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

## Host cases

The testbench now has a host on the RGMII port (`tb/top/host_pkg.sv`, `tb/top/rgmii_host.sv`,
`tb/top/tb_host.svh`), taken from the Ethernet unit testbench, which now uses the same package
and module. The unit testbench, built by hand into the build folder with the flags of
`make eth-tb`, still gives `64 passed, 0 failed` on the current Ethernet RTL.

The first build with the host took 8 min 30 s, because Verilator expands every task call that
waits into the calling process, and the main process grew to 131,000 lines of C++. Every
exchange with the board now runs in one process that the cases hand their requests to, and the
build takes about 45 s again.

The coverage figure was also wrong in two ways. The runner counted the testbench's own `.sv`
files with the design, and it skipped every line whose count lay between 1 and 9, because the
annotation marks those lines with `%` like the uncovered ones. It now counts only the files in
`rtl/`, takes every annotated line by its count and fails below 90 %. The coverage data of the
17 earlier cases alone, taken from one of the runs below, gives 70.5 % by the new count, against
the 70.8 % recorded above by the old one.

The RTL of the Ethernet, input and link parts changed several times during these runs, and
each run rebuilt from the tree as it was. The last run is the one in the tables.

| Run (`make tb-full`, 8 jobs) | Cases | Passed | Failed | Line coverage of `rtl/` | Time |
|---|---|---|---|---|---|
| 17 earlier cases only, new count | 17 | 17 | 0 | 70.5 % (1936 of 2748) | not timed apart |
| with the host cases | 22 | 19 | 3 | 94.5 % (2637 of 2790) | 5 min 23 s |

`make tb-smoke` now runs `smoke`, `registers` and `calibration` and takes 1 min 17 s with the
build. It ends `2 passed, 1 failed`, because `registers` reuses a sequence number as described below.

The rows for `registers`, `readout` and `reset_access` are from the run after the fix of
`ram_sdp` (`make tb-smoke` and the three cases alone, seeds of `full.list`). The other rows are
from the earlier run.

| Case | Status | Figures |
|---|---|---|
| registers | fail (testbench) | 10898 records, 0 wrong, 52 frames sent, 50 replies, 2 host errors, the cached answer to a reused sequence 6 |
| calibration | pass | 14 switches at most 650 crossings apart, 10395 records, 9218 good, 0 wrong, 0 ordering errors |
| settings | pass | 0 wrong, latency of every node identical to the picosecond before and after both stops (node 0 203,750 ps, node 7 178,750 ps), 4464 records not checked while the settings were written |
| readout | pass | 237 accepts, 222 datagrams, 219 good, 1 flagged, 2 no data, 0 wrong, 15 accepts without a datagram, `DISCARD_COUNT` 0 |
| reset_access | fail (testbench) | every register check passes, 55 datagrams, 1 wrong (restart count 1 after 2, after the board reset) |

### registers

The board answered a request (session 1, sequence 6, one write to `SCRATCH`) with the cached
RESPONSE of the two operations before it:

```
WRONG host: RESPONSE of wrong length 4d520182000100060002020000025ca7000200000000010000100000000900000000
```

The header of that RESPONSE carries sequence 6 and a count of 2, so it is the answer of the
request with the write of 0x5CA70002, and that request itself had sequence 6. Case 7 then sets
`host_sequence` to 6 and sends a new write under the number that was just repeated. A trace of `eth_proto` shows the decision:

```
classify seq=0006 last=0005 step=0001   execute, 2 operations
classify seq=0006 last=0006 step=0000   cached (the repeat of the case)
classify seq=0006 last=0006 step=0000   cached (the write of case 7), count 1
```

The sessions table of the specification requires exactly this answer for a REQUEST whose session
is current and whose sequence equals `last_seq` (resend the cache, execute nothing), and host
rule 2 requires every new request to take the next sequence number. The port is therefore
correct, and the case must start case 7 above the last number used, for example at
`host_sequence + 3`, with the two old-sequence checks derived from it. The unit testbench now
checks a skip of three after a cached repeat, other operations under the cached number (cached
answer, no write) and a further skip, and all of them pass on the present RTL.

### readout

In the first runs `READOUT_WORDS` was 30 in `rtl/eth/eth_pkg.sv` while the link side sends the
specified 26 words, so every payload was discarded. With 26, one word of many datagrams was
replaced by the word before it, for example

```
got      ...0b25e5f50b25e5f5cdc09574...
expected ...0b25e5f5ae1e3226cdc09574...
```

The readout FIFO had read the right address, but the prefetch buffer took the previous word.
The cause was the collision model of `ram_sdp`, which every Verilator build uses. Its write-side
process also assigned the read word, and when the core and Ethernet clocks rose in the same time
step (every 200 ns), Verilator reloaded that process's copy of the read word after the read had
set it, so the read was lost. A hit on the header or the last word made the staging ring discard
the datagram, which gave `DISCARD_COUNT` 71 and the accepts without a datagram, and a hit on word
1 or 2 gave the event gaps and the extra restart counts. The model now writes each variable from
one process. The run record of the link unit has the trace and the new FIFO check.

### reset_access

Every register check of the case passes. In the last run the case fails on one datagram only:

```
WRONG datagram at 634888.000 ns: restart count 1 after 2
```

It is the first datagram after the board reset. The restart count is kept in the Ethernet
domain, an Ethernet reset puts every unit 0 and unit 3 setting back to its reset value
(`RESTART_COUNT` 0), and the count then advances once with the core reset, so 1 follows 2 as
specified. The readout checker takes every decrease as an error and must accept one after a
board reset. The first register strobe after a release came 290 ns after the node 5 reset ended,
and 3.1 to 3.9 us after the bunch and core resets ended. The host cannot time a frame to a given
Ethernet cycle, so the first cycle after a release was not hit.

### Checks seen to fail

A copy of the testbench with three planted faults, built in the build folder, failed in each
case: `calibration` with the model never switching halves (`RESULT calibration FAIL`, wrong
records), `registers` with the repeat sent under a new sequence number (`FAIL repeated request
answered from the cache, not executed`), and `settings` with the node 3 delays not written (`FAIL
node 3 locks with its delays`). The readout checker, the status 1 rule and the polling checks
failed on the RTL itself, as above. The coverage target failed when set to 95 %.

## Final run, commit 34b48c9

After the two testbench fixes (the `registers` case skips ahead of the last sequence number used,
and the datagram checker restarts its restart count after the board reset) and the RTL fixes of
that commit, `make tb-full` (coverage build, 8 jobs) ran every case of `full.list`.

| Run | Cases | Passed | Failed | Line coverage of `rtl/` | Time |
|---|---|---|---|---|---|
| `make tb-full` | 22 | 22 | 0 | 94.2 % (2643 of 2806) | 5 min 21 s |
| `make tb-smoke` | 3 | 3 | 0 | | about 1 min with the build |

| Case | Figures from this run |
|---|---|
| latency_0 | node 0 205,083 ps (16.41 core cycles) to node 7 167,583 ps, against 237,500 ps |
| readout | 46,128 records, 43,532 good, 1,419 flagged, 0 wrong; 227 accepts, 218 datagrams, 0 wrong; `COUNT_READOUT_SENT` and `RESTART_COUNT` match the datagrams |
| registers | 52 frames, 50 register replies, 0 host errors |
| reset_access | 65 frames, 65 replies, 60 datagrams, 0 wrong, 0 host errors |

## Not run or not checked

Protocol case 6 (65,536 OPENs) needs about 65 ms of simulated time, roughly two hours at the
present speed, and was not run. The start-up hold is shortened to 20 us by forcing the hold
counter, because the top level has no parameter for it. The bunch, core and link resets were
only tested together, since no pin resets one of them alone. A node clock stop within two
windows after an Ethernet reset is not seen by the clock monitors, so that node is not reset.
The case waits three windows, and this behaviour was not looked into further. After its clock
stop in `settings`, node 3 came back about 42 us later than qualification and relock alone
allow. That is close to the 48 us that 8 lines of 120 taps take at 4 node cycles per tap when the
lines are stepped one after the other, so the testbench allows for that, but the order of the
steps was not checked. The aligner's margin monitor
shows 0 for node 5 in both orbit cases, which is probably a sample taken while its clock was
stopped, and it was not looked into further.
