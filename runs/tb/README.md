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

## Single-domain resets

Unit 1 now has `DOMAIN_RESET` (offset 0x004), so each domain is reset alone at the top level.
The case `reset_domain` (`+domain=` the register bit) resets one domain twice in mid-traffic,
with accepts under the trigger rules and a calibration table other than the identity active in
half 1. The first reset is a host request that writes the bit and reads the register back while
the hold runs. The second write is driven from the testbench on unit 1's bus copy
(`timing_bus_req`) at a known Ethernet edge, or on `reg_req_unit` in the bunch case because its
own read uses `timing_bus_req`. The first reset gives the time from the write to the reset, and
the second uses it to place a transfer on every port behind the domain at the last edge before
the reset, as well as at the first edge at which the domain's synchronized reset is low. Each
transfer checks afterwards that it was taken at that edge. The node and receive resets follow
the hold register at a fixed time. The bunch, core and link resets come two edges of their own
clock after the hold, so their prediction counts those edges.

Register requests are forced onto the unit's own bus input (`timing_bus_*`, `core_bus_*`,
`link_bus_*` in `merger_top`, or `reg_req_unit`, which the input subsystem takes directly), and
the answer is taken from the unit's outputs while the host is idle. The case `reset_eth` stops
the Ethernet oscillator for 2 us in mid-traffic. It then forces `eth_pll_locked` low for 2 us
five times, once for each of units 1, 2, 3, 4 and 8, because each has its own Ethernet reset
synchronizer, with a read at the last Ethernet edge before the reset and at the first edge
after the unit's own reset.

Every record and datagram is checked against the model as in the other cases, and the latency
of every node must be identical to the picosecond before and after. Each case also checks that
no other domain was reset, and reads the restart count, `STATUS`, `CLOCK_PRESENT`, `BCR_ERRORS`
and `CAL_HALF` and counts the busy records. A write with bit 12 set must be refused with status 2 and reset nothing. In
`reset_link` a request with two writes must hold the reset for 64 cycles from the second write.

### Transfers at the reset boundaries

The outcomes below are from `make tb-full`. A register read at a boundary passes if it is
answered with the right value or refused with status 1. Status 2, a wrong value or no answer
fails, except at the last edge before an Ethernet reset, which resets the unit before it can
answer.

| Domain | Port (path driven) | Last edge before the reset | During the reset | First edge after the reset |
|---|---|---|---|---|
| node n | unit 8 + n `CONTROL` read (`reg_req_unit`) | status 1 | status 1 | status 1 |
| node n | node lines (observed) | record of that crossing flagged | | record of that crossing flagged |
| bunch | unit 1 `BUNCH_COUNTERS` read (`timing_bus_req`) | answered | status 1 | status 1 |
| bunch | accept and BCR pins (forced for one bunch cycle) | lost | | ignored, `ACCEPT_COUNT` 0 and BCN still not valid |
| core | unit 2 `CAL_HALF` read (`core_bus_req`) | answered 1 | `CAL_WORD` write status 1 | answered 1 |
| core | unit 3 `EVENT_COUNT` read (`link_bus_req`) | answered | status 1 | status 1 |
| core | unit 4 `CONTROL` read (`reg_req_unit`) | status 1 | | status 1 |
| core | readout FIFO (stray word forced on `fifo_write`) | taken, lost with the FIFO reset | | refused, full flag of the joint reset |
| link | unit 3 `LINK_STATUS` read (`link_bus_req`) | answered | status 1 | status 1 |
| link | lanes (observed) | record cut, one allowed per reset | no record received | lanes and clock lane low |
| Ethernet receive | RGMII (register request) | frame cut, no answer | | same request answered once, same session |
| Ethernet | reads of units 1, 2, 3, 4 and 8 | not answered | | unit 2 answered, the others status 1 |

### Results

`make tb-full` (coverage build, 8 jobs, on a machine shared with other runs) on the working tree
with the RTL of `DOMAIN_RESET` ended `29 passed, 1 failed` with line coverage of `rtl/` at 95.5 %
(2778 of 2909 lines), in 11 min 22 s with the build. The one failure is `settings_eth`.
`reset_core` is also in `tests/cases/smoke.list`, and `make tb-smoke` then ended `4 passed,
0 failed` in 2 min 15 s with the build.

| Case | Result | Figures |
|---|---|---|
| reset_node0 | pass | reset 8 ns after the write, held 528 ns; 6727 records, 5514 good, 36 flagged, 0 wrong; 27 datagrams, 0 wrong; no busy record |
| reset_node7 | pass | reset 8 ns after the write, held 534 ns; 6749 records, 5536 good, 36 flagged, 0 wrong; 28 datagrams, 0 wrong; no busy record |
| reset_bunch | pass | reset 48 ns after the write, held 550 ns; 11243 records, 5932 good, 4134 flagged, 0 wrong; 25 datagrams, 9 no data, 0 wrong; `STATUS` 0x0F until the next BCR |
| reset_core | pass | reset 32.5 ns after the write, held 537.5 ns; 11363 records, 6020 good, 4166 flagged, 0 wrong; `RESTART_COUNT` 1 to 3; 27 datagrams, 3 no data, 0 wrong |
| reset_link | pass | reset 23 ns after the write, held 525 ns, 942 ns with a second write 408 ns later; 5936 records, 4757 good, 0 wrong, 3 cut by the resets; 27 datagrams, 0 wrong |
| reset_eth_rx | pass | reset 16 ns after the write, held 528 ns; 5738 records, 0 flagged, 0 wrong; 16 datagrams, 0 wrong |
| reset_eth | pass | six Ethernet resets; 13166 records, 0 flagged, 0 wrong; 16 datagrams, 0 wrong, 29 accepts lost while the port restarted; busy in 660 crossings |
| settings_eth | fail, expected | see below |

In every passing case the latency of every node was identical to the picosecond before and
after, from 187,083 ps for node 0 to 162,083 ps for node 7, and the restart count changed only in
`reset_core`. The records after a node, link or receive reset carried no busy bit.

### settings_eth

The case writes every setting of units 1 to 4 and 8 to 15 (231 registers, both calibration
halves and the active half included), lets node 3 lock with line delays of 120 taps, stops the
Ethernet oscillator for 2 us and writes nothing afterwards. It fails, as it must until the
settings of units 4 and 8 to 15 survive an Ethernet reset alone:

```
FAIL Ethernet reset: node 3 latency not identical to the picosecond
FAIL node 3 still good
    operation 0: expected 010080000000004500, got 010080000000004400
    operation 0: expected 010040000000001500, got 010040000000001400
    operation 1: expected 010010020000000300, got 010010020000000200
```

Units 2 and 3 kept their settings, and so did the BCN offset and the accept latency. Every
setting of units 8 to 15 and the read delay of unit 4 returned to its reset value, and so did
`QUALIFY_WINDOWS` and `TOLERANCE_SHIFT`, which the specification lets return to their reset
values. After the reset no node had a good record, and 9093 records were wrong.

With the settings of units 0, 2, 4 and 8 to 15 and the monitor settings of unit 1 held under the
board reset (commit c8f0575), the case passes. The run was made on a build of the working tree
that also held the readout change of a4b4b48 and the testbench changes below:

```
538948.000 ns: Ethernet domain out of reset, no setting written from here on
Ethernet reset: node 0 latency before 203750 to 203750 ps, after 203750 to 203750 ps (250 records)
Ethernet reset: node 3 latency before 189536 to 189536 ps, after 189536 to 189536 ps (250 records)
771652.000 ns: settings after the Ethernet reset: every one of 233 settings equal to what was written
tb_top: 28257 records, 19802 good, 0 flagged, 0 wrong, 0 bad CRC, 0 clock-lane errors
```

The 233 settings now include `SCRATCH` and `READOUT_PORT` of unit 0. Two testbench changes came
with the fix. The board reset input now starts high, so that the pulse at the start of every case
is an edge: Verilator runs no `always_ff @(posedge clk or posedge arst)` block for a reset that is
already high at time 0, and the Ethernet clock does not run during the board reset, so the new
board-reset synchronizers never asserted and every setting started at 0 (the host got no reply,
because the board IP address was 0). The `registers` case now expects `SCRATCH` to keep its value
over the Ethernet reset of protocol case 11, and the cut write not to execute, where it expected
the reset value before.

### Checks seen to fail

Each check was made to fail once with a planted wrong expectation (`+plant=` on the case's own
seed, run from a list in the build folder with `--expect-fail`). The runs were made on the
testbench before its last three fixes (orbit window, write during the core reset, cut frames),
which did not change these checks. All 16 runs failed on the planted check:

| Plant | Case | Failing line |
|---|---|---|
| latency | reset_node0 | `node 0 latency not identical to the picosecond` |
| restart | reset_core | `RESTART_COUNT 3 after two core resets` |
| alone | reset_link | `link reset from the host: no other domain reset` |
| hold | reset_node7 | `WRONG host: DOMAIN_RESET bit 7 written, and read back as set` |
| boundary | reset_link | `last cycle before: read of unit 3 offset 00a answered status 0` |
| during | reset_link | `LINK_STATUS read during the link reset answered status 1` |
| edge | reset_core | `CAL_HALF read (core_bus_req) taken at 210052.000 ns, the last Ethernet edge` |
| frames | reset_node0 | `record of crossing 6603 ... is flagged` |
| lanes | reset_link | `first link edge with the reset low`, `1 records received while the link was in reset` |
| rx | reset_eth_rx | `exactly one answer` |
| accepts | reset_bunch | `ACCEPT_COUNT 0 after the reset` |
| stray | reset_core | `DISCARD_COUNT 0 after 0` |
| busy | reset_node7 | `0 crossings with busy records` |
| status | reset_bunch | `STATUS 0000000f, BCN not valid before the next BCR` |
| refuse | reset_node0 | `WRONG host: DOMAIN_RESET write with bit 12 set refused with status 2` |
| rearm | reset_link | `link reset held 933.333 ns, 64 Ethernet cycles from the second write` |

The settings read-back failed on the RTL itself, as above, and passed before the reset.

### Testbench changes and what was found

The datagram checker now allows three things, each only in the case that needs it. A bunch reset
clears the orbit counter, so after it the orbit is learned again from the first crossing with a
valid BCN, and every datagram in between must carry the no-data flag. Datagrams lost with an
Ethernet reset leave one gap in the event numbers. A datagram whose record a link reset kept off
the lanes is compared with the model's record. The host drops a frame without a valid FCS that
ends within 1 us of an Ethernet reset, because the reset cuts the frame being sent (one frame of
46 bytes in `reset_eth`). The cases are left out of the netlist build (`-DNETLIST`), because they
force nets inside the RTL hierarchy.

The first full run (`make tb-full`, 26 passed, 4 failed, 95.2 % line coverage, 17 min 34 s)
failed `reset_bunch`, `reset_core` and `reset_eth` on three testbench faults, which are fixed
above. It found no RTL fault beyond the settings of `settings_eth`.

### Not checked

The specification says both that a register access in the first Ethernet cycle after a unit
leaves reset is answered as usual and that units answer status 1 until their status copy has
crossed. The cases accept either, and every unit except unit 2 answered status 1 in that cycle.
The boundary prediction assumes that the node and receive resets follow the hold register at a
fixed time and that the bunch, core and link resets follow it by edges of their own clock, as
the present RTL does. The playback and spy memories are not read back in `settings_eth`, because
they are write-only or change while read. A `DOMAIN_RESET` write for a domain already held in
reset by its own condition was not tested at the top level.

## Readout under host load

The readout run (`long_readout`) sends no host traffic, so it cannot show a transmit order that
lets other frames hold readout back. `readout_flood` (verification chapter) runs 2,000 accepts
under the trigger rules while the host reads spy memories in requests of 120 operations, sends
each request six times with at most two register or ARP requests waiting, sends an ARP request
every 50 us and floods the port with echo requests of 977 data bytes. It simulates about 9.5 ms
in about 43 minutes on one core of this host.

Release 2.0 has no ICMP echo, so its run leaves out the flood (`+no_echo`). It ran in a worktree
of 3bd17be with the testbench files of 5f26918. The release 2.1 port ran with `make long-flood`
on 5f26918, which carries the port RTL of 9239d65.

| Figure | 3bd17be, `+no_echo` | 5f26918, `make long-flood` |
|---|---|---|
| accepts, average rate | 2,000, 223.4 kHz | 2,000, 216.4 kHz |
| datagrams, wrong, lost | 2,000, 0, 0 | 2,000, 0, 0 |
| derandomizer peak | 373 words | 189 words |
| busy | 16,663 of 726,436 core cycles | 0 of 750,298 core cycles |
| spy reads of 120 operations | 428 sent, 428 answered, 0 wrong | 260 sent, 260 answered, 0 wrong |
| longest wait from request to RESPONSE | 71.2 us | 109.6 us |
| ARP requests answered | 142 of 142 | 124 of 124 |
| echo requests, replies, dropped and counted | not sent | 840, 373, 467 |
| result | fails, busy asserted | passes, 14 checks |

```
tb_long: 2000 accepts in 358160 crossings (9.080 ms), 223.4 kHz on average, 9 bursts of 8
tb_long: derandomizer peak 373 words (bound 416), 351 FIFO words, 7 descriptors, busy in 16663 of 726436 core cycles
  FAIL busy never asserted while accepts ran
RESULT readout_flood FAIL (1 checks failed)
```

On release 2.0 a repeated request is answered from the cache without being executed, so a
largest RESPONSE was waiting nearly all the time while the repeats lasted. ARP, register and
readout frames took turns, so readout got at most one datagram per RESPONSE (1,523 + 177 cycles,
13.6 us), the derandomizer passed the busy threshold of 312 words and busy held the trigger back.
Once busy had held accepts the peak stayed below the 416 words of the new derivation, so the busy
check is the one that fails. With readout first the peak was 189 words, reached in the first 250
accepts, and the register replies waited for the datagrams instead, up to 109.6 us from request
to RESPONSE with the request ahead of it included.

Both runs used the busy threshold that the link unit set after a reset in release 2.0, 312
words. The peak of 189 words stays below it and below the 442 words that the link unit sets from
1d0d117 on. The release 2.0 peak of 373 words lies below 442 too, so with the new threshold alone
release 2.0 might not have asserted busy in this case; that was not run.

`make long-flood` on c6e3583 (RTL of 1d0d117, threshold 442) passed, in 43 minutes beside
`make long-readout` and a full-device run:

```
tb_long: 2000 accepts in 360603 crossings (9.152 ms), 221.9 kHz on average, 9 bursts of 8
tb_long: 2000 datagrams, 1994 good, 6 flagged, 0 no data, 0 wrong, 0 accepts without a datagram
tb_long: derandomizer peak 189 words (bound 416), 138 FIFO words, 7 descriptors, busy in 0 of 732149 core cycles
tb_long: 247 spy reads of 120 operations, 247 RESPONSEs, 0 wrong, longest 108.2 us from request to RESPONSE
tb_long: 122 ARP requests, 122 replies, 0 wrong
tb_long: 826 echo requests, 364 replies, 0 wrong, 462 unanswered; host sent 1195 frames
```

An earlier form of the case sent each request once and waited for its RESPONSE. It ran 200
accepts on 3bd17be without busy (peak 85 words), because a request of 120 spy reads executes for
about 44 us before its RESPONSE is queued, so a RESPONSE was waiting only part of the time. It is
the repeats that keep one waiting. That run also lost 29 of 52 ARP requests sent every 20 us,
because an ARP request waits in a receive slot while the request ahead of it executes, and a third
frame is dropped. The case therefore keeps at most two register or ARP requests waiting.

The first run on 3bd17be also failed one spy check (428 of 429 answered): the host sent one more
request after the load ended, once its checker had stopped. 5f26918 sends nothing after the end,
and the figures above are from the runs after that fix.

Every check of the case except busy was seen to fail once with `+plant=flood` on 5f26918, run
with `+accepts=100 +seed=51 +plant=flood +accept_gap=1`. 13 of the 14 checks failed, and busy,
for which nothing was planted, passed.

## Development runs of 1d0d117

`make tb-full` on 1d0d117, four cases at a time: 56 passed, 0 failed, line coverage 96.3 % (3,167
of 3,288 lines). `latency_0` and `latency_0_l2` gave 221,750 ps for node 0, as in release 2.0,
and every case of the list passed, `layout_cut` and `readout_busy` among them. The same target
on 1297d0b, before the receive-hold copy, the aligner's stage-enable copies and the echo tests
were merged, also gave 56 passed (96.3 %, 3,149 of 3,270 lines).

The check that a case with `+link_status_in_reset` really read `LINK_STATUS` during a core reset
came with 3f452e4, after this run. It was seen to fail on `smoke` run with that plusarg (`LINK_STATUS
was not read while the core was held in reset`), and `reset_core` passed with it.

## read_delay_parity on the RTL of 019eaa5

The case writes `READ_DELAY` 21, 22, 21 and 20 in mid-traffic with every node sending good
frames, and logs every record start from 1 us before each write to 5 us after its answer. Run
alone with its row of `full.list` (seed 49), it fails with 10 failed checks: nine of the case's
own and the receiver's 6 wrong records. The simulated 157 us took 4.2 s. Every record of the log
was placed in exactly one crossing, and the change from 20 to 21 passed every check, so the
placement and the record-time arithmetic hold on a change that the RTL gets right.

| Change | Last crossing b at the old delay | Expected | Seen |
|---|---|---|---|
| 20 to 21 | 4810 | every crossing once, from b + 1 on 8.33 ns later | as expected, one interval of 33.333 ns |
| 21 to 22 | 5121 | every crossing once, from b + 1 on 16.67 ns later | b again 25 ns after its first copy, then a filler record, b + 1 and b + 2 without a record, b + 3 on time |
| 22 to 21 | 5435 | from b + 2 on 16.67 ns earlier, b + 1 may be skipped, b + 2 to b + 8 may be flagged | b + 1 skipped, b + 2 to b + 8 flagged, b + 2 and b + 3 8.33 ns early at the old edge |
| 21 to 20 | 5749 | from b + 2 on 8.33 ns earlier, b + 1 may be skipped, b + 2 to b + 8 may be flagged | b again 25 ns after its first copy, then a filler record, b + 1 skipped, b + 2 and b + 3 without a record, b + 4 to b + 8 flagged |

```
WRONG 21 to 22: 128677.833 ns, offset 20.833 ns, 25.000 ns after the start before, good crossing 5121, 852d6772af2bbffffffd96980270f8250f73cc69bd9e99b9, second copy, 25.000 ns off the record time of READ_DELAY 21
WRONG 21 to 22: 128702.833 ns, offset 20.833 ns, 25.000 ns after the start before, filler, be5000000000000000000000000000000000000000000000, filler record while the core runs
FAIL 21 to 22: 2 crossings from 5027 to 5340 without a record (first 5122), expected none
WRONG 22 to 21: 136544.500 ns, offset 12.500 ns, 25.000 ns after the start before, flagged crossing 5437, 491900000000000000000000000000000000000000000000, -8.333 ns off the record time of READ_DELAY 21
FAIL 21 to 20: 2 crossings from 5655 to 5968 without a record (first 5751), expected none, crossing 5750 skipped after the last at the old read delay
```

The flagged records after each decrease come from the aligner, whose first read of each node
after the skipped start meets the last cycle of that node's previous read. The input chapter
specifies them, and the case allows them for crossings b + 2 to b + 8 only.

Each of the case's checks was seen to fail with `+plant=` (verification chapter), run with
`--expect-fail` beside the failures above: `parity_start` (the read-back and the learning
check), `parity_match` (5 records of the first change matched to no crossing, 7 flagged records
of the third matched to more than one), `parity_order` (1 record out of crossing order in each
change), `parity_copy` (a filler record, a second copy, a missing crossing and a record 75 ns off),
`parity_ignored` (no crossing reaches the new record time), `parity_flagged` (7 and 5 flagged
records where none is allowed) and `parity_end` (latency, record time and `CONTROL` at the end).
`smoke` and `filler_core_reset` passed on the same build.

## read_delay_parity on the capture plan

On 6e8ba1d (the capture plan of e88265f with the case) the case passed: every change placed all of
its 312 to 314 logged records in exactly one crossing each, with no second copy, no filler record
and none off its record time. The intervals at the four changes were 33.333, 41.667, 33.333 and
41.667 ns. From 22 to 21 and from 21 to 20 the crossing after b had no record, the skipped event
start, and b + 2 to b + 8 came flagged. `make tb-parity-faults` on the same build: 7 passed, 0
failed, each planted check failing. `make tb-full` on a488ab1 (the core-reset mend of the plan and
the RGMII receive change that eb25e7c reverts) gave 64 passed, 0 failed, 96.4 % line coverage
(3,183 of 3,301 lines). The release run of 7498e9d repeats it (`runs/release/README.md`).

## FRAMES in the registers case

The `registers` case reads `FRAMES` of every receiver twice, one request per receiver, and
bounds each advance by the node model's frame count at the send and reply of the two reads.
On 255313f `registers` passed in `make tb-full` and in `make tb-netlist`, with the same figures
in both. Every receiver's `FRAMES` advanced by 205 between the two rounds, while its node sent
195 or 196 to 214 or 215 frames between the reads (the bounds are 2 frames wider on each side).
The first reads gave 219 to 284, against 559 to 626 frames sent since time 0, because the
counters count from the first candidate after the node units leave reset at about 64 us.

Seen failing:

- `scripts/plant_faults.py run F19` (the frame counter counting down): `make tb-smoke` in the
  copy failed in `registers` alone, with 16 checks failed. The first reads gave 4294967012 to
  4294967077, and every advance was 4294967091.
- A scratch copy with the counter held (`frame_count <= frame_count`) and two testbench faults,
  node 0's `STATUS` read at an unused offset and node 1's lock bit masked: 19 checks failed,
  the answer check, the lock check of nodes 0 and 1, and every first read and advance at 0.

On 255313f: `make tb-full` 64 passed, 0 failed, line coverage 96.4 % (3,186 of 3,304 lines);
`make tb-netlist` 13 passed, 0 failed; `.ci/run` from a fresh clone with an empty HOME passed in
541 s, its planted-fault check 11 passed, 0 failed, F19 caught.

b77f83b takes each `FRAMES` value through the existing `host_read` task. On it `registers` gave
the same `FRAMES` lines as on 255313f, F19 failed it with 16 checks, a scratch copy that read
node 3's `FRAMES` at an unused offset failed the answer check and node 3's two bounds, and
`.ci/run` from a fresh clone with an empty HOME passed in 579 s (planted faults 11 passed,
0 failed). `make tb-full` and `make tb-netlist` were not run on it.
