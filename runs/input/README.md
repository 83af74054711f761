# Input subsystem runs

## Out-of-context timing

`make input-ooc` synthesizes `input_subsystem` with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1` (set `INPUT_SEED` for another seed). The node and core clocks are constrained to 120 MHz (8.33 ns). The Ethernet clock is constrained to 187.5 MHz (5.33 ns, two thirds of its 8 ns period) from run 9 on. Runs 1 and 4 to 8 used 166.7 MHz and runs 2 and 3 used 125 MHz. The target passes only if every clock passes in the routed figures of the log. An out-of-context netlist has no pads, and nextpnr refuses a `DELAYF` that is not driven by a top-level port, so the flow maps `DELAYF` to a wire and each `IDDRX1F` output to one rising-edge flip-flop before place and route. What this leaves untimed is listed at the end of this section.

### Run 1: first netlist

Every clock failed. The node clocks were limited by the path from the frame CRC comparison through the lock state to the write enable of the alignment buffer (word 0 of a frame is written in the verdict cycle of the frame before). The core clock was limited by the bunch-counter reset check (a BCN increment and compare) that fans out to the reset of every carrier entry, and the Ethernet clock by the register read multiplexer driven straight from the request.

```
ERROR: Max frequency for clock 'node_clk[1]': 88.66 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock     'clk_eth': 113.21 MHz (FAIL at 166.72 MHz)
ERROR: Max frequency for clock    'clk_core': 92.48 MHz (FAIL at 120.00 MHz)
Info:                          Sink g_node[1].u_node.u_receiver.u_words.memory.0.1$DPRAM_COMB3.WRE
Info: 2.66 ns logic, 8.62 ns routing
```

### Run 2: verdict and decode registered

The CRC of the last word is now compared with the received CRC as the word arrives, the lock and unlock counts are compared a cycle ahead, the bunch-counter reset check is registered before it clears the entries, and the node register unit registers the request before decoding it. The Ethernet target was set to 125 MHz, the clock's own frequency. Four node clocks passed. The remaining node paths start at the delay stepper (a 16-way tap select and compare feeding `DIRECTION`), the core path runs through the phase-margin update, and the Ethernet path through the node register write decode.

```
ERROR: Max frequency for clock 'node_clk[0]': 115.34 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'node_clk[5]': 116.21 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'node_clk[6]': 124.77 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock     'clk_eth': 120.79 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock    'clk_core': 109.57 MHz (FAIL at 120.00 MHz)
```

### Run 3: delay stepper and margin monitor registered

The stepper now fetches the line's target and tap in one cycle and compares them in the next, and the margin figure is registered before the minimum is updated.

Four node clocks passed and the core improved, but the targets are still not met. The worst node path is now the 16-way select of the current tap count itself (2.46 ns logic, 6.24 ns routing), and the core path is the read schedule (read-delay subtraction, BCN compare and subtraction into the planned crossing). The Ethernet clock is limited by the node register decode. Both need one more register stage, which has not been tried yet.

```
ERROR: Max frequency for clock 'node_clk[3]': 115.04 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'node_clk[4]': 126.53 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock     'clk_eth': 110.60 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock    'clk_core': 114.48 MHz (FAIL at 120.00 MHz)
```

### Run 4: one more stage in each clock, Ethernet target restored

Runs 2 and 3 constrained the Ethernet clock at 125 MHz, its own frequency, which eased the 166.7 MHz target. From run 4 on it is constrained at 166.7 MHz again. Runs 4 and 5 were placed and routed on seeds 1, 2 and 3 side by side, and the later runs on seeds 1 and 2, to see how much of each result is placement.

The fixes follow the run 3 paths:

- Delay stepper. The pulse step read the current tap through the 16-way select, added or subtracted one and wrote it back. The new tap count is now formed one state earlier from the copy fetched for the compare.
- Receiver verdict. The CRC check, the state update, the spy trigger and the counter enables formed one cone behind the last word. The pass and fail outcome of every verdict consumer is now prepared while the frame arrives, and the verdict cycle only selects. The CRC was written bit-serially, which yosys maps to a chain about seven LUTs deep. It is now one XOR tree per CRC bit, in the receiver and in the aligner's read-side check.
- Read schedule. The read-delay offset of the next phase and its wrapped form are registered with the timing inputs, so the planned crossing is one subtraction and a select.
- Register bus. The subsystem registers the request and the merged answer, and the node unit decodes in one cycle and acts in the next.

Every node clock passed on seeds 2 and 3. The seed 1 failure on node 5 was the half-cycle path between two flip-flops of the old `IDDRX1F` model (falling-edge sample to its retiming flip-flop), placed 3.87 ns of routing apart. On the device that path lies inside the I/O cell. The core path ran from the learned entries through the claim compare and the carry chain of `claims & (claims - 1)` into the descriptor, and the Ethernet path from the access state decode to the reset of the answer register.

```
ERROR: Max frequency for clock 'node_clk[5]': 115.53 MHz (FAIL at 120.00 MHz)
clk-to-q  0.46  0.46 Source g_node[5].u_node.u_capture.g_line[0].u_iddr.u_fall.Q
routing  3.87  4.33 Net g_node[5].u_node.u_capture.g_line[0].u_iddr.fall (86,60) -> (60,20)
```

### Run 5: I/O cell model, claim logic, answer flag

The `IDDRX1F` model now has one rising-edge flip-flop per output, which is where the I/O cell launches its outputs into the fabric. The entry-valid and lock flags are registered beside the claim logic, and the one-hot test is two 4-bit tests without a carry chain. A new entry or a change of a synchronized lock flag therefore counts one core cycle later, while a forget still clears at once. The node unit answers from a flag of its own instead of the state decode.

All node clocks passed on all three seeds and the core passed on seeds 2 and 3. On seed 1 the core path was the margin minimum, whose register was placed 2.75 ns of routing away from its own compare. The Ethernet path on seed 1 was the spy memory read. The block RAM without its output register takes 5.05 ns from clock to data.

```
clk-to-q  5.05  5.05 Source g_node[7].u_node.u_spy.g_inferred.memory.0.1.DOB0
routing  1.77  6.81 Net g_node[7].u_node.spy_rd_data[9] (37,46) -> (54,42)
```

### Runs 6 and 7: register decode over two cycles, margin update split

Run 6 decoded the node register page and a one-hot offset in one cycle and formed the selects and both candidate read values in the next. The core then failed on seed 2 on the margin minimum again (3.44 ns and 2.91 ns of routing around one compare), and the Ethernet clock on the aligner register decode (a 12-bit compare per register, seven LUTs). In run 7 the margin minimum is compared in one cycle and written in the next, which is safe because a reader sees word 15 at most once in 16 cycles, and the aligner registers decode the offset to one-hot in a cycle of their own. The flow now hands the cell library to `read_slang` with `-v`, so that block RAM tiles instantiated in the RTL keep their parameters.

Node and core clocks passed on both seeds. The Ethernet clock was left at the spy memory read (142.61 MHz and 144.78 MHz).

### Run 8: write strobes and status codes

The node unit now raises a one-cycle strobe for each plain write in the cycle before it acts, in place of the priority chain over the register selects. In the same change every error answer carries its status in `reg_rdata` (1 for a unit in reset, 2 for a refused access), as the register bus requires. This run is the current source.

```
Info: Max frequency for clock 'node_clk[7]': 140.96 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_core': 139.10 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock     'clk_eth': 145.41 MHz (FAIL at 166.69 MHz)
clk-to-q  0.46  0.46 Source request_addr_TRELLIS_FF_Q_15.Q
setup  0.00  6.88 Source g_node[0].u_node.request_offset_TRELLIS_FF_Q_6.CE
1.08 ns logic, 5.79 ns routing
```

The Ethernet path is now the request bus itself. One register at the subsystem boundary drives the unit select and the request capture of eight node units, and 5.79 ns of the 6.88 ns is routing.

### Spy memory with the block RAM output register

To see what remains behind the spy read, the sources of runs 7 and 8 were built once more on seed 1 with the spy memory switched to the output-registered block RAM tiles that the common RAM module is gaining. These copies are not part of the repository.

| Source | Ethernet | Limiting path |
|---|---|---|
| run 7 | 148.02 MHz | node register write decode (priority chain into the delay enables, 6.76 ns) |
| run 8 | 147.06 MHz | command issue (`wait_count`, crossing busy flags, state update, 6.80 ns) |

### Summary

The node figure is the worst of the eight node clocks. Seeds are separated by a slash.

| Clock | Target | Run 3 | Run 4 | Run 5 | Run 6 | Run 7 | Run 8 |
|---|---|---|---|---|---|---|---|
| node | 120 MHz | 115.04 | 115.53 / 132.00 / 137.38 | 147.17 / 143.47 / 139.22 | 141.36 / 137.06 | 140.81 / 132.22 | 140.96 / 143.08 |
| core | 120 MHz | 114.48 | 111.53 / 107.33 / 119.83 | 117.08 / 130.24 / 123.82 | 136.61 / 109.00 | 135.39 / 131.94 | 139.10 / 134.07 |
| Ethernet | 166.7 MHz | 110.60 (at 125) | 123.92 / 133.33 / 115.19 | 146.80 / 141.88 / 132.50 | 138.81 / 137.31 | 142.61 / 144.78 | 145.41 / 132.87 |

The node and core targets are met on both seeds of run 8. The Ethernet target is not met, and its best figure is 145.41 MHz. Three paths stand in the way, each about 7 ns against 6.0 ns:

1. The spy memory read. It needs the output register of the block RAM, which belongs to the common RAM module.
2. The request bus fan-out from the boundary register to eight node units. A registered select per unit, placed with its unit, is the next step.
3. The command issue in the node unit, which appears once the first two are gone.

No source change of runs 4 to 8 moves the event stream. `make tb-full` measured at most 205,083 ps from pin to pin over the eight `latency` cases, the same as before these runs.

### Top-level runs on the run 8 source

`make tb-smoke` passed `smoke` (4054 records, 2414 good, 463 flagged, 0 wrong) and `calibration`, and failed `registers`, where a write to unit 0 was answered with a response of the wrong length. Before the status codes were added the same case also failed on node 2, whose refusals in reset came back as status 2. `make tb-full` passed 19 of 22 cases, with 94.0 % line coverage. The seventeen cases of the earlier list all passed. `registers`, `reset_access` and `readout` failed. In `reset_access` the failing answers came from units 1 and 3, while node 5 refused 59 accesses during its reset and unit 4 refused 34 during the system reset, all with status 1. In `readout` no datagram was received. None of these failures involves an input unit, and they were left to the owners of those units.

### Run 9: the current source at 187.5 MHz

The target of the Ethernet clock was raised to 187.5 MHz (5.33 ns), and the source as it stood after run 8 and the per-node request register was placed and routed on seeds 1, 2 and 3 side by side. Node and core clocks passed on all three seeds. The Ethernet clock failed on every seed at the spy memory read, whose block RAM has no output register and takes 5.05 ns from clock to data.

```
ERROR: Max frequency for clock     'clk_eth': 137.31 MHz (FAIL at 187.51 MHz)
clk-to-q  5.05  5.05 Source g_node[2].u_node.u_spy.g_inferred.memory.0.3.DOB1
routing  2.24  7.28 Net g_node[2].u_node.spy_rd_data[28] (73,22) -> (53,40)
```

### Runs 10 to 12: spy output register, bus stages, access pipeline

Each run placed and routed seeds 1 to 3 and fixed the paths that the previous one showed.

- Run 10. The source also holds the master copies of the settings under `rst_eth_board` (then a known issue of the README). The spy memory uses the output-registered block RAM tiles of `ram_sdp`, so the word reaches the fabric from the RAM's own register. The request takes one more register stage per node unit, in which the unit select is decoded, and the answer of each node unit one register stage on its way to the merge. The command issue flag is registered. The Ethernet clock rose to between 157.9 and 179.7 MHz. What remained was the command wait count, whose 6-bit compare fed the access state through six LUTs (seeds 1 and 3), and the registered select, which still drove the clock enable of the node unit's request capture 3.78 ns away (seed 2).
- Run 11. The wait count has a seventh bit that marks the end of the wait, and the node unit takes the bus in every idle cycle, so the select drives no clock enable. The limits moved to the answer decision in `EXECUTE` (five LUTs from the spy-busy flag to `answer_data`) and to the 11-way status read multiplexer (five LUTs into `status_read_held`).
- Run 12. A `JUDGE` state between `SELECT` and `EXECUTE` forms the error flags, the next state and the read value from registered terms, and the status read is selected in two registered halves. Seeds 2 and 3 met 187.5 MHz. Seed 1 was limited by the node's Ethernet reset, which reached the reset of the new answer stage near the boundary over 5.06 ns of routing.

Runs 10 and 11 were made with a `ram_sdp` whose 9-bit tiles, used in the 2048-word mode, took only bits 0 to 8 of each 18-bit column. The spy memory then kept two of its four tiles (48 instead of 64 `DP16KD` in synthesis), which showed the fault. `ram_sdp` was fixed before run 12 and is checked by `tb/input/spy_ram_tb.sv` (see the unit testbench below). The figures of runs 10 and 11 come from that smaller netlist. The run 8 experiment above used the same tiles and may have been affected in the same way.

```
Info: Max frequency for clock     'clk_eth': 188.43 MHz (PASS at 187.51 MHz)
Info: Max frequency for clock     'clk_eth': 191.24 MHz (PASS at 187.51 MHz)
ERROR: Max frequency for clock     'clk_eth': 170.07 MHz (FAIL at 187.51 MHz)
routing  5.06  5.52 Net g_node[5].node_select_LUT4_D_Z_LUT4_Z_1_D[0] (50,90) -> (68,15)
Sink g_node[5].answer_rdata_node_TRELLIS_FF_Q_13.LSR
```

### Runs 13 to 15: no reset on the bus stages, registered answer merge

Run 13 removed the reset from the answer registers of the node unit and from the request and answer stages, which are held quiet by the reset of their neighbours. It placed worse on all three seeds, each limited by a different route across the die: the answer merge from a node's stage to the boundary (seed 1, 5.07 ns of routing), the clock enable of the settings crossing's 133-bit hold register (seed 2, 4.66 ns), and the joint reset of the same crossing (seed 3, 5.48 ns).

Run 14 added a second answer stage per node. Seed 2 met the target, but on every seed the limit was still the answer merge, a route of 2.1 to 3.4 ns from a node's last stage into an OR tree of three LUTs. The placer left the OR tree between the nodes rather than beside the boundary.

Run 15 merges the answers in two registered levels of one LUT each (nodes 0 to 3, nodes 4 to 7, and the aligner with the two local answers). Seeds 1 and 2 met 187.5 MHz, limited inside a node unit by the answer formed in `EXECUTE` (four LUTs, 3.9 ns of routing). Seed 3 missed, limited by a plain route of 5.08 ns from the boundary request register to the first request stage of node 7, with no logic on it.

```
Info: Max frequency for clock     'clk_eth': 192.68 MHz (PASS at 187.51 MHz)
Info: Max frequency for clock     'clk_eth': 193.95 MHz (PASS at 187.51 MHz)
ERROR: Max frequency for clock     'clk_eth': 180.60 MHz (FAIL at 187.51 MHz)
routing  5.08  5.54 Net request_wdata[16] (95,28) -> (48,75)
Sink g_node[7].node_wdata_TRELLIS_FF_Q_17.M
```

### Summary of runs 9 to 15

The node figure is the worst of the eight node clocks. Seeds 1, 2 and 3 are separated by slashes.

| Clock | Target | Run 9 | Run 10 | Run 11 | Run 12 | Run 13 | Run 14 | Run 15 |
|---|---|---|---|---|---|---|---|---|
| node | 120 MHz | 141.86 / 136.50 / 139.74 | 143.80 / 141.64 / 131.79 | 139.88 / 143.55 / 144.99 | 142.53 / 139.59 / 140.92 | 142.25 / 138.31 / 142.23 | 131.18 / 145.50 / 135.74 | 140.10 / 129.58 / 136.59 |
| core | 120 MHz | 135.59 / 140.63 / 126.37 | 130.11 / 134.97 / 133.99 | 133.62 / 139.90 / 140.75 | 134.86 / 135.65 / 142.80 | 128.14 / 138.66 / 138.66 | 136.00 / 128.34 / 135.57 | 135.94 / 137.67 / 136.04 |
| Ethernet | 187.5 MHz | 137.31 / 132.08 / 141.38 | 179.66 / 157.88 / 164.80 | 174.83 / 182.78 / 180.93 | 170.07 / 188.43 / 191.24 | 162.52 / 167.93 / 153.68 | 168.89 / 188.68 / 176.46 | 192.68 / 193.95 / 180.60 |

Run 15 is the current source. It meets every clock on seeds 1 and 2 and misses the Ethernet clock on seed 3 (180.60 MHz). Seed 4, placed and routed afterwards, also meets every clock (Ethernet 190.40 MHz, core 136.24 MHz, worst node 142.05 MHz), limited by the 16-way delay read select (four LUTs, 5.25 ns). Every miss of runs 12 to 15 is dominated by 4.5 to 5.5 ns of routing between the boundary and a node unit placed far across the die, with at most three LUTs on the path. Out of context nothing holds a node unit near its bank, so each seed spreads the eight units differently. Another register stage on the request side would cover seed 3's path, but no such run was made.

After placement in run 15 (seed 1) the subsystem uses 17,479 `TRELLIS_COMB` (21 %), 22,113 flip-flops and 64 `DP16KD`. Synthesis gives 13,379 LUT4 and 21,857 flip-flops against 13,095 and 20,244 for run 9.

The changes of runs 10 to 15 add register cycles to the register bus only. Node reads are answered after 13 Ethernet cycles instead of 8 and aligner reads after 7 instead of 6, well inside the 900 that the bus allows. The event stream is not touched, and the latency printed by `make input-tb` is unchanged (74.83 ns).

The top-level testbench was built on the run 15 source with the rest of the tree as it stood (Verilator, `-j 2`) and ran the `smoke` and `registers` cases, with `rst_eth_board` of the subsystem left unconnected in `merger_top`. `smoke` passed (4054 records, 1171 good, 904 flagged, 0 wrong). `registers` failed on one operation, a read of unit 1 offset 3 that returned 0 where 6 was expected. Unit 1 is outside the subsystem and was being changed at the same time, and every access to units 4 to 15 in that case was answered as expected. `calibration`, `reset_core` and `make tb-full` were not run.

### Run 16: a third request stage per node

Commit 8e3704a, the register bus of release 2.1. Run 15 proposed one more register stage on the request side for seed 3, whose limit was a plain route of 5.08 ns from the boundary request register to node 7's first request stage. Each node now takes the request through three kept registers. The first (`far_request`, `far_addr`, `far_write`, `far_wdata`) has only the boundary behind it and the second stage ahead of it, so the placer can put it halfway between. It also samples the node's status flag, because a request now passes one more register before the node unit judges it (resets chapter of the specification). `make input-tb` gave 41 passed, 0 failed, with node reads answered after 14 Ethernet cycles, `SPY_DATA` after 16 and `COMMAND` writes after 80.

`make input-ooc INPUT_SEED=n`, routed figures in MHz:

| Clock | Target | Run 15 seed 1 | Run 16 seed 1 | Run 15 seed 2 | Run 16 seed 2 | Run 15 seed 3 | Run 16 seed 3 | Run 15 seed 4 | Run 16 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| Ethernet | 187.5 | 192.68 | **185.60** | 193.95 | **175.44** | **180.60** | 193.54 | 190.40 | 190.11 |
| core | 120 | 135.94 | 135.41 | 137.67 | 128.82 | 136.04 | 120.96 | 136.24 | 134.83 |
| node, worst | 120 | 140.10 | 140.10 | 129.58 | 139.14 | 136.59 | 143.14 | 142.05 | 140.67 |

```
Info: Max frequency for clock    'clk_core': 120.96 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock     'clk_eth': 193.54 MHz (PASS at 187.51 MHz)
input-ooc: every clock meets its target
```

Run 16 meets the Ethernet target on seeds 3 and 4 and misses it on seeds 1 and 2, so the attempt moved the limit and did not remove it. Seed 3 now meets the Ethernet target. Its limit moved into node 0, the answer formed in `EXECUTE` (5.17 ns, 3.88 ns of routing), which also limits seed 4 (node 5, 5.26 ns) and limited seeds 1 and 2 of run 15. The boundary-to-node route no longer appears among the worst Ethernet paths of seeds 3 and 4. The core clock of seed 3 keeps 0.8 % of margin, limited by the aligner's `entry_valid` of node 7 to the enable of the aligner's own copy, two routes of 2.65 ns across the die. Out of context nothing holds the node units at their banks, so this route depends on where each seed puts node 7, and the path is not in the register bus.

Seed 1 now misses the Ethernet target (185.60 MHz against 192.68 MHz in run 15). Its limit is a reset route inside one node: node 6's own Ethernet reset register, placed at (87,74), to the clear of a request register of node 6's unit at (46,30), 4.57 ns of routing with no logic. The node's reset register drives every Ethernet-domain flip-flop of its unit and, since this change, its settings reset, and out of context the unit spreads far enough that one register cannot be beside all of it. Taking the reset off the request registers that `IDLE` loads in every idle cycle would shorten that net, but it was not tried.

Seed 2 misses as well (175.44 MHz against 193.95 MHz in run 15), inside node 7: from the valid flag of the node's status crossing to `arm_issued`, 5.70 ns with 4.20 ns of routing. That flag gained a load in this run, the status sample of the node's first request stage, which is placed towards the boundary and pulls the flag away from the node unit's own logic. Sampling a registered copy of the flag instead would leave the crossing's register to the node unit. It was not tried, because its top-level reset cases could not be run again in time.

```
Info:   clk-to-q  0.46  0.46 Source g_node[6].rst_eth_node_TRELLIS_FF_Q.Q
Info:    routing  4.57  5.03 Net g_node[6].node_select_LUT4_C_Z_LUT4_Z_1_D[0] (87,74) -> (46,30)
Info:      setup  0.36  5.39 Source g_node[6].u_node.request_data_TRELLIS_FF_Q_10.LSR
ERROR: Max frequency for clock     'clk_eth': 185.60 MHz (FAIL at 187.51 MHz)
```

Out of context the boundary request register has no port to stay beside, and the eight node units are spread by the placer, not by their banks. In the full device the boundary sits between the port's bus copies and the aligner, and every node unit is held beside its bank by its I/O cells, so the length of each boundary-to-node route is set by the floorplan. That route is a plain register-to-register route in three hops, each of which must meet the 8 ns of the full device's Ethernet clock. The out-of-context figure at 187.5 MHz therefore bounds the logic of each hop but says little about the routes. In the full device no `clk_eth` limit of run 13 lay in the input subsystem, and neither did that of the full-device seed 3 on commit 512432e (138.47 MHz, limited in the Ethernet port), whose input subsystem differs from 8e3704a only by the status sample.

### What the out-of-context run times

Timed, in each node clock: every fabric path from the two flip-flops that stand for an `IDDRX1F` through word forming, the CRC, the buffer and spy writes, and the delay stepper up to the flip-flops that drive `MOVE`, `DIRECTION` and `LOADN`. In the core and Ethernet clocks every path inside the subsystem is timed, block RAM and distributed RAM ports included.

Not timed out of context:

- the pad, the input buffer and `DELAYF` up to the `IDDRX1F` sampling edges. The flow gives nextpnr no input delay, and the sampling point is set at run time by the delay scan,
- the falling-edge sample and its retiming inside the `IDDRX1F`,
- the `DELAYF` control pins, because the cell is a wire here. `DIRECTION` settles a full node cycle before `MOVE` by design,
- the route from each I/O cell at the bank edge into the receiver. Out of context the two flip-flops are placed freely beside the receiver logic, so this route is shorter than on the device,
- paths between clocks, which are not constrained and are bounded by the crossing check of the release run,
- hold, which nextpnr does not report in this flow.

A small placed design with one `DELAYF` and one `IDDRX1F` on a node pin showed that nextpnr times the I/O cell outputs into the fabric (0.50 ns from clock to `RXDATA1`) and checks the `MOVE` setup at the I/O cell once the cells sit on pads. The route from the bank into each receiver must therefore be read from the full-chip run.

### Checks of the flow

`make input-ooc` fails when nextpnr does not finish, when the log holds no routed timing figures and when a clock misses its target. Each was seen to fail: a truncated netlist gave "nextpnr did not finish", a netlist without flip-flops gave "no routed timing figures in the log", and runs 6 to 8 gave "a clock misses its target".

## Full-device register bus route

In the full device every node unit is held beside its bank, so the register bus route from the boundary to each node unit and back is set by the floorplan. `constraints/route_boundary.py` times that route on a routed netlist in a further nextpnr run, hop by hop for each of the eight node units. Each figure is the worst clk_eth register-to-register path of the hop: clock-to-output, LUTs, routing and setup, from the routed delay of every net and the Trellis speed-grade 7 cell figures, the same delays that the crossing check uses (`constraints/routed_timing.py`). `scripts/check_boundary_routes.py` fails a hop over the 8 ns clk_eth period (`constraints/boundary_routes.tsv`), a missing or malformed table, and, with `--report`, a hop longer than nextpnr's own worst clk_eth path. Every routed seed of `make pnr`, `make pnr-seeds` and `make release` runs both. `make boundary-routes` runs them again on the routed seeds in the build folder and fails a seed without a routed netlist.

| Hop | Start | End |
|---|---|---|
| `request-far` | boundary request registers (`request_valid`, `request_write`, `request_addr`, `request_wdata`) | first stage (`far_request`, `far_write`, `far_addr`, `far_wdata`) |
| `far-node` | first stage | second stage (`node_request`, `node_ready`, `node_unit_number`, `node_write`, `node_offset`, `node_wdata`) |
| `node-select` | second stage | third stage (`node_select`, `select_ready`, `select_write`, `select_offset`, `select_wdata`) |
| `select-unit_request` | third stage | node unit's request registers (`access`, `request_ready`, `request_write`, `request_offset`, `request_data`) |
| `unit_status-far` | node unit's status flag (`u_status.dst_valid`) | `far_ready` of the first stage |
| `unit_answer-return` | node unit's answer (`reg_ack`, `reg_error`, `reg_rdata`) | first answer stage (`return_*`) |
| `return-answer` | first answer stage | second answer stage (`answer_*_node`) |
| `answer-group` | second answer stage | answer merge (`group_ack`, `group_error`, `group_rdata`) |
| `group-reg` | the merge registers that the node's answer reaches | boundary answer (`reg_ack`, `reg_error`, `reg_rdata`) |

### Run 20 figures

`make boundary-routes` (script of c011d9c) on the routed netlists of full-device run 20 (commit 1d0d117, `make pnr-seeds`, `runs/pnr/README.md`), whose input subsystem is that of the current source. The table gives the worst node unit of each hop on each seed, as delay (routing) in ns. Every hop of every node is within 8 ns on all four seeds (72 passed, 0 failed per seed).

| Hop | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `request-far` | 5.65 (5.19), node 4 | 5.88 (5.42), node 7 | **6.14** (5.68), node 7 | 5.99 (5.53), node 4 |
| `far-node` | 5.10 (4.64), node 6 | 3.67 (3.21), node 7 | 5.22 (4.76), node 6 | 3.47 (3.01), node 6 |
| `node-select` | 5.06 (4.60), node 6 | 3.27 (2.40), node 4 | 3.60 (3.14), node 6 | 3.31 (2.43), node 6 |
| `select-unit_request` | 5.01 (4.34), node 5 | 4.30 (3.63), node 2 | 4.88 (4.21), node 5 | 4.65 (3.98), node 5 |
| `unit_status-far` | 3.33 (2.87), node 6 | 2.04 (1.58), node 2 | 2.16 (1.70), node 4 | 2.29 (1.83), node 0 |
| `unit_answer-return` | 3.96 (3.50), node 3 | 4.04 (3.58), node 5 | 4.25 (3.79), node 5 | 3.93 (3.47), node 3 |
| `return-answer` | 4.71 (4.25), node 5 | 4.15 (3.69), node 6 | 4.35 (3.89), node 7 | 3.77 (3.31), node 7 |
| `answer-group` | 3.80 (3.13), node 5 | 3.69 (3.02), node 3 | 3.83 (3.16), node 7 | 3.02 (2.35), node 5 |
| `group-reg` | 4.17 (3.50), nodes 0 to 3 | 4.47 (3.80), nodes 0 to 3 | 4.62 (3.96), nodes 0 to 3 | 4.09 (3.42), nodes 0 to 3 |

The longest hop on every seed is the first, from the boundary request register to the first stage of node 4 or node 7, a plain route with no LUT. It leaves 1.86 to 2.35 ns of the period. The placer does not put the first stage halfway. On all four seeds the centre of each node's first stage lies within 8 tiles (row plus column) of its second stage and 28 to 72 tiles from the boundary registers, so the first hop carries nearly the whole distance from the boundary to the node unit. The worst `request-far` figure of every seed is above the 5.33 ns of the out-of-context target, so at that target the route would miss in the full device as well. The full device's bar is the 8 ns period.

```
check_boundary_routes: hop                   node 0  node 1  node 2  node 3  node 4  node 5  node 6  node 7  bound (ns)
check_boundary_routes: request-far             4.53    3.41    5.93    4.42    5.85    5.88    5.76    6.14  8
check_boundary_routes: request-far worst node 7 6.14 ns (5.68 ns routed) from inputs.request_wdata_TRELLIS_FF_Q_26 to inputs.g_node[7].far_wdata_TRELLIS_FF_Q_26.M
check_boundary_routes: worst hop 6.14 ns within nextpnr's worst clk_eth path, 9.41 ns from ethernet.u_rx_frame.field_TRELLIS_FF_Q_6 to ethernet.u_rx_frame.icmp_active_TRELLIS_FF_Q
72 passed, 0 failed
```

nextpnr's report lists only the worst path of each clock, and on no seed of run 20 is that path on this route, so no figure of the route could be compared with nextpnr path for path. Instead the same walk was run from the start to the end cell of nextpnr's worst clk_eth path on each seed, and it gave nextpnr's figure to the picosecond: 6.934, 6.988, 9.407 and 7.613 ns on seeds 1 to 4, with the same routed parts (5.018, 6.112, 7.759 and 5.697 ns). The largest hop of each seed (5.65, 5.88, 6.14 and 5.99 ns) is below that path, which the checker's `--report` comparison confirms on every seed.

### Release 2.1 run

The release run of 2081a7a (run 22 of `runs/pnr/README.md`) wrote the same four tables byte for byte, because its routed netlists are those of run 20. `check_boundary_routes` passed 72 of 72 hops on every seed inside `make pnr-seeds`.

### Checks of the route check

Each failure was seen once. A copy of seed 1's routed netlist with the flip-flops of node 3's `node_offset` renamed made `route_boundary.py` stop with "no flip-flops of inputs.g_node[3].node_offset in the routed netlist" (nextpnr exit status 125, no table written). A copy of the script that looks for a hop from the status flag to the answer stage stopped with "node 0: no path from unit_status to return". `make boundary-routes` with an empty build folder failed every seed with "no routed netlist", and with the `request-far` bound set to 5.5 ns it failed seed 1 on node 4 (71 passed, 1 failed). `make pnr-only SEED=1` on run 20's seed 1, with placement and routing found up to date, ran the new step after the crossing and window checks and passed (72 passed, 0 failed). `make boundary-routes-test`, in CI, runs the checker on seed 1's table (`tests/cases/boundary/`): the table passes, and a truncated table, a hop edited to 8.12 ns, a short line, an unparsed figure, a hop without endpoints, a duplicate row, a renamed hop and a missing table each fail, as do a report whose worst clk_eth path is shorter than the worst hop, a report that times the same path 0.15 ns apart and a report without critical paths. With the checker changed to allow 1 ns over the bound, the test itself fails on the edited hop (13 passed, 1 failed).

## Resources

Figures from `synth_ecp5 -nowidelut`. The per-unit rows come from separate runs on the run 1 source, and the whole-subsystem row from run 8. A `CCU2C` is two LUT4s of carry logic, and a `TRELLIS_DPR16X4` is a 16 x 4 distributed RAM.

| Unit | Estimate | LUT4 | CCU2C | FF | EBR | DPR16X4 |
|---|---|---|---|---|---|---|
| Node receiver (one, without spy and playback) | 1,500 LUTs, 2 EBR | 387 | 112 | 388 | 0 | 20 |
| Node unit (one: capture, receiver, spy, playback, registers and crossings) | 1,950 LUTs, 10 EBR | 1,061 | 138 | 1,590 | 8 | 20 |
| Event aligner | 2,800 LUTs, 0 EBR | 3,648 | 120 | 5,068 | 0 | 0 |
| Aligner registers and crossings | | 157 | 0 | 341 | 0 | 0 |
| Whole subsystem | 18,400 LUTs, 80 EBR | 13,071 | 1,227 | 19,724 | 64 | 160 |

After placement in run 8 (seed 1) the subsystem uses 17,155 of 83,640 `TRELLIS_COMB` (20 %), 19,980 flip-flops and 64 of 208 DP16KD. Runs 4 to 8 added 1,245 flip-flops in synthesis. The alignment buffers (32 x 32 words and two tags per receiver) fit in distributed RAM, so the 16 EBR estimated for them are not used. The spy and playback memories take the estimated 64 EBR. The aligner is about 1,100 LUTs above its estimate, mostly in the eight 32-bit word crossbars between the readers and the assembly stages and in the eight CRC checkers on the read side.

## Unit testbench

`make input-tb` first runs `tb/input/spy_ram_tb.sv` in Icarus, which writes 2048 random words into `ram_sdp` in the spy configuration (32 bits, 2048 words, output register) built from the `DP16KD` model, and reads each back. It then builds the subsystem testbench with Verilator (`--timing`) and runs two node models (one at an even and one at an odd half-word offset), the other six nodes held in reset.

The last run, on the run 15 source, ended with `1 passed, 0 failed` for the RAM and `41 passed, 0 failed` for the subsystem. The first two checks read the status code of an access to a node in reset (1) and to a missing unit (2). The testbench prints the register answer times, which were 7 Ethernet cycles for the aligner, 13 for a node register, 15 for `SPY_DATA` and 79 for a `COMMAND` write. The latency printed for node 0 at the read delay chosen by the margin rule (12) was 74.83 ns (5.99 core cycles) from the last sampling edge to the start of J + 4, which agrees with (D + 18) T - C.

The later steps of the testbench check the resets and the spy:

| Step | What is checked |
|---|---|
| spy capture on node 0 | arm in mode 0, wait for done, then 16 `SPY_DATA` reads from the trigger address against the words in the memory model |
| Ethernet reset alone | non-default values in all 20 settings of nodes 0 and 1 and a read delay of 12, then `rst_eth` for 1.5 us in mid-traffic. In every node and core cycle the applied settings (`settings_held` and its valid flag in each node, read delay and playback in the core) must equal the written ones. Events must keep their timing and content. A request in the first Ethernet cycle after the release must be answered (status 1), and every setting is read back |
| node 0 reset alone | the node's applied settings equal the written ones again once the first copy arrives, and the node locks again |
| board reset | every setting reads back at its reset value, and both nodes and the core apply the reset values |

To see the checks fail, copies of the RTL were changed and run against the same testbench:

| Change | Result |
|---|---|
| the hunt never tries the odd offsets | 9 checks failed (node 1 lock, offset, learning, content) |
| jets flagged one cycle early | 3 checks failed (event timing and content) |
| learned orbit offset with the wrong sign | 2 checks failed (good events after the relock) |
| core-side CRC and BCN check disabled | no check failed |
| status 2 for a node in reset and no code for a missing unit (run 8 source) | 2 checks failed (both status checks) |
| `rtl/input` as committed before the settings change, with the run 15 testbench | 8 checks failed: the first-cycle request got no answer, the applied settings changed in 1039 node cycles and 1040 core cycles, 512 event timing errors, all 40 node settings and the read delay read back at their defaults, node 0 re-applied defaults after its reset |
| `SPY_ADDRESS` not advanced by a `SPY_DATA` read | 1 check failed (15 of 16 spy words wrong) |
| `ram_sdp` as committed before run 12 (the 9-bit tiles took bits 0 to 8 of each 18-bit column) | `spy_ram_tb`: 2048 of 2048 words wrong, `0 passed, 1 failed` |

The core-side check change is not caught, because this testbench has no frame that arrives inside the collision window of the buffer, where only the core-side check can flag it. That case (protocol test 2) is left to the top-level testbench. The playback memory and the core reset are not exercised here, and the reset tests use two running nodes only.
