# Full-length runs

These runs check the stated rates and the recovery time on the whole design in the top-level
testbench, and protocol case 6 on the Ethernet port's unit testbench. They are outside CI. Each
target builds its own testbench, writes its log and a `summary.txt` under `build/long/<name>/`
and ends with a pass/fail line.

| Target | Cases in `tests/cases/long.list` | What it runs |
|---|---|---|
| `make long-readout` | `long_readout` | 20,000 accepts under the trigger rules, every datagram checked |
| `make long-recovery` | `long_bunch_restart`, `long_bunch_cut`, `long_bunch` | bunch-clock outages with the assumed 15 ms PLL lock time |
| `make long-recovery-node` | `long_node` | a node-clock outage of 5 ms |
| `make long-protocol` | eth_port_tb `+open_wrap` | protocol case 6, 65,536 OPENs |
| `make long-protocol-mutant` | eth_port_tb `+open_wrap` | case 6 on a copy of `eth_proto` that never skips `current`, which must fail |

The figures below come from commit 738822e, except those of the section on the speed of the
readout run, which names its own commits. The runs of 738822e were made in a copy of that commit
(`git archive`) with the testbench files of this record added, because the RTL was being changed
in the working tree at the time.

## Simulation speed

The top-level testbench was built in five ways and timed on the existing `readout` case
(`+case=readout +crossings=40000 +seed=24`, 1.29 ms simulated). Speed is simulated time per
second of CPU time as Verilator reports it. The host was shared with place-and-route runs (load
average 25 to 29 on 15 cores), so the wall-clock time was 1.3 to 1.7 times the CPU time and is
given only for comparison.

| Build | Build time (jobs) | CPU time | Wall time | Speed |
|---|---|---|---|---|
| line coverage, `-Os` (as `make tb-full`) | 163 s (2) | 209.5 s | 370.6 s | 6.17 us/s |
| plain, `-Os` (Verilator default) | 70 s (3) | 170.9 s | 219.3 s | 7.56 us/s |
| plain, `OPT_FAST=-O2 OPT_GLOBAL=-O2` | 91 s (3) | 132.1 s | 219.2 s | 9.78 us/s |
| plain, Verilator `-O3` and C++ `-O2` | 249 s (2) | 127.2 s | 212.3 s | 10.16 us/s |
| plain, C++ `-O2`, `--threads 2` | 244 s (1) | 120 s for 0.3 ms | 163 s for 0.3 ms | 1.8 us/s of wall time |

The three plain single-thread builds gave the same records and datagrams (46,122 records, 43,534
good, 237 accepts, 222 datagrams, 0 wrong). The coverage build drew a different accept sequence
(227 accepts), also without a wrong record. The threaded run was stopped at 0.3 ms. The `long`
targets build with C++ `-O2`, which is 29 % faster than the default. Verilator's `-O3` adds 4 %
for almost three times the build time, and was measured only after the full runs had started.
Two threads ran more than three times slower in wall time on the loaded host. The cause was not
analysed. The options `--x-assign fast` and `--x-initial fast` were not used, since they give
unknown values a different meaning, and the design and the checks were left as they are.

## Readout at 200 kHz

`long_readout` runs the whole design as the `readout` case does (node error rate 2 per mille,
nodes spread over 25 ns with 0.2 ns of wander), opens a register session, enables the readout and
then draws accepts under the trigger rules of the specification's derandomizer depth section.
The generator in `tb_clocks` keeps accepted crossings at least 4 apart and at most 8 in any 512
consecutive crossings, which is the reading under which the specification's worst case of 8
accepts in 32 crossings exists. Gaps are exponential with a mean of 190 crossings, and every
200th accept starts a burst of 8 accepts 4 crossings apart into an empty window. A separate
monitor on the accept pin checks both rules and counts the accepts. The readout checker compares
every datagram byte for byte with the model, requires one datagram for each accept and no accept
left over, and the case reads the peak FIFO words, queued descriptors and occupancy of
`link_readout` every core cycle.

`make long-readout` passed. It simulated 93.8 ms in 7,736 s of CPU time (12.1 us/s) and
9,183 s of wall time.

| Figure | Result | Bound |
|---|---|---|
| accepts | 20,000 in 3,746,374 crossings, 99 bursts of 8 | at least 20,000 |
| average rate | 213.5 kHz | at least 200 kHz |
| trigger rules on the pin | at most 8 in 512 crossings, 0 spacing and 0 window violations | 0 |
| datagrams | 20,000 (19,958 good, 42 flagged, 0 no data), 0 wrong | one per accept |
| accepts without a datagram, left over, dropped by the board | 0, 0, 0 | 0 |
| peak FIFO words | 65 | 512 |
| peak queued descriptors | 7 | 16 |
| peak occupancy (FIFO words and 26 per descriptor) | 189 words | 208 words (8 datagrams), busy at 312 |
| busy while accepts ran | 0 of 7,500,746 core cycles | 0 |
| `COUNT_READOUT_SENT`, `EVENT_COUNT` | 20,000, 20,000 | the datagrams received |

```
tb_long: 20000 accepts in 3746374 crossings (93.759 ms), 213.5 kHz on average, 99 bursts of 8
tb_long: derandomizer peak 65 FIFO words of 512, 7 descriptors of 16, occupancy 189 words (8 datagrams are 208, busy at 312)
tb_long: busy in 0 of 7500746 core cycles while accepts ran, 0 accepts dropped by the board
```

The peaks come from the bursts. At most seven descriptors were queued, so at least one datagram
of each burst had been copied out before its eighth accept, as the specification's derivation
assumes, and the occupancy stayed below the eight datagrams of the derived depth. The rate is above 200 kHz because the bursts add
to the exponential gaps. The records were checked as well (3,752,272 records, 0 wrong).

## Speed of the readout run

On the release 2.0 testbench (3bd17be, unchanged up to 45ec84a) the readout run needed about 6.5 hours, longer than a
release run can take. A profile of a short version of the case showed that the design itself
costs little and that Verilator's scheduler takes almost all of the time. The testbench and the
DELAYF model were changed so that the scheduler has less to do. The pins of `merger_top` see
the same values at the same times, and the case, its accepts and its checks are unchanged.

### Where the time went

The short case is `+case=long_readout +accepts=300 +seed=31` (1.579 ms simulated), built as
`make long-readout` builds it (Verilator 5.046, one thread, C++ `-O2`). On 45ec84a, the
release 2.0 testbench, `perf record` over 90 s of the run gave these shares:

| Part | Share of CPU time |
|---|---|
| trigger evaluation in every delta cycle (`eval_triggers_vec__act`) | 19.7 % |
| queue processes of the 128 DELAYF cells | 19.6 % |
| trigger schedulers (`resume`, `moveToResumeQueue`, `timing_resume`, `timing_ready`) | 30.7 % |
| suspending and resuming processes | 7.6 % |
| processes of the active region (`eval_act`) | 5.5 % |
| design logic of the nonblocking region (`eval_nba`) | 1.3 % |
| reference model through DPI-C | 1.1 % |

Counted with uprobes, the run takes about 120 time steps per crossing and 5 delta cycles per
time step. In every delta cycle Verilator evaluates all 911 triggers and visits all 400 trigger
schedulers, whether they fired or not. Two sources made most of them:

- The host's job queue waited with `wait (job_serving == ticket && !job_pending)`. Since
  `ticket` is the task's own variable, each of the 225 places where the task is expanded had a
  trigger and a scheduler of its own.
- Each DELAYF cell queued its edges for a process that waited with `wait (tail != head)`.
  Verilator 5.046 resumes a process in `wait()` in every delta cycle, so each of the 128
  processes ran about twice per time step, and the cells added 384 triggers and 128 schedulers.

Multiple threads cannot help here, because the design logic that Verilator would spread over
the threads takes less than 5 % of the time. The earlier measurement above found two threads
three times slower. Compiler flags were left at `-O2`.

### Changes

| Build | Change | CPU time | Speed |
|---|---|---|---|
| 45ec84a | release 2.0 testbench | 316.8 s | 4.98 us/s |
| working tree | job queue waits with `@()` on two shared variables, DELAYF passes an edge at once at tap 0, node model gives its clock edges from the line process | 179.1 s | 8.81 us/s |
| working tree | DELAYF queue process and the job server wait with `@()` | 113.4 s | 13.9 us/s |
| working tree | DELAYF gives each delayed edge a process of its own, so an idle cell has no process (as in d93cf66) | 71.4 s | 22.1 us/s |
| 70f882a | link receiver reads a record at its last bit time from the recorded lane changes | 59.4 s | 26.6 us/s |

The first row ran on an idle host and the others with a load average of 17 to 19 on the 15
cores, so the gain is if anything understated. The node model used to fork a process for each
clock edge (64 per crossing), and the link receiver woke twelve times per record. After the
changes 558 triggers and 47 schedulers remain, and trigger evaluation takes 41 % of the time.
Most of the remaining triggers belong to the cells and the design (`@(A)` and `@(posedge MOVE)`
of each DELAYF cell alone are 256).

### Same results

The short case gives the same log line for line before and after, apart from Verilator's time
report. This covers every record with its latency to the picosecond, every datagram and the
derandomizer peaks:

```
tb_long: 300 datagrams, 300 good, 0 flagged, 0 no data, 0 wrong, 0 accepts without a datagram, 0 accepts left over
tb_long: derandomizer peak 65 FIFO words of 512, 7 descriptors of 16, occupancy 189 words (8 datagrams are 208, busy at 312)
tb_top: 60548 records, 59253 good, 117 flagged, 0 wrong, 0 bad CRC, 0 clock-lane errors, 0 cut by resets, 300 accepts
```

Nineteen other cases were run on the testbench of 45ec84a and of 70f882a, both built as the
readout run is built, and gave the same logs apart from the time report. These are the five
cases of `tests/cases/smoke.list` (`smoke`, `smoke_l2`, `registers`, `calibration`,
`reset_core`) and 14 more of `tests/cases/full.list`: `latency_0`, `latency_3_l2`, `readout`,
`settings`, `settings_eth`, `bunch_stop`, `boundary`, `late_frame`, `relock`, `reset_node0`,
`reset_link`, `reset_link_l2`, `reset_eth` and `layout_change`. `settings` and `settings_eth`
run a node with early lines and non-zero line delays, which take the delayed path of the DELAYF
model. The comparison was seen to fail on a changed input: the short case with `+seed=32`
differs from the `+seed=31` log in 60 lines.

On 70f882a, `make tb-smoke` gave 5 passed, 0 failed, `make tb-selftest` 1 passed and
`make tb-selftest-faults` 4 passed (each planted fault caught, including the flipped lane bit
and the wrong clock-lane bit that the receiver must see). `make prims-test` gave 33 passed,
0 failed, and `make prims-mutants` 18 passed, 0 failed. Its DELAYF row still makes the
`delayf` test fail (delay after five steps up 250 ps in place of 375 ps). `make tb-fourstate`,
which runs the DELAYF model under Icarus, gave 11 passed, 0 failed. With `+drop_accept=100`
the short case fails with 299 datagrams for 300 accepts, as before. 3b0b9ee only renames an
argument of the DELAYF model for `make lint`. On it the short case, `settings` and
`settings_eth` gave the same logs again, and `make lint` and `make prims-test` passed.

### The full run on 70f882a

`make long-readout` on 70f882a passed. It started at 16:11 and ended at 17:33. The build took
9.5 minutes on three cores, and the case simulated 94.9 ms in 4,070 s of CPU time (23.3 us/s)
and 4,315 s of wall time. The host was shared with other work the whole time (load average 11
to 19 on 15 cores), including up to three other simulations of this record.

| Figure | Result | Bound |
|---|---|---|
| accepts | 20,000 in 3,785,638 crossings, 99 bursts of 8 | at least 20,000 |
| average rate | 211.3 kHz | at least 200 kHz |
| trigger rules on the pin | at most 8 in 512 crossings, 0 spacing and 0 window violations | 0 |
| datagrams | 20,000 (19,973 good, 27 flagged, 0 no data), 0 wrong | one per accept |
| accepts without a datagram, left over, dropped by the board | 0, 0, 0 | 0 |
| peak FIFO words, queued descriptors, occupancy | 65, 7, 189 words | 512, 16, 208 words (busy at 312) |
| busy while accepts ran | 0 of 7,579,274 core cycles | 0 |
| records | 3,791,538, 3,782,654 good, 7,706 flagged, 0 wrong | 0 wrong |
| `COUNT_READOUT_SENT`, `EVENT_COUNT` | 20,000, 20,000 | the datagrams received |

```
tb_long: 20000 accepts in 3785638 crossings (94.741 ms), 211.3 kHz on average, 99 bursts of 8
tb_long: 20000 datagrams, 19973 good, 27 flagged, 0 no data, 0 wrong, 0 accepts without a datagram, 0 accepts left over
tb_long: derandomizer peak 65 FIFO words of 512, 7 descriptors of 16, occupancy 189 words (8 datagrams are 208, busy at 312)
- Verilator: $finish at 95ms; walltime 4315.466 s; speed 23.307 us/s
```

| Run | Simulated | CPU time | Wall time |
|---|---|---|---|
| 3bd17be, release 2.0 run beside 14 other jobs | 57.5 ms of 94.7 ms after 4 hours 2 minutes | | not finished |
| 70f882a, beside other work | 94.9 ms | 4,070 s | 72 minutes (81 with the build) |

The readout chain of `make release` still runs the case on one core, so the job counts of the
release chains stay as they are. The case's time limit in `mk/tb_long.mk` is now 3 hours
(10,800 s) in place of 12, so a run that would not fit a release fails within its budget. The
case runner with a limit of 5 s on the same case ends it with `time-out after 5 s` and FAIL.

### The full runs on the release 2.1 RTL

`make -j2 long-readout long-flood` on c6e3583, whose RTL is that of 1d0d117 (forward sums from the
aligner, register bus and reset copies, ICMP echo, readout first, busy threshold 442 words),
beside a full-device run and the other checks of that commit. Both passed.

```
tb_long: 20000 accepts in 3785638 crossings (94.741 ms), 211.3 kHz on average, 99 bursts of 8
tb_long: trigger rules on the pin: 20000 accepts, at most 8 in 512 crossings, 0 spacing and 0 window violations
tb_long: 20000 datagrams, 19973 good, 27 flagged, 0 no data, 0 wrong, 0 accepts without a datagram, 0 accepts left over
tb_long: derandomizer peak 65 FIFO words of 512, 7 descriptors of 16, occupancy 189 words (16 datagrams are 416, busy at 442)
tb_long: busy in 0 of 7579274 core cycles while accepts ran, 0 accepts dropped by the board
tb_top: 3791539 records, 3782655 good, 7706 flagged, 0 wrong, 0 bad CRC, 0 clock-lane errors, 0 cut by resets, 20000 accepts
- Verilator: $finish at 95ms; walltime 3824.114 s; speed 24.981 us/s
```

The readout run took 3,824 s, 64 minutes. Its figures equal those of 70f882a, which has the
release 2.0 RTL: the readout-first order changes nothing while the host sends no frames, and the
accepts never come near either busy threshold. The flood case is in `runs/tb/README.md`.

On the same commit `make long-recovery-node` passed (a 5 ms outage of node 3's clock, good records
2.908 ms after the return, as on 3bd17be), `make long-protocol` passed (10 passed, 0 failed,
65,536 OPENs) and `make long-protocol-mutant` caught its mutant (7 passed, 3 failed on the copy).
`make long-recovery` passed too, with the figures of 3bd17be:

```
tb_long: bunch clock outage of 2.000 ms, good records 31.972 ms after the return (PLL lock 29.777 ms, core 31.906 ms), 1 PLL restarts
tb_long: bunch clock outage of 1.778 ms, good records 32.194 ms after the return (PLL lock 29.999 ms, core 32.128 ms), 1 PLL restarts
tb_long: bunch clock outage of 16.776 ms, good records 17.196 ms after the return (PLL lock 15.001 ms, core 17.130 ms), 1 PLL restarts
```

### The release 2.1 run

Inside `make release` on 1abb153 (`runs/release/README.md`) the readout chain ran
`long-readout` from 23:29 to 00:53 (4,540 s of simulation after the testbench build), and `long-flood` from 00:53 to
01:03. Both passed with the figures above, to the last record and datagram. The recovery chain
(`long-recovery`, `long-recovery-node`, `long-protocol`, `long-protocol-mutant`) ran from 23:29
to 00:25 and passed with the same figures.

### Not checked

The full 20,000-accept run was not repeated on 45ec84a for a line-by-line comparison, which
would take about 6.5 hours. The other 38 cases of `tests/cases/full.list` ran on 70f882a only
(38 passed, 0 failed) and were not compared with 45ec84a. The line coverage of `make tb-full`,
`make tb-netlist` and the recovery runs, which use the same node model, receiver and DELAYF
model, were not run on these changes. The run above used the earlier 12-hour limit.

## Recovery after a clock outage

The recovery cases build `merger_top` with its own `WINDOW_CYCLES` of 125,000 (1 ms), so the
clock monitors qualify a returning clock as they will on the board. The restart timer of
`clock_gen` is the real one (2^21 Ethernet cycles, 16.78 ms). Once the board runs, the case
sets the system PLL model's lock time to the assumed 15 ms. The start-up lock keeps the model's
2.5 us, which saves 15 ms of simulated time and does not take part in the measurement. No host
frame is sent during a case, and the case fails if one is. The time is measured from the return
of the clock to the arrival of the first good record of a later crossing.

| Case | Outage | Clock returns | PLL restarts | PLL lock | Core out of reset | Good records | Result |
|---|---|---|---|---|---|---|---|
| `long_bunch_restart` | 16.776 ms | 1 us (125 cycles) before the restart | 1 | 15.001 ms | 17.130 ms | 17.196 ms | pass |
| `long_bunch` | 2.000 ms | 14.78 ms before the restart | 1 | 29.777 ms | 31.906 ms | 31.972 ms | pass |
| `long_bunch_cut` | 1.778 ms | 14.999 ms before the restart | 1 | 29.999 ms | 32.128 ms | 32.194 ms | pass |
| `long_node` (node 3) | 5.000 ms | | | | reset released 2.906 ms | 2.908 ms | pass |

```
tb_long: bunch clock outage of 16.776 ms, good records 17.196 ms after the return (PLL lock 15.001 ms, core 17.130 ms), 1 PLL restarts
tb_long: bunch clock outage of 2.000 ms, good records 31.972 ms after the return (PLL lock 29.777 ms, core 31.906 ms), 1 PLL restarts
tb_long: bunch clock outage of 1.778 ms, good records 32.194 ms after the return (PLL lock 29.999 ms, core 32.128 ms), 1 PLL restarts
tb_long: node 3 clock outage of 5.000 ms, good records 2.908 ms after the return (reset released 2.906 ms)
```

The case in which the clock returns just before a restart is not the slowest. The restart timer
counts from the loss of lock, not from the return of the clock, so a PLL that started to lock
while the timer ran is cut by the restart unless it locks first. The clock must return at least
1.78 ms after the loss of lock for this to happen (16.78 ms less the 15 ms lock time), and the
lock then comes 15 ms after the restart. The worst case is a return just after 1.78 ms, when the
restart cuts a lock that was 1 us from done, and `long_bunch_cut` runs that case. The
specification's bound of 16.8 ms plus 15 ms still covers it, but its remark that a PLL still
locking is never cut short holds only for a clock that returns within 1.78 ms of the loss of
lock. After the lock, the core left reset 2.13 ms later (the qualification windows) and the
first good record came 66 us after that, which includes the wait for the next bunch-counter reset.

The slowest recovery, 32.2 ms, leaves 17.8 ms of the 50 ms limit. During the node outage the
other seven nodes gave only good records, and node 3 gave good records to the end of the run.

Each bunch case simulated 37 ms in 2,850 to 3,240 s of CPU time (11.5 to 13.1 us/s), and the
node case 11 ms in 848 s. `long_bunch_restart` and `long_bunch` ran through `make
long-recovery`. `long_bunch_cut` was added to the list after them, once the 2 ms case had shown
the cut lock, and ran alone from the same target's build and case runner. Its testbench differs
from the first build only in the delay before the restart counter is polled, which the two
earlier cases do not depend on.

## Protocol case 6

The case runs on `eth_port_tb` with `+open_wrap`, after the start-up hold. The host opens
session 1 and writes 1 to a register of unit 1 with sequence 0. It then restarts and sends
65,536 OPENs without a request, each answered before the next is sent. Every reply must carry
the next session number with session 1 skipped, so the last reply issues session 2. The write of
2 with sequence 0 in session 2 must then be answered fresh and reach the register once. Had the
board issued session 1 again, that write would have been answered from the cache of the first
host.

| Run | OPENs | Wrong replies | Write after the wrap | Simulated | CPU time | Result |
|---|---|---|---|---|---|---|
| `make long-protocol` | 65,536 | 0 | executed once | 91.3 ms | 34.8 s | 10 passed, 0 failed |
| `make long-protocol-mutant` | 65,536 | 1 (the last, session 1) | answered from the cache | 91.3 ms | 37.1 s | 7 passed, 3 failed, caught |

```
[91254956000] 65536 OPENs, 0 wrong replies
[91256756000] pass: sequence 0 of the new session is answered fresh
[91256756000] pass: sequence 0 of the new session wrote 2 once
```

Each OPEN and its reply take 1.39 us on the link, so the case needs 91 ms of simulated time and
under a minute of CPU time. On the whole design it would take hours.

## Checks seen to fail

Each check of these cases was made to fail once on a bad input. The readout and recovery
planted runs used a short build with the testbench's 20 us qualification window. For the
recovery time, a copy of `tb_long_cases.svh` with the limit lowered to 10 us stood in for a
board that recovers too late, because a PLL model slow enough to miss 50 ms would need over an
hour of simulation.

| Planted input | Check that failed | Result |
|---|---|---|
| generator spacing 3 crossings (`+rule_spacing=3`, 300 accepts) | 9 accepts less than 4 crossings apart on the pin | `RESULT long_readout FAIL` |
| generator window of 20, mean gap 260 (`+rule_window_count=20 +accept_gap=260`) | 13 window violations, 166.0 kHz on average, busy asserted in 398 core cycles | FAIL, 3 checks |
| accept 100 withheld from the pin but recorded as sent (`+drop_accept=100`) | 299 datagrams for 300 accepts, 1 accept without a datagram | FAIL |
| bunch outage with a 50 us lock time and a 10 us recovery limit | good records after 0.153 ms, lock time not the assumed 15 ms | FAIL, 2 checks |
| node outage of 0.1 ms with a 10 us recovery limit | good records of node 3 after 0.049 ms | FAIL |
| `eth_proto` that never skips `current` (`make long-protocol-mutant`) | OPEN 65,536 issued session 1, the write got the cached answer | 7 passed, 3 failed |
| EHXPLLL that ignores `lock_ns` (row of `tb/ecp5/mutants.txt`) | lock after 1.05 us in place of 3.05 us | `ehxplll` test fails |

The checks that every datagram matches the model and that no descriptor overflowed were not
planted here. The first is the existing readout checker, used unchanged. The overflow counter
stayed at 0 in every run, including the one with bursts of 20.
