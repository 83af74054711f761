# Release 2.5

Release 2.5 is commit 22fc872. It meets the clk_core margin target of 95 MHz on all four seeds,
which release 2.4 missed on seed 4 (design review row H6): the tower fold and the forward sums
each drive gain multipliers of their own, from a register to a register, pinned beside the jets,
and the aligner's timing input stage is kept in a region above the middle of the jets.
`make pnr-seeds` fails on a seed below 95 MHz. The firmware version register reads 2.5.
`make release` ran on 22fc872 as one invocation from a clean clone, with `build/` empty.

## The release run of 22fc872

Started at 15:57:26 and ended at 16:41:13, 44 minutes later, with its own count:

```
release: pass pnr-seeds
...
release: pass tb-netlist
14 passed, 0 failed
```

| Target | Start to end | Result |
|---|---|---|
| `pnr-seeds` | 16:00 to 16:19 | 4 passed, 0 failed: every clock met with no hold violation on all four seeds, 137 crossings passed on each, clk_core 105.04 to 108.91 MHz and the margin check passed (run 42 of `runs/pnr/README.md`) |
| `bitstream` | 16:19 to 16:21 | 1,303,798 bytes, `check_vref` pass (89 PIOs in 29 tiles) |
| `ci` | 16:00 to 16:17 | passed, `link-tb` 38 passed, `eth-tb` 127 passed, the planted-fault check 11 passed (F18 gone, F20 caught), `crossings-test` 12 passed, `core-margin-test` 9 passed |
| `model` | 16:17 to 16:19 | 8 passed, 0 failed |
| `tb-fourstate` | 16:19 to 16:20 | 11 passed, 0 failed |
| `tb-full` | 16:00 to 16:09 | 64 passed, 0 failed, line coverage 96.4 % (3,183 of 3,301 lines), `latency_0` at 221,750 ps |
| `tb-parity-faults` | 16:09 to 16:09 | 7 passed, 0 failed: each planted check of `read_delay_parity` makes it fail |
| `tb-netlist` | 16:09 to 16:34 | 13 passed, 0 failed |
| `long-readout` | 16:00 to 16:38 | 20,000 accepts at 211.3 kHz under the trigger rules, 20,000 datagrams, 0 wrong, busy never asserted, derandomizer occupancy peak 189 words against the derived 416, 3,791,540 records, 0 wrong |
| `long-flood` | 16:38 to 16:41 | 2,000 accepts at 221.9 kHz, 2,000 datagrams, 0 wrong, peak 189 words, busy never asserted, 247 spy reads, 122 ARP and 826 echo requests, every reply right |
| `long-recovery` | 16:00 to 16:18 | 3 passed: good records 17.196, 31.972 and 32.194 ms after the bunch clock returns |
| `long-recovery-node` | 16:18 to 16:21 | good records 2.908 ms after a 5 ms node clock outage |
| `long-protocol` | 16:21 to 16:24 | 10 passed, 0 failed |
| `long-protocol-mutant` | 16:24 to 16:27 | caught (7 passed, 3 failed on the mutant) |

| Seed | clk_core | clk_eth | clk_eth_rx | Worst node clock | Input window | Worst bus hop | Placement | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 108.12 | 150.20 | 175.84 | 114.47 | 2.03 to 2.87 ns | 5.69 ns | 389 s | 633 s |
| 2 | 108.41 | 148.65 | 181.16 | 103.39 | 2.80 to 3.31 ns | 6.17 ns | 400 s | 540 s |
| 3 | 105.04 | 147.12 | 185.80 | 116.27 | 2.98 to 3.14 ns | 5.99 ns | 523 s | 469 s |
| 4 | 108.91 | 151.72 | 178.54 | 110.66 | 2.51 to 2.62 ns | 6.10 ns | 406 s | 539 s |

Clock figures are in MHz. Resources of seed 1: 44,216 TRELLIS_COMB, 42,448 TRELLIS_FF, 90
DP16KD, 52 MULT18X18D, 14 DCCA. The layout of each seed equals that of
development run 41 on the same commit, figure for figure.

# Release 2.4

Release 2.4 is commit 7498e9d. The output link chooses the capture edge of every record from the
core phase of that record's own `rec_valid`, from a plan that the core side makes half a crossing
ahead from the core's announced records (`rec_ahead`), and filler records are sent only from a
core reset until the core's first record (design review rows H4 and H5). The firmware version
register reads 2.4. `make release` ran on 7498e9d as one invocation from a clean clone, with
`build/` empty.

## The release run of 7498e9d

Started at 12:56:18 and ended at 13:44:29 with its own count:

```
release: pass pnr-seeds
...
release: pass tb-netlist
14 passed, 0 failed
```

| Target | Start to end | Result |
|---|---|---|
| `pnr-seeds` | 12:59 to 13:23 | 4 passed, 0 failed: every clock met with no hold violation on all four seeds, 137 crossings passed on each (run 36 of `runs/pnr/README.md`) |
| `bitstream` | 13:23 to 13:26 | 1,301,699 bytes, `check_vref` pass (89 PIOs in 29 tiles) |
| `ci` | 12:59 to 13:11 | passed, `link-tb` 38 passed, `eth-tb` 127 passed, the planted-fault check 10 passed, `crossings-test` 12 passed |
| `model` | 13:11 to 13:14 | 8 passed, 0 failed |
| `tb-fourstate` | 13:14 to 13:15 | 11 passed, 0 failed |
| `tb-full` | 12:59 to 13:10 | 64 passed, 0 failed, line coverage 96.4 % (3,186 of 3,304 lines), `latency_0` at 221,750 ps |
| `tb-parity-faults` | 13:10 to 13:10 | 7 passed, 0 failed: each planted check of `read_delay_parity` makes it fail |
| `tb-netlist` | 13:10 to 13:36 | 13 passed, 0 failed |
| `long-readout` | 12:59 to 13:41 | 20,000 accepts at 211.3 kHz under the trigger rules, 20,000 datagrams, 0 wrong, busy never asserted, derandomizer occupancy peak 189 words against the derived 416, 3,791,540 records, 0 wrong |
| `long-flood` | 13:41 to 13:44 | 2,000 accepts at 221.9 kHz, 2,000 datagrams, 0 wrong, peak 189 words, busy never asserted, 247 spy reads, 122 ARP and 826 echo requests, every reply right |
| `long-recovery` | 12:59 to 13:18 | 3 passed: good records 17.196, 31.972 and 32.194 ms after the bunch clock returns |
| `long-recovery-node` | 13:18 to 13:21 | good records 2.908 ms after a 5 ms node clock outage |
| `long-protocol` | 13:21 to 13:24 | 10 passed, 0 failed |
| `long-protocol-mutant` | 13:24 to 13:27 | caught (7 passed, 3 failed on the mutant) |

| Seed | clk_core | clk_eth | clk_eth_rx | Worst node clock | Input window | Worst bus hop | Placement | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 96.14 | 151.10 | 186.67 | 113.65 | 2.30 to 3.05 ns | 5.45 ns | 489 s | 828 s |
| 2 | 102.15 | 131.35 | 176.83 | 116.93 | 2.48 to 2.90 ns | 5.83 ns | 468 s | 761 s |
| 3 | 98.85 | 137.29 | 175.72 | 110.10 | 2.69 to 2.81 ns | 5.39 ns | 495 s | 614 s |
| 4 | **89.77** | 141.00 | 179.60 | 111.84 | 2.16 to 2.57 ns | 5.84 ns | 539 s | 572 s |

Clock figures are in MHz. Resources of seed 1: 44,230 TRELLIS_COMB, 42,386 TRELLIS_FF, 90
DP16KD, 50 MULT18X18D, 14 DCCA. Seed 4 is below the 95 MHz bar on clk_core (README known
issue 6). The flow checks the clock targets, not the bar, so `pnr-seeds` passes.

The new top-level case `read_delay_parity` ran in `tb-full` and passed. It failed on the RTL of
release 2.3 with second copies, filler records while the core ran, lost and early records
(`runs/tb/README.md`). It does not run on the netlist.

A first release run on eb25e7c, started at 12:42:55, was stopped at 12:57, because its `ci` chain
failed in `core-model-test`: `tb_core_model` connects the core by wildcard and had no `rec_ahead`
signal. 7498e9d declares it and changes nothing else, and `make core-model-test` passed on it
(38,405 passed) before this run started.

# Release 2.3

Release 2.3 is commit 5bac3d6. It starts the record phase from the phase of the reset read
delay, at configuration and at a board reset, so the filler records before the core's first
record leave at the record time. It puts two LUTs in front of each same-edge sampler of the clock
unit and gives each receiver's learn logic its own copy of the aligner's timing inputs, the two
limits of the first layout of that mend (development run 29 of `runs/pnr/README.md`). The
firmware version register reads 2.3. `make release` ran on 5bac3d6 as one invocation from a
clean clone, with `build/` empty.

## The release run of 5bac3d6

Started at 06:32:59 and ended at 07:29:33 with its own count:

```
release: pass pnr-seeds
...
release: pass tb-netlist
13 passed, 0 failed
```

| Target | Start to end | Result |
|---|---|---|
| `pnr-seeds` | 06:36 to 07:08 | 4 passed, 0 failed: every clock met with no hold violation on all four seeds, 137 crossings passed on each (run 31 of `runs/pnr/README.md`) |
| `bitstream` | 07:08 to 07:11 | 1,301,123 bytes, `check_vref` pass (89 PIOs in 29 tiles) |
| `ci` | 06:36 to 06:52 | passed, `copies-check` 27 passed, `crossings-test` 12 passed, the planted-fault check 10 passed, `eth-tb` 127 passed, `link-tb` 36 passed |
| `model` | 06:52 to 06:55 | 8 passed, 0 failed |
| `tb-fourstate` | 06:55 to 06:56 | 11 passed, 0 failed |
| `tb-full` | 06:36 to 06:49 | 63 passed, 0 failed, line coverage 96.4 % (3,175 of 3,293 lines), `latency_0` at 221,750 ps |
| `tb-netlist` | 06:49 to 07:19 | 13 passed, 0 failed |
| `long-readout` | 06:36 to 07:25 | 20,000 accepts at 211.3 kHz under the trigger rules, 20,000 datagrams, 0 wrong, busy never asserted, derandomizer occupancy peak 189 words against the derived 416, 3,791,540 records, 0 wrong |
| `long-flood` | 07:25 to 07:29 | 2,000 accepts at 221.9 kHz, 2,000 datagrams, 0 wrong, peak 189 words, busy never asserted, 247 spy reads, 122 ARP and 826 echo requests, every reply right |
| `long-recovery` | 06:36 to 07:00 | 3 passed: good records 17.196, 31.972 and 32.194 ms after the bunch clock returns |
| `long-recovery-node` | 07:00 to 07:03 | good records 2.908 ms after a 5 ms node clock outage |
| `long-protocol` | 07:03 to 07:07 | 10 passed, 0 failed |
| `long-protocol-mutant` | 07:07 to 07:10 | caught (7 passed, 3 failed on the mutant) |

| Seed | clk_core | clk_eth | Worst node clock | Input window | Worst bus hop | Placement | Routing |
|---|---|---|---|---|---|---|---|
| 1 | 103.36 | 126.36 | 110.49 | 2.03 to 2.34 ns | 6.74 ns | 667 s | 919 s |
| 2 | 99.76 | 140.63 | 107.01 | 1.97 to 2.08 ns | 5.69 ns | 671 s | 1,074 s |
| 3 | 97.00 | 129.99 | 112.04 | 1.66 to 1.76 ns | 6.55 ns | 559 s | 1,080 s |
| 4 | 103.34 | 147.56 | 114.98 | 2.49 to 2.85 ns | 5.66 ns | 714 s | 1,024 s |

Clock figures are in MHz. Resources of seed 1: 44,218 TRELLIS_COMB, 42,380 TRELLIS_FF, 90
DP16KD, 50 MULT18X18D, 14 DCCA.

The two new top-level cases (`filler_start`, `filler_board_reset`) ran in `tb-full`. Each failed
with `record_phase` starting from 0 (the commit that added them, 4ee119a, gives the failure
lines). They do not run on the netlist.

A first release run on 4ee119a, started at 06:11, was stopped at 06:22, because its `ci` chain
failed in `link-tb` (29 passed, 7 failed): `link_readout_tb` began with `rec_valid` in core phase
0, which the new reset value of the record phase does not give. 5bac3d6 changes only that
testbench, and `make -j4 ci` passed on it before this run started.

# Release 2.2

Release 2.2 is commit af44634. It mends four RTL faults (the link aligned flag while the system
PLL is unlocked, the filler records' capture edge through a core reset, `MDIO_STATUS` after a
reset, and the restart count and settings over an Ethernet reset during a core or bunch reset),
takes the bunch toggle on the falling core edge first, and adds three routed crossing checks (the
crossing mark's own bound, the same-edge hold of the related-clock samplers and the Gray pointer
period rule). The firmware version register reads 2.2. `make release` ran on af44634 as one
invocation from a clean clone, with `build/` empty, on a host with no other load.

## The release run of af44634

Started at 01:15:14 and ended at 02:01:22 with its own count:

```
release: pass pnr-seeds
...
release: pass tb-netlist
13 passed, 0 failed
```

| Target | Start to end | Result |
|---|---|---|
| `pnr-seeds` | 01:17 to 01:43 | 4 passed, 0 failed: every clock met with no hold violation on all four seeds, 137 crossings passed on each (run 28 of `runs/pnr/README.md`) |
| `bitstream` | 01:43 to 01:45 | 1,306,801 bytes, `check_vref` pass (89 PIOs in 29 tiles) |
| `ci` | 01:17 to 01:28 | passed, `crossings-test` 12 passed, the planted-fault check 10 passed (every row it ran caught), `eth-tb` 127 passed |
| `model` | 01:28 to 01:31 | 8 passed, 0 failed |
| `tb-fourstate` | 01:31 to 01:32 | 11 passed, 0 failed |
| `tb-full` | 01:17 to 01:27 | 61 passed, 0 failed, line coverage 96.4 % (3,163 of 3,281 lines), `latency_0` at 221,750 ps |
| `tb-netlist` | 01:27 to 01:54 | 13 passed, 0 failed |
| `long-readout` | 01:17 to 01:57 | 20,000 accepts at 211.3 kHz under the trigger rules, 20,000 datagrams, 0 wrong, busy never asserted, derandomizer occupancy peak 189 words against the derived 416, 3,791,539 records, 0 wrong |
| `long-flood` | 01:57 to 02:01 | 2,000 accepts at 221.9 kHz, 2,000 datagrams, 0 wrong, peak 189 words, busy never asserted, 247 spy reads, 122 ARP and 826 echo requests, every reply right |
| `long-recovery` | 01:17 to 01:35 | 3 passed: good records 17.196, 31.972 and 32.194 ms after the bunch clock returns |
| `long-recovery-node` | 01:35 to 01:38 | good records 2.908 ms after a 5 ms node clock outage |
| `long-protocol` | 01:38 to 01:41 | 10 passed, 0 failed |
| `long-protocol-mutant` | 01:41 to 01:45 | caught (7 passed, 3 failed on the mutant) |

| Seed | clk_core | clk_eth | Worst node clock | Input window | Worst bus hop | Placement | Routing |
|---|---|---|---|---|---|---|---|
| 1 | 99.64 | 160.64 | 115.29 | 2.56 to 2.66 ns | 5.98 ns | 427 s | 934 s |
| 2 | 96.92 | 139.51 | 109.66 | 2.27 to 2.58 ns | 5.97 ns | 455 s | 810 s |
| 3 | 103.05 | 150.24 | 116.32 | 2.54 to 2.71 ns | 5.67 ns | 495 s | 878 s |
| 4 | 97.72 | 157.36 | 111.15 | 2.45 to 2.58 ns | 5.96 ns | 446 s | 837 s |

Clock figures are in MHz. Resources of seed 1: 44,223 TRELLIS_COMB, 42,260 TRELLIS_FF, 90
DP16KD, 50 MULT18X18D, 14 DCCA.

The five new top-level cases (`aligned_outage`, `filler_core_reset`, `mdio_board_reset`,
`mdio_board_reset_random`, `restart_eth_outage`) ran in `tb-full`. Each failed on 7e126eb, the
RTL of release 2.1, with the failure lines in the commit that added it (c61d9b0). They do not run
on the netlist.

# Release 2.1

Release 2.1 is commit 1abb153: closure work on the core and Ethernet clocks, ICMP echo, readout
payloads first in the transmit order, the accept and BCR input window and the register bus route
checked on every routed seed, and the testbench speed-up that lets the readout run finish inside
a release run. Its RTL is that of 1d0d117, and the commits after 1d0d117 change testbenches,
documents, run records, the release target and the routed checks. `make release` ran on 1abb153
as one invocation from a clean clone, with `build/` empty.

| Invocation, each from a clean clone | Commit | Started | Result |
|---|---|---|---|
| `make release` | 2081a7a | 21:55 | every target that ran ended with status 0; the chain of `tb-full` and `tb-netlist` was stopped at 22:12 by a command meant for another run, whose pattern matched the chain's command line, so `tb-netlist` did not run and `make release` printed no count |
| `make release`, the release run | 1abb153 | 23:23 | below |

2081a7a and 1abb153 have the same RTL, testbenches and flow, and differ only in run records and
documents. In the first invocation `tb-full` had finished its cases before its chain was stopped
(56 passed, 0 failed), and every other target passed with the figures of the release run below,
`long-readout` and `long-flood` included. The release run alone is the record.

## The release run of 1abb153

`make release` from a clean clone of 1abb153, started at 23:23 on the 15-core host, with
`build/` empty. `release_tools.sh` found every tool present. The shared inputs (`pins`, `synth`,
`model-lib`) took until 23:29, when the five chains started. Each target's log is in
`build/release/logs`.

| Target | Ran | Result |
|---|---|---|
| `ci` | 23:29 to 23:51 | passed: lint 3, model tests 34, cell tests 33, `core-test` 16,278, `core-model-test` 38,405, `input-tb` 41, `link-tb` 34, FIFO tests 62, `eth-tb` 127, `tb-smoke` 5, planted-fault table 10 passed, 0 failed (F4, F9 and F10 gone with their lines and kept as records), synthesis, `copies-check`, `pins` 17, `test_vref` 5, pack-check, `input-window-test` 7, `boundary-routes-test` 14, document check 5 |
| `model` | 23:51 to 23:55 | 8 passed, 0 failed |
| `tb-fourstate` | 23:55 to 23:58 | 11 passed, 0 failed |
| `tb-full` | 23:29 to 23:44 | 56 passed, 0 failed, 0 wrong records or datagrams; line coverage 96.3 % (3,167 of 3,288 lines) |
| `tb-netlist` | 23:44 to 01:50 | failed: the netlist testbench built until 00:42, and the first seven of the 13 cases (`no_board_reset`, `readout`, `registers` and the host variants of the bunch, core, Ethernet and Ethernet receive resets) ran from 00:42. Each passed 18 ms of simulated time with every record checked and 0 wrong, but no host session opened, where the RTL opens one at 66.6 us. The logs hold neither a session, a refusal nor the host's error after 20 unanswered attempts (2 ms), so the host's first exchange never completed. The cases were stopped by hand at 01:49, once the cause had been found in the testbench (below), and the run ended |
| `pnr-seeds` | 23:29 to 00:18 | seeds 1, 2 and 4 meet every clock with hold, seed 3 misses clk_eth (106.30 MHz); every seed passed the routed crossing check (133 passed), the input window and the register bus route (72 hops); each seed placed and routed within 44 minutes (`runs/pnr/README.md`, run 22) |
| `bitstream` | 00:18 to 00:24 | passed: 1,304,096 bytes, `check_vref` pass |
| `long-readout` | 23:29 to 00:53 | passed: 20,000 accepts in 3,785,638 crossings (94.741 ms), 211.3 kHz on average, 99 bursts of 8, no trigger-rule violation on the accept pin; 20,000 datagrams, 19,973 good, 27 flagged, 0 wrong, 0 lost; derandomizer peak 189 words against the derived 416, busy never asserted; 3,791,539 records, 0 wrong |
| `long-flood` | 00:53 to 01:03 | passed: 2,000 accepts at 221.9 kHz with 247 spy reads of the largest RESPONSE (longest 108.2 us from request to RESPONSE), 122 ARP requests and 826 largest echo requests; 2,000 datagrams, 0 wrong, derandomizer peak 189 words against 416, busy in 0 of 732,149 core cycles; every RESPONSE, ARP reply and echo reply checked, 462 echo requests dropped and counted |
| `long-recovery` | 23:29 to 00:02 | passed: three bunch-clock outages, good records 31.97, 32.19 and 17.20 ms after the return (one PLL restart each, 15 ms lock), all within 50 ms |
| `long-recovery-node` | 00:02 to 00:10 | passed: a 5 ms outage of node 3's clock, good records 2.908 ms after the return |
| `long-protocol` | 00:10 to 00:17 | 10 passed, 0 failed, 65,536 OPENs, 0 wrong replies |
| `long-protocol-mutant` | 00:17 to 00:25 | caught: the copy that issues the current session again fails 3 of 10 checks |

`make release` ended at 01:50, 2 hours 27 minutes after its start, with its own count:

```
release: FAIL tb-netlist (status 2, build/release/logs/tb-netlist.log)
12 passed, 1 failed
```

Twelve of the thirteen targets had ended with status 0 by 01:03, `tb-full` included.

The fault of the netlist cases is in the top-level testbench. The port alone passes on its
netlist: `make eth-tb-netlist` synthesizes `eth_port` with the testbench's parameters and runs
the unchanged 127 checks of `make eth-tb` on it with the cell models of the top-level netlist
run, and it gave 127 passed, 0 failed on 1abb153's RTL, and 122 passed, 5 failed with the
duplicate-rule mutant of `make eth-mutant` swapped in. The top-level testbench built on the RTL
with `NETLIST` defined then hung in the same way. Traces in that build showed the host's OPEN queued at 65.1 us and the host's job
server never starting it: the server waited for a job with an edge wait on `job_pending`, and in
this build that edge was missed. With a level wait (`wait (job_pending)`) the same build opened
its session at 66.6 us, as the RTL build does. bf8597b makes that change. On bf8597b `make tb-full` passed (56 passed, 0 failed,
`latency_0` at 221,750 ps), but its netlist cases then opened the session and stopped at the next
host exchange: the caller of the server waited for the end of its job with an edge wait too,
which missed it in the same way. c0348ab makes that wait a level test as well. In the RTL build
with `NETLIST` defined the `registers` case then passed, and `make tb-smoke` passed 5 of 5 on
c0348ab. `make tb-full` and `make tb-netlist` had not run on c0348ab when the run was recorded.

### The netlist and full cases after the testbench fix (7e126eb)

7e126eb carries both level waits and the RTL of 1abb153. On a fresh host, with an empty build
folder, `make tb-netlist` and `make tb-full` ran side by side with one place and route:

| Target | Start to end | Result |
|---|---|---|
| `tb-full` | 23:25 to 23:30 | 56 passed, 0 failed, line coverage 96.3 % (3,167 of 3,288 lines) |
| `tb-netlist` | 23:25 to 00:01 | 13 passed, 0 failed; the netlist testbench built until 23:52, and the 13 cases took 1 to 4 minutes each, 7 at a time |

```
running 13 cases from build/release/netlist/cases.list
pass reset_eth_rx_host (build/release/netlist/cases/reset_eth_rx_host.log)
...
pass settings_eth (build/release/netlist/cases/settings_eth.log)
13 passed, 0 failed
```

The netlist cases of the release 2.1 RTL therefore pass once the testbench's waits are level
tests. This is a development run on a commit after the release commit, not a release run.

`pnr-seeds` exits with status 0 because the committed seed and at least one other meet every
clock, the closure rule of release 2.0. The bar of this release, every clock on all four seeds,
is missed on seed 3 (README known issue 12). Synthesis gave the netlist of development run 20
(the same sha256 of `merger.json`), and every seed's routed netlist is byte for byte that of run
20, so every clock figure of run 20 holds for the release commit:

| Seed | clk_core | clk_eth | Worst node clock | Input window | Worst bus hop | Placement | Routing |
|---|---|---|---|---|---|---|---|
| 1 | 102.98 | 144.22 | 113.01 | 2.47 to 2.88 ns | 5.65 ns | 918 s | 1,357 s |
| 2 | 104.99 | 143.10 | 119.09 | 2.73 to 2.90 ns | 5.88 ns | 951 s | 1,392 s |
| 3 | 100.78 | **106.30** | 108.77 | 1.89 to 2.12 ns | 6.14 ns | 893 s | 1,670 s |
| 4 | 104.50 | 131.35 | 110.45 | 2.28 to 2.40 ns | 5.99 ns | 941 s | 1,664 s |

Clock figures are in MHz. The latency figures of `tb-full` are those of release 2.0: the earliest
frame of `latency_0` and `latency_0_l2` takes 221,750 ps (17.74 core cycles) from pin to pin.

Resources of seed 1 beside release 2.0:

| Cell | 3bd17be, seed 1 | 1abb153, seed 1 |
|---|---|---|
| TRELLIS_COMB | 43,671 | 44,271 |
| TRELLIS_FF | 40,875 | 42,370 |
| DP16KD | 89 | 90 |
| MULT18X18D | 50 | 50 |
| DCCA | 14 | 14 |

# Release 2.0

Release 2.0 is commit 3bd17be: the forward-excluded missing sums with record layout 2 and the
record at J+11, the findings of the release 1.0 review, and the second bus register of units 1
and 3. `make release` builds the shared inputs once and runs five chains side by side. It ran on
3bd17be as one invocation from a clean clone. The invocations before it, on the commits that led
to 3bd17be, found the faults listed below:

| Invocation, each from a clean clone | Commit | Started | Result |
|---|---|---|---|
| `make release` | f8beaf7 | 04:47 | seeds 2 to 4 missed clk_eth, `settings_eth` failed (RTL and netlist), `reset_bunch_host` failed on the netlist; `ci`, `model`, `tb-fourstate`, `bitstream` passed; `long-readout` passed; `long-recovery` stopped when the chains ran again |
| every chain of `make release` but the readout run (`make pins synth model-lib`, then `make -k -j4 release-implementation release-recovery release-checks release-cases`) | d54533c | 05:55 | all four seeds met every clock; `ci`, `model`, `tb-fourstate`, `tb-full`, `bitstream` passed; `reset_bunch_host` failed on the netlist again; the recovery chain was stopped |
| the same chains, with `long-recovery-node`, `long-protocol` and `long-protocol-mutant` run beside them | 27cd415 | 06:49 | `ci`, `model`, `tb-fourstate`, `tb-full`, `tb-netlist`, `long-recovery-node`, `long-protocol`, `long-protocol-mutant` passed; `long-recovery` passed; seeds 2 and 3 met every clock, seeds 1 and 4 missed clk_eth |
| `release-implementation` (`pnr-seeds`, `bitstream`) and `make ci` | 5fbd32f | 07:45 | `make ci` passed; seeds 2 and 4 met every clock, seed 3 missed clk_eth by 0.04 ns, seed 1 still routing when the results had to land, so `bitstream` did not run |
| `make release`, the release run | 3bd17be | 09:33 | below |

The faults and their fixes:

| Found by | Fault | Fix |
|---|---|---|
| `pnr-seeds`, f8beaf7 | seeds 2 to 4 missed clk_eth (110.57, 123.92, 117.37 MHz) on the transmit CRC and the receive hold, seed 3 also clk_core (72.70 MHz) on the forward sums | b62c694: transmit byte one stage before the CRC, receive hold registered twice |
| `settings_eth`, f8beaf7 | every armed node's spy memory refused after an Ethernet reset alone | b5db70b: the Ethernet side takes the node's arm count from the first status copy |
| `reset_bunch_host` on the netlist, f8beaf7 | data datagrams for crossings just before the first BCR after a bunch reset | b5db70b: the boundary is the crossing at which the BCN became valid |
| `reset_bunch_host` on the netlist, d54533c | the same datagrams, because a bunch reset restarts the orbit count and the crossings before the BCR fall in orbit 65535 | 27cd415: the comparison is taken modulo 2^28; `link_readout_tb` puts the BCR at BCN 5 of orbit 0 |
| `pnr-seeds`, 27cd415 | seed 1 missed clk_eth (117.72 MHz) on the unit 1 request decode, seed 4 (123.03 MHz) on the threshold range of unit 3 | b60eae7 and 5fbd32f: both judged from registered terms |
| `pnr-seeds`, 5fbd32f | seed 3 missed clk_eth (124.39 MHz) on the unit 1 offset decode; the decodes of units 1 and 3 were the clk_eth limit of 7 of the 12 seeds of runs 10 to 12 | 3bd17be: the top level registers the bus of units 1 and 3 twice (design review row D8) |

## The release run of 3bd17be

`make release` from a clean clone of 3bd17be, started at 09:33 on a 15-core host, with `build/`
empty. The shared inputs (`pins`, `synth`, `model-lib`) took until 09:39, when the five chains
started. Each target's log is in `build/release/logs`.

| Target | Ran | Result |
|---|---|---|
| `ci` | 09:39 to 10:00 | passed: lint 3 passed, model tests 33, cell tests 33, `core-test` 16,278, `core-model-test` 38,328, `input-tb` 41, `link-tb` 34, FIFO tests 62, `eth-tb` 71, `tb-smoke` 5, planted-fault table 8 passed, 0 failed (F4 and F10 gone with their lines, F8 equivalent, not run), synthesis, `pins` 17, `test_vref` 5, pack-check, document check 5 |
| `model` | 10:00 | failed at once with `rumur not found`: the host was new and had no rumur. After `apt-get install rumur` (v2025.02.02) the same target in the same checkout passed: 8 passed, 0 failed |
| `tb-fourstate` | 10:00 to 10:03 | 11 passed, 0 failed |
| `tb-full` | 09:39 to 10:27 | 54 passed, 0 failed, 0 wrong records or datagrams; line coverage 96.5 % (3,001 of 3,110 lines) |
| `tb-netlist` | 10:27 to 11:34 | 13 passed, 0 failed |
| `pnr-seeds` | 09:39 to 12:11 | passed: seeds 1, 2 and 4 met every clock with hold, seed 3 missed clk_eth (121.24 MHz); every seed passed the routed crossing check (`runs/pnr/README.md`, run 13) |
| `bitstream` | 11:49 to 11:57 by hand, then 12:11 to 12:15 in the chain | passed: 1,289,539 bytes, `check_vref` pass (below) |
| `long-readout` | from 09:39 | not finished when the results had to land: at 13:41, 57.5 ms of 94.7 ms simulated, 12,000 accepts, 11,999 datagrams, 0 wrong, 2,291,568 good records, 0 wrong; stopped unfinished |
| `long-recovery` | 09:39 to 12:04 | passed: three bunch-clock outages, good records 31.97, 32.19 and 17.20 ms after the return (one PLL restart each, 15 ms lock), all within 50 ms |
| `long-recovery-node` | 12:04 to 12:40 | passed: a 5 ms outage of node 3's clock, good records 2.908 ms after the return |
| `long-protocol` | 12:40 to 12:42 | 10 passed, 0 failed, 65,536 OPENs, 0 wrong replies |
| `long-protocol-mutant` | 12:42 to 12:44 | caught: the copy that issues the current session again fails 3 of 10 checks |

Eleven of the twelve targets passed, `model` on its second pass. `make release` prints its own
pass and fail count only when every chain has ended, and the readout chain had not, so that
count was not printed.

The chain runs `bitstream` only after the last seed of `pnr-seeds`, and seed 4 was still routing,
so `make bitstream BUILD=build` was run by hand beside the chain in the same checkout, with the
chain's command lines. When seed 4 finished, the chain's own `bitstream` found every stage up to
date and passed `check_vref` again. A first attempt at 11:19 was given the build folder as an
absolute path, which changes the stages' commands, so it began to synthesize again and was stopped; it had
removed the synthesis stage's stamp. The run by hand therefore synthesized again, and the netlist
came out identical to the release run's (sha256 of `merger.json` unchanged), while the
place-and-route stage of seed 1 was up to date and did not run again.

The figures of `tb-full` match those of the earlier invocations: the earliest frame of `latency_0`
and `latency_0_l2` takes 221,750 ps (17.74 core cycles) from pin to pin, every `latency_N` case
gives the same figure to the picosecond in both layouts (`latency_7`: 210,812 ps), `reset_core_l2`
received 322 filler records, every one in layout 2, `layout_change` changed the layout and the
mask 17 times with every write answered with status 0, 108 datagrams, 0 wrong, and
`no_board_reset` read back 242 settings at their reset values.

`make bitstream` of seed 1 packed 1,289,539 bytes with `ecppack --compress` after the
referenced-bank step, and `check_vref` passed: banks 2, 3, 6 and 7 at VCCIO 2.5 V with VREF on,
89 PIOs in 29 tiles compared bit by bit.

Resources of seed 1 beside release 1.0:

| Cell | Release 1.0, seed 1 | 3bd17be, seed 1 |
|---|---|---|
| TRELLIS_COMB | 42,420 | 43,671 |
| TRELLIS_FF | 40,212 | 40,875 |
| DP16KD | 88 | 89 |
| MULT18X18D | 50 | 50 |
| DCCA | 14 | 14 |

# Release 2.0, invocations before the release commit

b60eae7 and 5fbd32f change two modules that yosys proves equal to their 27cd415 versions
(`equiv_make`, `equiv_simple`, `equiv_induct`): `timing_control` flattened, 3,243 cells, and
`link_readout` with its submodule instances held as the same opaque cells, 4,915 cells. The
simulation figures of 27cd415 below therefore apply to 5fbd32f. d54533c also sets the firmware
version to 2.0 and corrects 26 statements of the documents.

## make ci, make model, make tb-fourstate (27cd415, 5fbd32f)

`make ci` on 27cd415 passed in 13 minutes: lint 3 passed, model tests 33 passed, cell tests 33
passed, `core-test` 16,278 passed, `core-model-test` 38,328 passed, `input-tb` 41 passed,
`link-tb` 34 passed, FIFO tests 62 passed, `eth-tb` 71 passed, `tb-smoke` 5 passed (`smoke_l2`
included), the planted-fault table 8 passed, 0 failed (F4 and F10 gone, F8 equivalent, not run),
synthesis, `pins` 17 passed, `test_vref` 5 passed, pack-check and the document check 5 passed.
`.ci/run` from a fresh clone of 27cd415 with an empty HOME passed in 945 s. `make ci` on 5fbd32f
passed in 1,024 s on a host shared with place and route.
`make model`: 8 passed, 0 failed. `make tb-fourstate`: 11 passed, 0 failed.

## make pnr-seeds and make bitstream (f8beaf7 to 5fbd32f)

`make pnr-seeds` ran on four commits of this release (`runs/pnr/README.md`, runs 10 to 12):

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| f8beaf7 | met | clk_eth 110.57 | clk_eth 123.92, clk_core 72.70 | clk_eth 117.37 |
| d54533c (run 10) | met | met | met | met |
| 27cd415 (run 11) | clk_eth 117.72 | met | met | clk_eth 123.03 |
| 5fbd32f (run 12) | not finished | met | clk_eth 124.39 | met |

On 5fbd32f the rule (the committed seed and one of three others) was not shown: seeds 2
and 4 met every clock with hold, seed 3 missed clk_eth by 0.04 ns on the unit 1 offset decode,
and the committed seed 1 was still routing when that run's results had to land. Before
3bd17be, the last run in which the committed seed and others met every clock was d54533c (all four
seeds), which differs from 5fbd32f by the no-data comparison of 27cd415 and the two register
decodes.

Every seed of every run passed the routed crossing check (133 passed, 0 failed) and had no hold
violation. `make bitstream` of seed 1 on d54533c packed 1,291,224 bytes with
`ecppack --compress` after the referenced-bank step, and `check_vref` passed (banks 2, 3, 6 and 7
at VCCIO 2.5 V with VREF on, 89 PIOs compared bit by bit). The bitstream of 5fbd32f was not packed, because its seed 1 had not finished.

Resources of seed 1 of d54533c beside release 1.0:

| Cell | Release 1.0, seed 1 | d54533c, seed 1 |
|---|---|---|
| TRELLIS_COMB | 42,420 | 43,589 |
| TRELLIS_FF | 40,212 | 40,761 |
| DP16KD | 88 | 89 |
| MULT18X18D | 50 | 50 |
| DCCA | 14 | 14 |

## make tb-full (27cd415)

54 passed, 0 failed, 0 wrong records or datagrams; line coverage 96.5 % (2,988 of 3,097 lines).
The earliest frame of `latency_0` and of `latency_0_l2` takes 221,750 ps (17.74 core cycles)
from pin to pin, and every `latency_N` case gives the same figure to the picosecond in both
layouts (`latency_7`: 210,812 ps). `reset_core_l2` received 321 filler records, every one in
layout 2. `layout_change` changed the layout and the mask 17 times, every write answered with
status 0, 108 datagrams, 0 wrong. d54533c gave the same figures.

## make tb-netlist (27cd415)

13 passed, 0 failed, 7 cases at a time, after the synthesis and the Verilator build of the netlist:
`smoke` (231 us simulated, 61 s), `registers`, `readout` (1 ms, 369 s), the seven host-only domain
resets (`reset_node0_host`, `reset_node7_host`, `reset_bunch_host`, `reset_core_host`,
`reset_link_host`, `reset_eth_rx_host`, `reset_eth_host`), `settings_eth` (2 ms, 678 s),
`reset_held` and `no_board_reset` (295 us, 69 s), every record and datagram checked. On f8beaf7
and d54533c `reset_bunch_host` failed here, and on f8beaf7 `settings_eth` too (faults above).

## make long (f8beaf7, 27cd415)

`make long-readout` (f8beaf7, the first invocation): 20,000 accepts in 3,785,638 crossings (94.741 ms), 211.3 kHz on average, 99 bursts of 8, no
trigger-rule violation on the accept pin; 20,000 datagrams, 19,973 good, 27 flagged, 0 wrong,
0 lost; derandomizer peak 189 words against the derived 208, busy never asserted; 11,373 s of
wall time on a host shared with the other chains.

`make long-recovery` (27cd415): three bunch-clock outages, good records 31.97, 32.19 and 17.20 ms
after the return (one PLL restart each, 15 ms lock), all within 50 ms. `make long-recovery-node`
(27cd415): a 5 ms outage of node 3's clock, good records 2.908 ms after the return.
`make long-protocol` (27cd415): 65,536 OPENs, 10 passed, 0 failed; `make long-protocol-mutant`
caught the copy that issues the current session again (7 passed, 3 failed).

# Release 1.0

The release run took the targets of `make release` from clean checkouts (`git worktree add` of
the commit into an empty folder, with an empty `build/`). To fit the session, the targets ran in
four invocations side by side rather than as one `make release`:

| Invocation | Commit | Started | Result |
|---|---|---|---|
| `make ci model pnr-seeds bitstream` | 87989bb | 23:18 | every target passed, details below |
| `make tb-full tb-fourstate` | 87989bb | 23:30 | both passed; its `tb-netlist` failed to build, see below |
| `make -j4 long-readout long-recovery long-recovery-node long-protocol` | 87989bb | 23:18 | every target passed, readout run ended 01:40 |
| `make tb-netlist` | 61c56d0 | 23:46 | 3 passed, 0 failed |

Commit 61c56d0 is the release. It differs from 87989bb in the documents and in one testbench
fix: `make tb-netlist` on 87989bb stopped at the Verilator build, because the full-length cases
read `dut.clocks.sys_pll` and the restart counter, which the flattened netlist does not keep.
61c56d0 puts those cases inside the `NETLIST` guard that already held the reset cases. A build
without `NETLIST` reads the same source as before, so every other figure below applies to
61c56d0 unchanged. `make long-protocol-mutant`, the last part of `make long`, ran afterwards in
the checkout of 61c56d0 and was caught (7 passed, 3 failed on the copy of `eth_proto` that never
skips the current session).

## make ci

Lint (Verilator, slang, Icarus), model tests (24 passed), cell tests (33 passed), every unit
testbench, `tb-smoke` (4 passed), the planted-fault table (6 passed, 0 failed), synthesis, pins
(17 passed) with the referenced-bank test (5 passed), pack-check and the document check (5
passed). About 9 minutes.

## make model

8 passed, 0 failed.

## make pnr-seeds and make bitstream

The four seeds gave the same figures as run 8 (`runs/pnr/README.md`), which placed and routed
the same RTL, constraints and flow.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 105.04 | 103.83 | 98.83 | 104.52 |
| clk_bunch | 40 | 151.52 | 159.92 | 151.52 | 153.56 |
| clk_link | 120 | 213.31 | 222.77 | 197.16 | 212.95 |
| clk_node[0..7], worst | 80 | 120.93 | 119.73 | 125.79 | 125.79 |
| clk_eth_rx | 125 | 185.29 | 183.49 | 192.20 | 173.28 |
| clk_eth | 125 | 132.43 | **118.08** | 142.23 | 139.39 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| routed crossing check | | 120 passed | 119 passed, 1 failed | 120 passed | 120 passed |

```
seed 1: met
seed 2: FAILED
seed 3: met
seed 4: met
3 passed, 1 failed
```

The committed seed 1 and seeds 3 and 4 meet every clock with hold and pass the routed crossing
check, which times every path between clock domains apart and bounds the eight alignment
buffers. Seed 2 misses clk_eth on the link unit's register answer and one reset-assertion bound
(8.30 ns against 8.0 ns).

`make bitstream` packed seed 1 after the referenced-bank step (`ecppack --compress`,
1,261,099 bytes), unpacked it and ran the VREF check:

```
check_vref: bank 7: BANK.VCCIO 2V5, BANK.VREF ON
check_vref: bank 7: 17 inputs, SSTL18_I in the LPF, VREF pin H5
check_vref: 89 PIOs in 29 tiles compared bit by bit
check_vref: pass
```

## make tb-full and make tb-fourstate

`make tb-full`: 30 passed, 0 failed, line coverage 95.7 % (2809 of 2936 lines), 0 wrong records
or datagrams. The worst latency is 205,083 ps (16.41 core cycles, `latency_0`), and every reset
case gave the same latency to the picosecond before and after its reset. `make tb-fourstate`:
11 passed, 0 failed.

## make tb-netlist

The netlist of `synth_ecp5 -nowidelut` with the testbench's qualification window, its probes
and the top-level testbench (Verilator, `-DNETLIST`) ran the three cases side by side in 30 min
with the build:

| Case | Records | Good | Wrong | Host | Result |
|---|---|---|---|---|---|
| smoke | 4,054 | 2,417 | 0 | none | pass |
| registers | 10,859 | 9,377 | 0 | 51 frames, 49 register replies, 0 host errors | pass |
| readout | 46,182 | 43,592 | 0 | 228 datagrams, 0 wrong | pass |

The readout case reads the readout pipeline's 36-bit block RAMs back through the datagrams, each
compared with the reference model.

## make long

The figures agree with the earlier full-length runs on 738822e (`runs/long/README.md`), which
describes the cases.

```
tb_long: 20000 accepts in 3785638 crossings (94.741 ms), 211.3 kHz on average, 99 bursts of 8
tb_long: trigger rules on the pin: 20000 accepts, at most 8 in 512 crossings, 0 spacing and 0 window violations
tb_long: 20000 datagrams, 19973 good, 27 flagged, 0 no data, 0 wrong, 0 accepts without a datagram, 0 accepts left over
tb_long: derandomizer peak 65 FIFO words of 512, 7 descriptors of 16, occupancy 189 words (8 datagrams are 208, busy at 312)
tb_long: busy in 0 of 7579274 core cycles while accepts ran, 0 accepts dropped by the board
tb_long: bunch clock outage of 16.776 ms, good records 17.196 ms after the return (PLL lock 15.001 ms, core 17.130 ms), 1 PLL restarts
tb_long: bunch clock outage of 2.000 ms, good records 31.972 ms after the return (PLL lock 29.777 ms, core 31.906 ms), 1 PLL restarts
tb_long: bunch clock outage of 1.778 ms, good records 32.194 ms after the return (PLL lock 29.999 ms, core 32.128 ms), 1 PLL restarts
tb_long: node 3 clock outage of 5.000 ms, good records 2.908 ms after the return (reset released 2.906 ms)
```

| Target | Result |
|---|---|
| `long-readout` | 1 passed, 0 failed; 3,791,536 records, 0 wrong; 94.7 ms simulated in 8,262 s of CPU time |
| `long-recovery` | 3 passed, 0 failed; slowest recovery 32.2 ms against 50 ms |
| `long-recovery-node` | 1 passed, 0 failed; 2.9 ms |
| `long-protocol` | 10 passed, 0 failed; 65,536 OPENs, 0 wrong replies, the write after the wrap executed once |
| `long-protocol-mutant` (61c56d0) | caught, 7 passed, 3 failed |
