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
