# Ethernet port runs

These runs time `eth_port` out of context and check it in its unit testbench. The target is 188 MHz on `clk_eth` and on the receive clock `clk_eth_rx`, a third above the 125 MHz of the interface. You repeat them with `make eth-lint`, `make eth-tb`, `make eth-mutant` and `make eth-ooc` (seed in `ETH_SEED`, default 1). `make eth-ooc-seeds` places and routes seeds 1 to 4 side by side from one synthesis and fails unless every seed passes.

## Timing

Synthesis is `synth_ecp5 -nowidelut -noiopad`, with I/O cells put back on the twelve RGMII ports because IDDRX1F and ODDRX1F must sit in I/O tiles. Their sites in bank 0 stand in for the board's pin plan. Place and route is `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`, with the three clocks constrained to 188 MHz from a pre-pack script.

The first run that routed reached 103.4 MHz on `clk_eth`. Its critical path started at a block RAM read port:

```
Info:   clk-to-q  5.05  5.05 Source u_readout.u_stage.memory.0.0.DOB3
ERROR: Max frequency for clock    'clk_eth': 103.41 MHz (FAIL at 188.01 MHz)
```

yosys maps inferred memories to DP16KD without the output register, and the read port then costs 5.05 ns before any logic. The port's block RAMs were moved to `eth_ram`, which instantiates DP16KD with `REGMODE_B = "OUTREG"` (0.84 ns clock to output), and every reader now addresses them two cycles ahead. The readout staging memory became distributed RAM, and the two receive slots were cut to 1024 bytes each so that they share one DP16KD (the largest REQUEST is 1016 bytes).

The later runs removed long paths one at a time. The session comparison got its own cycle, the received byte is registered as it leaves the FIFO, the register bus answer is registered before it is decoded, unit 0 decodes its offset ahead of the strobe, the transmitter chooses its source one cycle before it loads the addresses, and the header fields are captured by a position code instead of a comparison of the byte counter. The receive FIFO was cut from 64 to 16 entries. Its `rd_empty` and `wr_full` are combinational from the pointer synchronizers through the Gray decode, and with 64 entries the output multiplexer of the distributed RAM came on top of that.

| Run | Change | `clk_eth` | `clk_eth_rx` | Critical path |
|---|---|---|---|---|
| 1 | first route | 103.4 MHz | not constrained | DP16KD read without output register |
| 2 | `eth_ram` with output register | 106.7 MHz | 131.8 MHz | session and sequence comparison |
| 3 | comparison in its own cycle, popped byte registered (seed 2) | 135.3 MHz | 141.0 MHz | register bus answer multiplexer |
| 4 | bus answer, unit 0 read and transmit source pipelined (seed 2) | 146.4 MHz | 150.1 MHz | receive FIFO flags |
| 5 | engine result in its own cycle, receive slots in one DP16KD | 142.7 MHz | 153.3 MHz | receive FIFO flags |
| 6 | receive FIFO of 16 entries, unit 0 decode ahead | 152.6 MHz | 163.0 MHz | transmitter done flags |
| 7 | final: position codes, padding and session numbers precomputed | 161.9 MHz | 200.3 MHz | unit 0 read answer |

Runs 2 and 5 to 7 used seed 1. The final netlist was placed and routed with four seeds.

| Seed | `clk_eth` | `clk_eth_rx` | Hold violations |
|---|---|---|---|
| 1 | 161.9 MHz | 200.3 MHz | 0 |
| 2 | 153.8 MHz | 159.2 MHz | 0 |
| 3 | 148.9 MHz | 205.6 MHz | 0 |
| 4 | 160.4 MHz | 196.1 MHz | 0 |

The receive clock meets 188 MHz on seeds 1, 3 and 4, where its worst path is the write side of the receive FIFO. `clk_eth` misses the target on every seed, at best by 26 MHz (161.9 MHz is 30 % above 125 MHz). Its worst paths now have one to three LUTs and most of their delay in routing, for example on seed 1:

```
Info:   clk-to-q  0.46  0.46 Source u_regs.read_select_TRELLIS_FF_Q_18.Q
Info:      logic  0.21  2.40 Source u_regs.reading_LUT4_D_Z_LUT4_Z_2.F
Info:      logic  0.21  4.78 Source u_regs.reg_error_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D.F
Info:      setup  0.36  6.18 Source u_regs.reg_rdata_TRELLIS_FF_Q_23.LSR
Info: 1.65 ns logic, 4.53 ns routing
ERROR: Max frequency for clock    'clk_eth': 161.92 MHz (FAIL at 188.01 MHz)
Info: Max frequency for clock 'clk_eth_rx': 200.32 MHz (PASS at 188.01 MHz)
```

The four seeds end on four different paths (unit 0 read answer, transmitter done flags, payload fetch counter), so no single path remains to be cut.

## Closing at 188 MHz

The common `async_fifo` was reworked first (see the link and readout runs). Its flags are now registered and its RAM is read from a registered address into a prefetch buffer, which took the receive FIFO off the list. `clk_eth_rx` rose to between 220 and 290 MHz on every later run.

What remained on `clk_eth` were paths of four to six LUTs whose hops each cost 0.6 to 1.2 ns of routing. Every run moved the worst path to another block, so each fix removed logic levels from a whole group of paths. No placer or router setting was changed.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst paths |
|---|---|---|---|---|---|---|
| 7 | final run above | 161.9 | 153.8 | 148.9 | 160.4 | unit 0 answer, transmitter, fetch counter |
| 8 | FIFO flags registered, prefetch buffer | 162.5 | 159.4 | 167.4 | 150.2 | field decode behind `index + 1`, sequence compare, IP compare |
| 9 | next index in a register, fixed fields compared a byte ahead, `VERDICT` state | 138.4 | 158.2 | 148.6 | 150.9 | padding into the byte counter, unit 0 answer, byte position tests |
| 10 | byte positions as flags, unit 0 answer in two steps, end-of-count flags | 170.1 | 158.7 | 160.5 | 153.7 | sequence subtraction, byte counter reload |
| 11 | sequence difference registered, reload value and next state in registers | 161.3 | 165.8 | 144.8 | 169.8 | header shift register reset (all four) |
| 12 | header rotates under a registered load and shift | 179.8 | 174.7 | 167.4 | 164.9 | length checks, register bus answer, IP compare |
| 13 | fixed fields matched byte by byte, lengths added ahead, bus answer in two steps | 165.5 | 170.1 | 172.4 | 178.7 | prepare steps, IP compare, MDIO phase |
| 14 | one-hot prepare steps and header fields, MDIO phases flagged ahead | 177.7 | 191.8 | 189.3 | 171.9 | IP compare, frame parameter load |
| 15 | target addresses taken a byte after their end | 163.9 | 171.3 | 174.4 | 179.3 | frame parameter load |
| 16 | frame parameters loaded outside the state machine | 187.1 | 183.1 | 191.5 | 192.5 | engine byte counter |
| 17 | one-hot engine byte step | 187.6 | 193.8 | 193.8 | 194.1 | destination address compare |
| 18 | CRC preset and board address loaded between frames | 175.4 | 186.6 | 187.5 | 191.3 | request dispatch |
| 19 | one flag per request outcome | 180.5 | 176.7 | 168.1 | 188.6 | request dispatch, last operation compare |
| 20 | dispatch split into a wait and an `ACT` cycle, operation count kept ahead | 192.6 | 198.1 | 203.1 | 192.9 | request dispatch |

All figures are `clk_eth` in MHz. Within one run the seeds spread by up to 20 MHz (runs 14 and 19), so a single seed does not rank two netlists. The run 11 header path was typical. Its 416 flip-flops took a synchronous reset, for the zeros shifted in, from a decode of the state, so the reset net had the whole fan-out:

```
Info:   clk-to-q  0.46  0.46 Source u_tx_frame.state_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  4.46 Source u_tx_frame.header_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:      setup  0.36  6.20 Source u_tx_frame.header_TRELLIS_FF_Q_353.LSR
Info: 1.65 ns logic, 4.55 ns routing
```

The final netlist (run 20) on four seeds:

| Seed | `clk_eth` | `clk_eth_rx` | Hold violations | nextpnr |
|---|---|---|---|---|
| 1 | 192.60 MHz | 233.10 MHz | 2 | fails |
| 2 | 198.14 MHz | 273.15 MHz | 0 | passes |
| 3 | 203.13 MHz | 267.88 MHz | 0 | passes |
| 4 | 192.94 MHz | 244.20 MHz | 0 | passes |

Setup is met on every seed, with 2.4 % of margin on the worst. The worst path is the request dispatch in `eth_proto`, four LUTs into a synchronous reset:

```
Info:   clk-to-q  0.46  0.46 Source u_proto.state_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  4.26 Source u_proto.byte_step_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:      setup  0.36  5.19 Source u_proto.byte_step_TRELLIS_FF_Q_9.LSR
Info: 1.65 ns logic, 3.54 ns routing
Info: Max frequency for clock    'clk_eth': 192.60 MHz (PASS at 188.01 MHz)
```

Seed 1 fails on hold inside the receive FIFO's pointer synchronizer (`u_rd_gray_sync`, stage 1 to stage 2, slack -0.05 ns and -0.01 ns) because out of context RXC is routed in the fabric with about 1 ns of skew. Seed 3 of run 14 and seed 2 of run 17 failed hold in the same way on `clk_eth_rx`. Seed 2 of run 18 reported 4 hold violations that were not looked at. On the board RXC is on a PCLK pin and a global network, so the top-level run must show these paths clean.

The changes cost latency only where it is free. The engine takes two more cycles per request (`VERDICT` and `ACT`) and one more per register access, and unit 0 answers one cycle later than before. The transmitter timing is unchanged (19 byte times between frames), and the parser still pauses 4 cycles after each frame.

## Release 2.0 RTL out of context

`make eth-ooc-seeds` on the port of 3bd17be, which adds a transmit stage before the frame check
sequence and a second register on the receive hold to the netlist of run 20 (4,151 TRELLIS_COMB,
3,868 TRELLIS_FF, 2 DP16KD on every seed):

| Seed | `clk_eth` | `clk_eth_rx` | nextpnr | Limit |
|---|---|---|---|---|
| 1 | 172.35 MHz | 304.69 MHz | fails | unit 0 request decode into the clock enable of `readout_ip`, 1.08 ns logic, 4.72 ns routing |
| 2 | 172.62 MHz | 277.93 MHz | fails | length check of a received request, `request_bytes` through a carry chain and three LUTs to `body_ok`, 2.06 ns logic, 3.73 ns routing |
| 3 | 182.05 MHz | 265.39 MHz | fails | unit 0 request decode, 1.08 ns logic, 4.41 ns routing |
| 4 | 186.46 MHz | 272.03 MHz | fails | length check of a received request, 2.31 ns logic, 3.05 ns routing |

Every seed misses 188 MHz, where run 20 met it on all four. On seed 1 the three LUTs of the decode
sit at columns 69, 48 and 47 and the register at column 64:

```
Info:   clk-to-q  0.46  0.46 Source u_regs.reg_req_TRELLIS_FF_Q.Q
Info:    routing  1.63  2.73 Net u_regs.reg_req_LUT4_D_Z[1] (69,55) -> (48,55)
Info:    routing  0.96  3.90 Net u_regs.mdio_start_TRELLIS_FF_Q_LSR[1] (48,55) -> (47,59)
Info:    routing  1.69  5.80 Net u_regs.mdio_start_TRELLIS_FF_Q_LSR_LUT4_D_1_Z (47,59) -> (64,55)
Info:                          Sink u_regs.readout_ip_TRELLIS_FF_Q_7.CE
ERROR: Max frequency for clock    'clk_eth': 172.35 MHz (FAIL at 188.01 MHz)
```

No change was tried on these paths. Each log reports one error, the setup miss of `clk_eth`, and
names no hold violation. In the full device (run 13 of `runs/pnr/README.md`) no clk_eth limit
lies in the port.

## Release 2.1 out of context

Release 2.1 adds ICMP echo with its own echo buffer (a third DP16KD), puts readout payloads first in the transmit order and counts dropped echo requests in unit 0. The port that ships must meet 188 MHz on four seeds with hold, where the release 2.0 port missed it on every seed. Runs 21 to 32 below are `make eth-ooc-seeds` with the flow unchanged, one synthesis and four seeds side by side. Each took about five minutes, and the static placer legalised all three DP16KD on every seed.

The two named limits went first. Unit 0 now registers one write strobe per setting from its decode and writes the setting a cycle later, from `reg_wdata`, which the engine holds until the answer, so the decode no longer reaches 64 clock enables. The length check of a received request is computed every cycle in two registered steps after the count field, so it has settled before the FCS has passed. Neither limit appeared again in any run.

What remained were paths of three to five LUTs with 3.6 to 4.7 ns of routing, spread over the parser, the protocol engine and the transmitter, and each run moved the worst path elsewhere. The fixes followed the rule of the earlier runs: take every decision from registers placed beside it.

| Run | Commit | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst paths |
|---|---|---|---|---|---|---|---|
| 2.0 | 3bd17be | release 2.0 port (section above) | 172.35 | 172.62 | 182.05 | 186.46 | unit 0 decode, request length check |
| 21 | 9239d65 | ICMP echo, readout first, unit 0 write strobes and length check registered | 179.92 | 168.15 | 185.36 | 184.16 | transmit reload, destination compare, UDP field check |
| 22 | tree between 9239d65 and f206c82 | second byte register before the parser, EtherType and length compares ahead, parts after the header chosen once per frame | 193.99 | 186.39 | 183.18 | 179.47 | destination compare, readout switch, transmit done flags |
| 23 | f206c82 | addresses stored as they pass and compared in registered steps, readout switch registered, gap end flagged ahead | 170.04 | 187.79 | 182.78 | 182.02 | choice of the next frame (all four) |
| 24 | 07de060 | waiting flags registered beside the transmitter | 197.59 | 182.02 | 183.86 | 190.73 | echo half decision, next frame, done into the state |
| 25 | 016cb5f | idle, done and any-waiting flags in registers of their own | 189.04 | 187.72 | 190.15 | 171.41 | reply kind in `ACT`, frame source, slot decision |
| 27 | d2224b5 | reply kind settled while a request waits, keep or drop flags set when the frame is judged, source loaded outside the state machine | 185.84 | 204.67 | 195.12 | 192.98 | payload read address |
| 28 | f0fc262 | read address advanced from a flag registered ahead | 198.37 | 186.22 | 199.96 | 195.73 | receive CRC |
| 29 | 4f42293 | the byte's share of the receive CRC formed in the second byte register | 191.94 | 192.34 | 195.43 | 189.83 | transmit CRC |
| 30 | 9953220 | the same split on the transmit CRC | 195.16 | 195.05 | 196.73 | 196.93 | receive slot read, engine state |
| 31 | 1687d11 | run 29 with the unit 0 write dropped when its second cycle meets an Ethernet reset | 190.19 | 195.05 | 185.80 | 197.04 | staged-payload commit |
| 32 | 9582274 | last word of a staged payload flagged ahead | 206.65 | 172.41 | 182.72 | 191.72 | transmit length enables, request copy enable |

All figures are `clk_eth` in MHz. Run 22 was placed from a working tree that was not committed as such. Runs 24, 27, 28, 30 and 31 reported hold violations on `clk_eth_rx` (3 on seed 1 of run 24, 1 each on seeds 1 and 4 of run 27, 1 on seed 4 of run 28, 1 on seed 3 of run 30, 1 on seed 4 of run 31), every one between two flip-flops of the receive clock domain (`held_byte`, the receive state, the FIFO's `wr_gray` and its pointer synchronizer, slack -0.01 to -0.25 ns). Out of context RXC is routed in the fabric, so these come and go with the placement, as in run 20. Run 30 was therefore not kept, although its setup figures are the best. Runs 31 and 32 show the spread of one netlist family: a change of a few LUTs moved seed 2 from 195.05 to 172.41 MHz. Neither was kept, and the port that ships is the netlist of run 29. Its RTL is that of 4f42293, ec4619f and f0ae395.

Run 26 tried to take the clock skew out of the picture. A DCCA was inserted in front of the loads of each of the three clocks in the netlist, as the board's PCLK pin and PLL outputs give a global network. nextpnr 0.11.1 then routed the three global nets out of context, and router1 stopped with `Assertion failure: it->second.pip != PipId()` (router1.cc:445) on every seed. router2 on seed 1 failed with `Failed to route arc 0.0 of net 'clk_eth', from X0/Y0/G_CLKO_TDCC9`. The change was dropped and the flow is unchanged.

Run 29 (4f42293, whose RTL f0ae395 ships), `make eth-ooc-seeds`:

| Seed | `clk_eth` | `clk_eth_rx` | Hold violations | nextpnr |
|---|---|---|---|---|
| 1 | 191.94 MHz | 281.85 MHz | 0 | passes |
| 2 | 192.34 MHz | 256.94 MHz | 0 | passes |
| 3 | 195.43 MHz | 295.77 MHz | 0 | passes |
| 4 | 189.83 MHz | 269.11 MHz | 0 | passes |

Every seed meets 188 MHz with hold, with 1.0 % of margin on the worst. The netlist has 4,686 TRELLIS_COMB, 4,498 TRELLIS_FF and 3 DP16KD on every seed. The worst path is the transmit CRC, five LUTs on seed 4:

```
Info:   clk-to-q  0.46  0.46 Source u_tx_frame.crc_TRELLIS_FF_Q.Q
Info:    routing  1.00  2.51 Net u_tx_frame.crc_TRELLIS_FF_Q_28_DI_LUT4_Z_1_C[0] (53,29) -> (52,30)
Info:    routing  0.86  4.36 Net u_tx_frame.crc_TRELLIS_FF_Q_28_DI_LUT4_Z_D_LUT4_D_Z_LUT4_Z_1_D[1] (52,30) -> (53,32)
Info:      setup  0.00  5.27 Source u_tx_frame.crc_TRELLIS_FF_Q_19.DI
Info: 1.50 ns logic, 3.77 ns routing
Info: Max frequency for clock    'clk_eth': 189.83 MHz (PASS at 188.01 MHz)
```

The changes cost latency only where it is free. The parser judges a frame one cycle later and pauses 5 cycles after each frame instead of 4. A unit 0 setting is written one cycle after the request, still a cycle before the answer, so a write accepted in the last cycle before an Ethernet reset lands in the first cycle of the reset (run 31 dropped such a write and was not kept). The transmitter keeps 19 byte times between frames.

### Run 33, the port that ships (1d0d117)

The merge of release 2.1 gave the port a reset synchronizer per block, fed from the timing unit's Ethernet reset (270c918, after full-device seed 3 on 512432e was limited by the one reset register of the port), and a copy of the receive hold with its own synchronizer for the receive clock domain (cb25ee0, after seed 3 of full-device run 19). `make eth-ooc-seeds` on the RTL of 1d0d117, one synthesis and four seeds side by side:

| Seed | `clk_eth` | nextpnr |
|---|---|---|
| 1 | 197.08 MHz | passes |
| 2 | 198.14 MHz | passes |
| 3 | 193.76 MHz | passes |
| 4 | 201.69 MHz | passes |

No log reports a hold violation, and every seed meets 188 MHz with at least 3.1 % of margin. The full-device run of the same commit is run 20 of `runs/pnr/README.md`.

### Run 34, the ICMP summer a cycle late (020c6ac), not kept

Commit 020c6ac fed the ICMP summer of the receive parser from registers of its own, one cycle after the parser, with the length compares registered at load, for the clk_eth miss of full-device seed 3 in run 20. `make eth-ooc-seeds` on that RTL:

| Seed | `clk_eth` | Hold violations | Worst path |
|---|---|---|---|
| 1 | 184.81 MHz | 0 | engine state into the reset of `byte_step`, four LUTs, 5.41 ns |
| 2 | 188.29 MHz | 0 | readout sender's word count into `pop_allowed`, five LUTs |
| 3 | 190.26 MHz | 0 | transmit CRC, five LUTs |
| 4 | 203.75 MHz | 1 (`held_byte` to `fifo_wr_data` on `clk_eth_rx`, -0.01 ns, clock skew -1.00 ns) | transmit ARP choice into the UDP length enable |

None of the worst paths is in the summer, so the change moved the placement of the rest of the port. Seed 1 misses 188 MHz and seed 4 has a hold violation of the fabric-routed receive clock. Full-device run 21 of the same RTL missed clk_eth on three seeds, so 2081a7a took the change back and the port that ships is again that of run 33.

## Static placer

With three DP16KD in the netlist (runs 4 and 5 before the slots were merged), the static placer failed to legalise one of them on most seeds. Its log then repeats `overlap: ... RAM=33.3%` without end, and seeds 1 to 8 of one such netlist were stopped after more than ten minutes. With two DP16KD every seed completed in a few minutes. The release 2.1 port has three DP16KD again (the echo buffer), and in runs 21 to 32 the static placer legalised them on all 48 seeds. `make eth-ooc` stops nextpnr after 1200 s, so a hang fails the target instead of blocking it.

## Resources

| Resource | Estimate | Run 20, seed 1 | Run 29, seed 1 |
|---|---|---|---|
| LUT4 (TRELLIS_COMB, with carry and RAM logic) | 4,800 | 4,170 | 4,686 |
| Flip-flops (TRELLIS_FF) | | 3,851 | 4,498 |
| Block RAM (DP16KD) | 12 | 2 | 3 |
| Distributed RAM write ports (TRELLIS_RAMW) | | 38 | 38 |

The release 2.1 port needs 3 block RAMs (the two receive slots, the response cache and the echo buffer) against the 12 of the estimate. The readout staging memory and the receive FIFO use distributed RAM.

## Testbench

`make eth-tb` builds `tb/eth/eth_port_tb.sv` in Verilator 5.046 with the ECP5 cell models and runs the cases below. The last run is given below the list.

- ARP request for the board and for another address,
- OPEN during the start-up hold, OPEN of sessions 1 to 5, a REQUEST before any OPEN,
- session 5 sequence 7 executing, its duplicate held back, a host restart with session 6 sequence 0, the duplicate rejected as stale, the session 6 repeat answered from the cache with exactly one write performed,
- an older sequence, serial wrap of the sequence (0x8001, then 0, then 0x8001 again),
- five unused sessions and a new host reusing the last sequence, a request of an earlier unused session,
- a unit in reset (status 1, the repeat from the cache, one write after release), the 1024-cycle time-out, a unit answering after 900 cycles, absent units, bad offsets and ops,
- a frame with a bad FCS, an MDIO read through a PHY model,
- readout while disabled, datagrams checked byte for byte, a 29-word payload dropped, four datagrams and a response mixed with the response sent after every staged datagram, a reset of the readout FIFO in the middle of a payload,
- the largest request (120 operations, a 1450-byte response) and one of 121 operations, which is dropped,
- the shortest gap between transmitted frames (19 byte times), all unit 0 counters, an Ethernet reset in the middle of a request, the state after it,
- after a repeat answered from the cache, a request three sequence numbers later that must execute its own operation, other operations sent under that same sequence number, which get the cached answer and write nothing, and a further skip of five,
- an ARP frame that starts as the reset ends.

Release 2.1 changed two checks with the specification: the read of FIRMWARE_VERSION expects 0x00020001, and in the mixed case the RESPONSE must leave after all four datagrams, where release 2.0 allowed it after at most two. On f0ae395 the run ended with `71 passed, 0 failed`. The ICMP echo cases, written from the Ethernet chapter apart from the port, are listed in the verification chapter. On the RTL of 1d0d117 with the testbench of c6e3583 the run ended with `127 passed, 0 failed`, and each echo check was seen to fail on a fault planted in the testbench (`+plant=`, verification chapter). On the release 2.0 port the same testbench fails 46 of its 127 checks.

The testbench's own readout FIFO is built with `OUTPUT_REG` set, as in `link_readout`. `make eth-mutant` rebuilds the testbench with the duplicate rule of `eth_proto.sv` changed so that a repeat executes again. It ended with `66 passed, 5 failed` in the last run (the cache and single-write checks of the session 6 repeat and of the other operations sent under sequence 4, and the request after them), so the testbench catches it. The seven checks after a cached repeat failed 5 times on a copy of `eth_proto.sv` that executes only the next sequence number. The gap check was also seen to fail once with its limit raised to 20 byte times.

### On the port's netlist

`make eth-tb-netlist` synthesizes `eth_port` alone with the testbench's parameters (`UNITS_PRESENT` 31, `STARTUP_CYCLES` 3000), writes the netlist and runs the unchanged testbench on it with the cell models of the top-level netlist run (`sim/ecp5` and the Yosys ECP5 cells). On 1abb153's RTL it ended with `127 passed, 0 failed` in about 3 minutes. With the duplicate-rule mutant of `make eth-mutant` synthesized in its place (`ETH_NETLIST_PROTO`) it ended with `122 passed, 5 failed`, so the run catches a fault in the synthesized port. It was made because the top-level netlist cases of the release 2.1 run never opened a host session (README known issue 13), and it puts that fault outside the port.

## Not checked

- The RGMII pad timing is covered only by the budget in the specification. nextpnr does not time the pads.
- Out of context the clocks are routed in the fabric. Hold violations on `clk_eth_rx` inside the receive FIFO and its synchronizer come and go with the seed for that reason (2 on seed 1 of run 20). The top-level run must show them clean with global clocks.
- The latency changes of runs 9 to 20 (engine, unit 0, parser) are checked by `make eth-tb` only. The top-level `registers` case fails with two host errors, and the port behaves as specified there. The case sends a request with sequence 6 after a repeat of sequence 6 itself, because the MDIO steps before it have already moved the host to that number. The board resends the cache, as the sessions table requires for a sequence equal to `last_seq`. A trace of `eth_proto` showed `seq=0006 last=0006 step=0000` and the cached path for that request.
- The DP16KD model in `tb/eth/` covers only the modes `eth_ram` uses and has not been compared with the device.
- The session skip (OPEN issuing `issued` + 2 when + 1 equals `current`) needs 65,536 OPENs and is not run in the testbench.
- MDIO is checked against the testbench model only, and the testbench has no line coverage figure yet.
