# Full-device place and route

Each run places and routes the whole design with `make pnr-seeds` (yosys `synth_ecp5 -nowidelut`,
then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7 --placer static`, four seeds side by
side, one core each). No allow-fail or allow-unconstrained option is used.

## Run 1, commit 22f712a

The first complete design, with the RTL file list regenerated as committed next in f2ffdf7. Seeds
2, 3 and 4 met every clock but the Ethernet clock, hold included. Seed 1's router was still
converging when the other three finished, and its figures are added below when it ends.

| Clock | Target MHz | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core | 80 | 95.49 | 103.18 | 97.19 |
| clk_bunch | 40 | 144.34 | 142.25 | 146.35 |
| clk_link | 120 | 170.24 | 178.06 | 155.96 |
| clk_node[0..7], worst | 80 | 113.24 | 108.12 | 108.13 |
| clk_eth_rx | 125 | 171.09 | 173.85 | 158.81 |
| clk_eth | 125 | **107.83** | **109.84** | **108.15** |
| clk_eth_tx90 | 125 | no interior paths | | |
| hold violations | 0 | 0 | 0 | 0 |
| placement / routing time | | 304 s / 1214 s | 198 s / 979 s | 204 s / 1322 s |

All three seeds fail on the same path, the read multiplexer of a node unit's registers in the
Ethernet clock (seed 3 shown, 9.10 ns, 2.12 ns logic and 6.98 ns routing over eight LUT levels):

```
clk-to-q  0.46  0.46 Source inputs.g_node[7].u_node.request_offset_TRELLIS_FF_Q_6.Q
routing   0.83  1.29 Net inputs.g_node[7].u_node.request_offset[6] (83,23) -> (83,23)
...
routing   1.07  8.77 Net ...spy_mode_LUT4_A_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_D[3] (88,19) -> (88,23)
setup     0.00  9.10 Source inputs.g_node[7].u_node.answer_data_TRELLIS_FF_Q_9.DI
```

The node units sit beside their banks on all four sides of the die, so this multiplexer spreads
over several tiles. Out of context the input subsystem's Ethernet clock also fell short (110.6 MHz
against 166.7 MHz, `runs/input/README.md`), on the register decode. The fix is a register stage
in the node unit's read path, which the register bus allows because an access may take up to
900 cycles.

Every clock crossing in the routed reports is within its bound in `constraints/crossings.tsv`
(`scripts/check_crossings.py`, 35 clock pairs on each of seeds 2, 3 and 4; on seed 3 the worst is 6.65 ns for clk_eth to clk_eth_rx
against 8.0 ns). The bank VREF check on seed 3's configuration passes for banks 6 and 7 and fails
for banks 2 and 3, which carry no referenced input.

Utilization (seed 3) against the customer's unit estimates:

| Resource | Used | Device | Estimate |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and RAM halves) | 39,978 | 83,640 | 47,000 LUTs |
| TRELLIS_FF | 35,404 | 83,640 | |
| DP16KD | 87 | 208 | 129 |
| MULT18X18D | 50 | 156 | 28 |
| Global clocks (DCCA) | 14 | 16 | 14 |
| I/O | 177 | 259 in the package | about 200 |

Per unit, from the out-of-context runs: input subsystem 12,583 LUT4 and 1,225 CCU2C with 64 EBR
(estimate 18,400 LUTs and 80 EBR, the alignment buffers went to distributed RAM), core 14,176 LUTs,
0 EBR and 50 multipliers (15,200, 4 and 28; the table went to distributed RAM for timing and all
24 calibration products are formed in one cycle), link and readout 2,955 LUTs and 21 EBR (4,500
and 29), timing and control 2,388 LUTs and no EBR (4,100 and 4), Ethernet port 4,030 LUTs and 2 EBR
(4,800 and 12).

No placement picture was drawn for this run, because the flow did not yet write the routed
netlist. `make pnr` now writes it and draws `placement.png`.

## Run 2, commit cad31a8

The core's multipliers are placed by `constraints/core_dsp.py`, the node, core, Ethernet and
readout units carry their out-of-context timing fixes, and the register answers carry the status
code. The pre-place script found all 50 multipliers and the 12 jet groups in the full design.
Seeds 3 and 4 finished; seed 1 was still routing and seed 2 was stopped after 25 minutes of
routing with 76,000 arcs left, to free its core for run 3.

| Clock | Target MHz | Seed 3 | Seed 4 | Run 1, best seed |
|---|---|---|---|---|
| clk_core | 80 | 107.07 | 105.43 | 103.18 |
| clk_bunch | 40 | 154.87 | 150.90 | 146.35 |
| clk_link | 120 | 167.00 | 149.43 | 178.06 |
| clk_node[0..7], worst | 80 | 124.55 | 121.79 | 113.24 |
| clk_eth_rx | 125 | 198.26 | 185.84 | 173.85 |
| clk_eth | 125 | **115.33** | **105.47** | **109.84** |
| hold violations | 0 | 0 | 0 | 0 |

The core gained 4 MHz and the node clocks about 10 MHz, but clk_eth still fails, now on two
causes that only show in the full device. On seed 4 the path starts at the single Ethernet reset
register, which fed every Ethernet-domain flip-flop on all four sides of the die:

```
clk-to-q  0.46  core_unit.rst_eth_TRELLIS_FF_Q
routing   4.97  ethernet.u_regs.mdio_start_LUT4_C
...
total     9.48
```

On seed 3 it is the request decode from the input subsystem's boundary register to a node unit
(8.67 ns, of which 7.8 ns is routing). Both fixes went into run 3: every subsystem and every node
unit now synchronizes the Ethernet reset itself, and each node unit takes the request through a
register stage of its own and decodes its select locally.

Every routed clock crossing of seeds 3 and 4 is within its bound (35 pairs each). Seed 4's
configuration packs with `ecppack --compress` (1,235,508 bytes) and unpacks again; the VREF check
on it passes banks 6 and 7 and fails banks 2 and 3, as in run 1. Utilization of
seed 4: 41,830 TRELLIS_COMB, 37,714 TRELLIS_FF, 88 DP16KD, 50 MULT18X18D, 14 DCCA.

The placement of run 2 looks like that of run 5, shown below.

## Run 3, commit 34b48c9

Run 3 had the local Ethernet reset synchronizers and the per-node request registers of the input
subsystem. All four seeds finished, and every clock but clk_eth met its target with no hold
violation.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 107.07 | 110.74 | 108.64 | 107.22 |
| clk_eth | 125 | **108.94** | **105.74** | **104.81** | **120.31** |
| clk_node[0..7], worst | 80 | | 119.83 | 119.90 | 118.18 |

The routed netlist showed that the fix had not reached the device: yosys merges registers with
identical inputs, so the eight per-node request registers and every local reset synchronizer had
been folded back into one copy each (`inputs.g_node[7].node_request` was the only one left).
Seeds 1, 2 and 3 then failed on a new path from the readout stage's staging ring to the Ethernet
port's payload logic (9.2 to 9.5 ns), which sit on opposite sides of the die, and seed 4 on the
link unit's register decode straight from the engine's address register (8.31 ns). On seed 1
the crossing check also failed: the worst clk_eth to clk_eth_rx path, the assertion of the
receive FIFO's joint reset into its synchronizer, took 8.94 ns against the 8.0 ns bound. The
report gives only the worst path of each clock pair, so the check stays conservative and the
Gray-pointer paths of that pair were not seen separately.

Fixes for run 4 and run 5: `keep` on the always blocks of `reset_sync` and of the per-node request
registers (a small test design keeps two identical registers apart with it), a register stage on
the bus towards units 1 to 3 (run 4), and a two-entry register slice between the readout stage and
the Ethernet port (run 5).

## Run 4, commit 8cf5d3f

`keep` on the duplicated registers and a register stage on the bus towards units 1 to 3.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 106.20 | 112.33 | 114.74 | 112.71 |
| clk_eth | 125 | **103.08** | **110.33** | **104.30** | **112.40** |
| clk_node[0..7], worst | 80 | 118.78 | 119.18 | 125.96 | 117.22 |

Every seed failed clk_eth on the link unit's register answer, from the new bus register to
`readout.reg_rdata` (8.9 to 9.7 ns). The status-code checks added to that unit in cad31a8 had
deepened the decode: out of context its Ethernet clock had fallen from 220 MHz to 147 MHz, which
no out-of-context run had been repeated to show. The fix in 08a5bb8 decodes the request into a
registered one-hot select and answers with an AND-OR of the selected value (`make link-ooc`,
seed 1: 215.3 MHz against 188 MHz). It was made after run 5 had started.

## Run 5, commit 1143e17

Run 4 plus the two-entry register slice between the readout stage and the Ethernet port. The
routed netlist keeps the eight per-node request registers and 13 separate reset synchronizer
chains, so `keep` works.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 106.27 | 103.51 | 108.38 | 110.25 |
| clk_bunch | 40 | 140.59 | 147.23 | 148.46 | 140.49 |
| clk_link | 120 | 158.96 | 151.58 | 144.84 | 142.13 |
| clk_node[0..7], worst | 80 | 123.69 | 118.60 | 127.00 | 122.41 |
| clk_eth_rx | 125 | 184.95 | 175.99 | 169.41 | 194.44 |
| clk_eth | 125 | 126.82 | **120.38** | **113.95** | **113.75** |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossings within bound | 35 | 35 | 35 | 35 | 35 |
| placement / routing time | | 366 s / 716 s | 247 s / 660 s | 290 s / 708 s | 275 s / 725 s |

The committed seed 1 meets every clock, hold included, and every crossing is within its bound.
Seeds 2, 3 and 4 still fail clk_eth, all three on the link unit's register answer that 08a5bb8
fixes (8.31 to 8.79 ns from `link_bus_addr` or `link_bus_wdata` to `readout.reg_rdata`). So the
requirement of the committed seed and one of three others is not met on this run, and the fix has
been timed only out of context.

Utilization of seed 1: 41,891 TRELLIS_COMB, 38,444 TRELLIS_FF, 88 DP16KD, 50 MULT18X18D, 14 DCCA.

The picture of this run is no longer kept; run 20 below has the current one. It showed one tile per pixel group, coloured by the unit with the most cells there: node
units blue, aligner and spy memories cyan, core red, readout orange, timing and control purple,
Ethernet port green. The node units sit beside their banks on all four sides, and the core takes
the centre between the two DSP rows that the pre-place script uses. The Ethernet port is placed
at the lower left, away from its RGMII pins in bank 0 at the top, which lengthens its receive
and transmit paths.

## Run 7 (floorplan trial)

Tree state: commit 738822e (the commit of run 6) with the floorplan section of
`constraints/core_dsp.py` added, not committed. The run used a `git archive` copy of 738822e
with only that file replaced, and the synthesized netlist of run 6, whose RTL is identical. Each
variant placed and routed seed 1 with the flags of `make pnr` and one core, and variant B also
seeds 2 and 4.

The pre-place script gave the Ethernet port (`ethernet`, readout sender included) a region beside
bank 0, grown from the top edge across columns 2 to 43 until it held twice the LUT4 and flip-flop
sites of the port: rows 1 to 26, 3,742 LUT4 and 3,847 flip-flops in 7,728 sites each, 2 of 18
block RAMs. Four variants also gave regions to the node units and the core:

| Variant | Regions | Outcome |
|---|---|---|
| A | Ethernet, 8 node units beside their banks, core in columns 23 to 91 and rows 23 to 69 | stopped after 71 min, 64 of them in the final strict legalisation |
| C | Ethernet and the 8 node units | stopped after 23 min, at least 13 of them in the final strict legalisation |
| D | as C, spy memories left free | stopped after 24 min, about 19 of them in the final strict legalisation |
| E | Ethernet, and only the node-clock flip-flops of each node unit | stopped after 14 min, at least 9 of them in the final strict legalisation |
| B | Ethernet only | finished, figures below |

The static placer's solver does not see regions. Its legaliser then searches at random around
each cell's solved position with a slowly growing radius and tests every candidate against the
region and the slice rules, and with any node region it did not finish. The Ethernet region alone
legalised within 7 minutes of the start. Leaving the spy memories free (D) or constraining only the
node-clock flip-flops (E) did not help, so neither the block-RAM count nor the mix of clocks in a
node unit explains it, and the cause was not found. Variants A, C, D and E are kept out of
`core_dsp.py`, which now holds the Ethernet region only.

| Clock | Target MHz | Run 7 B seed 1 | Run 7 B seed 2 | Run 7 B seed 4 | Run 6 seed 1 | Run 6 seed 2 | Run 6 seed 4 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 112.76 | 113.83 | 112.66 | 114.88 | 114.57 | 110.53 |
| clk_bunch | 40 | 141.04 | 147.19 | 143.95 | 149.72 | 154.51 | 143.60 |
| clk_link | 120 | 144.68 | 134.92 | 152.88 | 159.97 | 150.33 | 141.06 |
| clk_node[0..7], worst | 80 | 126.06 | 118.91 | 122.67 | 121.37 | 121.05 | 127.32 |
| clk_eth_rx | 125 | 262.33 | 283.29 | 279.25 | 215.05 | 232.50 | 185.36 |
| clk_eth | 125 | **117.30** | **122.55** | **120.12** | **104.11** | 127.75 | **121.77** |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| SA refinement / routing time | | 383 s / 1510 s | 250 s / 962 s | 182 s / 1126 s | 420 s / 1966 s | 522 s / 1962 s | 594 s / 1844 s |

Run 6 is `make pnr-seeds` on 738822e. Its seed 3 was still placing after two hours and is not
in the table. Seeds 2 and 4 of variant B ran side by side after seed 1. The region raised clk_eth
on seed 1 from 104.11 to 117.30 MHz, but lowered it on seed 2 from 127.75 to 122.55 MHz and on
seed 4 from 121.77 to 120.12 MHz. Run 6 had one seed that meets every clock and variant B has
none, so the region made the result worse and is not applied by default: `core_dsp.py` computes
and prints it on every run, and applies it only with `ETHERNET_REGION=1`. Every other clock
still meets its target on all three seeds. In run 6 the worst clk_eth path of every finished seed
was in or into the readout sender, with most of the delay in routing:

```
run 6 seed 1  9.61 ns (routing 7.98)  ethernet.u_readout.fill_slot -> ethernet.u_readout.stage...WRE
run 6 seed 2  7.83 ns (routing 6.12)  ethernet.u_readout.ready -> ethernet.u_readout.ready
run 6 seed 4  8.21 ns (routing 6.71)  readout.u_staging.read_pointer -> ethernet.u_readout.last.CE
run 7 B s1    8.53 ns (routing 6.82)  core_unit.u_regs.wait_cycles -> core_unit.u_regs.reg_ack
run 7 B s2    8.16 ns (routing 6.45)  core_unit.u_status_cdc.dst_data -> core_unit.u_regs.reg_ack
run 7 B s4    8.32 ns (routing 7.30)  inputs.g_node[0].u_eth_reset.arst -> ...u_aligner_registers.u_status.u_dst_reset
```

With the port packed in its region (7,624 of its cells inside, 5 outside), the worst path moved to
the core's Ethernet-side register unit. Its 3,809 cells followed the port to the left and spread
over rows 17 to 66, so two hops of the acknowledge path take 2.26 and 2.00 ns. A region for
`core_unit.u_regs` between the port and the core is the next step and was not run. The placement
HPWL of seed 1 after legalisation was 448,939 against 394,330 in run 6 seed 1. The region also
moved the readout away from the link: the core-to-link record path grew from 4.35 ns (run 6
seed 1) to 6.23 and 6.38 ns on seeds 1 and 2 of variant B, against its 6.5 ns bound.

The crossing walk and `check_crossings.py --report` ran alone on the routed netlists of run 6
seed 1 and of variant B seeds 1, 2 and 4. Each gave 118 passed, 0 failed, and every clock pair of
nextpnr's report matched the walk's worst path. The old check
of `make pnr` failed seed 2 of B on clk_core to clk_link, 7.10 ns against 6.5 ns, which is the
assertion of the link reset into its synchronizer (`clocks.link_aligned` to
`readout.rst_link` LSR). The new check classes it as `reset_sync` with the link period, 8.3 ns.

Not done: seed 3 with the region, any finished seed with the node and core regions, a region
for the core's register unit, and the crossing walk as a post-route step of `make pnr` (it ran
alone on the routed netlists, see the clock crossings chapter). With the region no seed meets
clk_eth, so the release rule is not met on this run.

## Run 8, commit a4b4b48

`make pnr-seeds` on the tree of commit a4b4b48 (RTL, constraints and flow identical to that
commit): the settings and reset work of c8f0575, the core's Et1 placement and registered
acknowledge path of 590047e, the input subsystem's register stages, and the two readout-path
changes of a4b4b48 (registered staging empty flag, pop decided one cycle ahead). No region is
applied. Seed 3, which did not finish placement in run 6, placed in 289 s.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 105.04 | 103.83 | 98.83 | 104.52 |
| clk_bunch | 40 | 151.52 | 159.92 | 151.52 | 153.56 |
| clk_link | 120 | 213.31 | 222.77 | 197.16 | 212.95 |
| clk_node[0..7], worst | 80 | 120.93 | 119.73 | 125.79 | 125.79 |
| clk_eth_rx | 125 | 185.29 | 183.49 | 192.20 | 173.28 |
| clk_eth | 125 | 132.43 | **118.08** | 142.23 | 139.39 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossing check (walk of 87989bb) | | 120 passed | 1 failed | 120 passed | 120 passed |
| SA placement / routing time | | 320 s / 727 s | 262 s / 907 s | 289 s / 914 s | 284 s / 798 s |

Seeds 1, 3 and 4 meet every clock with hold and pass the crossing check, so the committed seed and
two of the three others meet the release rule. Seed 2 misses clk_eth on the link unit's register
answer, from its request register to the answer (8.47 ns, 7.03 ns of it routing):

```
routing  4.91  5.37 Net readout.write_q (49,6) -> (77,69)
setup    0.36  8.47 Source readout.reg_rdata_TRELLIS_FF_Q_6.LSR
```

The readout sender no longer appears among the worst clk_eth paths of any seed. On seed 2 the
crossing check also fails one bound, the assertion of the core reset into the joint reset of the
aligner registers' status copy, 8.30 ns against the 8.0 ns of a reset into the Ethernet clock.

`make pnr` ran the crossing check of a4b4b48, which failed every seed on two faults of the walk:
node 4's lock synchronizer was classed as an unknown crossing, because synthesis credited its
flip-flops to `node_unit`, and the walk missed the path from the core clock to the link divider's
`ALIGNWD` input, which nextpnr reports (3.47 ns against 3.33 ns on seed 3). Commit 87989bb names a
synchronizer by its instance name as well and times the `ALIGNWD`, `RST` and `STDBY` inputs of the
divider and the PLLs. The row of the table above is that walk, run alone on the routed netlists of
this run. The lock synchronizer's input is `locked & ~rst_node`, a gate of two node-clock
registers that both fall on a reset, so it cannot pulse high.

Utilization of seed 1: 42,420 TRELLIS_COMB, 40,212 TRELLIS_FF, 88 DP16KD, 50 MULT18X18D, 14 DCCA,
177 I/O.

The picture of this run is no longer kept; run 20 below has the current one. It showed one tile per pixel group, coloured by the unit with the most cells there: node units blue,
aligner and spy memories cyan, core red, readout orange, timing and control purple, Ethernet port
green. The node units sit beside their banks, the core between the multiplier rows, and the
Ethernet port at the lower left, away from bank 0.

## Run 9, commit cf236fb

The first full-device run of the forward-excluded sums and record layout 2 (core and link of
c77796f, start-up values and the registered lock flag of cf236fb). Seeds 1 and 4 meet every
clock with hold; seeds 2 and 3 miss the Ethernet clock. Every seed passes the routed crossing
check with the joint-reset bound of d1692d1 (133 passed, 0 failed).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 100.62 | 93.76 | 95.86 | 99.92 |
| clk_bunch | 40 | 158.33 | 148.21 | 152.51 | 160.33 |
| clk_link | 120 | 199.36 | 172.03 | 194.02 | 187.41 |
| clk_node[0..7], worst | 80 | 114.36 | 117.63 | 117.22 | 113.19 |
| clk_eth_rx | 125 | 178.86 | 161.37 | 178.25 | 208.33 |
| clk_eth | 125 | 131.25 | **117.25** | **124.01** | 126.68 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

The clk_eth limit of every seed:

| Seed | Limiting path | Delay |
|---|---|---|
| 1 | transmit CRC of the Ethernet frame, `a_byte` to `crc`, 3.87 ns of routing on the first net | 7.62 ns |
| 2 | start-up hold `ethernet.restarting`, placed beside the PHY reset pin, to the reject reason of the protocol engine | 8.53 ns |
| 3 | range check of a `BUSY_THRESHOLD` write in the link unit, from the far bus register `link_bus_wdata` through six gates to `answer_error_q` | 8.06 ns |
| 4 | the same range check as seed 3 | 7.89 ns |

```
Info:   clk-to-q  0.46  0.46 Source ethernet.restarting_TRELLIS_FF_Q.Q
Info:    routing  4.74  5.20 Net ethernet.restarting (108,45) -> (49,81)
...
Info:      setup  0.36  8.53 Source ethernet.u_proto.reply_reason_TRELLIS_FF_Q_1.LSR
Info: 1.44 ns logic, 7.09 ns routing
```

The link unit's answer from its registered select, which limited seed 2 of release 1.0, is no
longer among the worst paths of any seed. Commit f0b59e0 registers the written value's range
check and judges it from that register, and gives the protocol engine a copy of the start-up hold
one cycle later. The release 2.0 run places those changes.

The clk_core limit of seeds 1, 3 and 4 is the forward sum at J+4, from the aligner's frame register
through the adder and the operand select into a tower gain multiplier (9.94, 10.43 and 10.00 ns).
This path starts at the aligner, so the core out of context does not time it. Seed 2 is limited by
the core reset's fan-out into the aligner (`rst_core` to `offset_of`, 9.16 ns of routing,
10.67 ns). The worst, seed 2 at 93.76 MHz, leaves 17 % of margin. Utilization is the same on every seed: 43,536 TRELLIS_COMB, 40,737 TRELLIS_FF,
89 DP16KD, 50 MULT18X18D and 14 DCCA, against 42,420, 40,212, 88, 50 and 14 on seed 1 of release
1.0. The extra block RAM holds the layout bit of every readout entry.

The crossing check on seed 2 of release 1.0's routed netlist, with the joint-reset bound: the
core reset into the Ethernet end of the aligner registers' status copy takes 8.31 ns to the
synchronizer, 0.46 ns through it and 3.72 ns to its farthest flip-flop, 12.48 ns against 16.0 ns
(133 passed, 0 failed). With that bound set to 12.0 ns the check fails, 132 passed, 1 failed.

## Run 10, release 2.0 run, commit d54533c

`make pnr-seeds` of the second invocation of the release 2.0 run (`runs/release/README.md`), from
a clean checkout. Every
seed meets every clock with hold and passes the routed crossing check (133 passed, 0 failed each).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 95.71 | 96.58 | 97.47 | 96.69 |
| clk_bunch | 40 | 155.93 | 144.63 | 155.47 | 155.40 |
| clk_link | 120 | 204.83 | 234.80 | 198.57 | 191.75 |
| clk_node[0..7], worst | 80 | 123.33 | 111.62 | 113.74 | 117.41 |
| clk_eth_rx | 125 | 197.43 | 174.43 | 183.22 | 176.34 |
| clk_eth | 125 | 126.57 | 130.33 | 133.92 | 135.30 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

What limits clk_eth and clk_core on each seed:

| Seed | clk_eth | clk_core |
|---|---|---|
| 1 | unit 1 request decode, `timing_bus_addr` to `timing.refuse`, 7.90 ns | forward sum into a tower gain multiplier, 10.45 ns |
| 2 | unit 3 request decode, `link_bus_addr` (2.52 ns of routing) to `readout.read_refused_q`, 7.67 ns | `inputs.u_aligner.bcn_valid_in` fan-out, 4.76 ns of routing, 10.35 ns |
| 3 | unit 3 request decode, `link_bus_addr` to `readout.answer_in_reset_q`, 7.47 ns | forward sum into a tower gain multiplier, 10.26 ns |
| 4 | unit 1 request decode, `timing_bus_addr` to `timing.refuse`, 7.39 ns | forward sum into a tower gain multiplier, 10.34 ns |

The transmit CRC, the receive hold and the start-up hold of b62c694 and f0b59e0 no longer appear.
The tightest clock is clk_eth on seed 1 with 1.3 % of margin, and the register decodes of units 1
and 3 behind the bus registers are now its limit. The tightest clk_core, 95.71 MHz, leaves 16 %.
In the release run of f8beaf7 (before b62c694) only seed 1 met every clock: seeds 2 to 4 missed
clk_eth (110.57, 123.92 and 117.37 MHz) on the transmit CRC and the receive hold, and seed 3 also
missed clk_core (72.70 MHz) on the forward sum, 13.76 ns from the aligner's frame register
through the adder and a 3.05 ns route into the gain multiplier. That path is placement-dependent
and is not changed by this run's RTL.

```
seed 1: met
seed 2: met
seed 3: met
seed 4: met
4 passed, 0 failed
```

Utilization of seed 1: 43,589 TRELLIS_COMB, 40,761 TRELLIS_FF, 89 DP16KD, 50 MULT18X18D, 14 DCCA,
against 42,420, 40,212, 88, 50 and 14 on seed 1 of release 1.0.

The picture of this run's seed 1 is no longer kept; run 20 below has the current one.

## Run 11, commit 27cd415

The third invocation of the release run. Seeds 2 and 3 meet every clock with hold; seeds 1 and 4
miss clk_eth. Every seed passes the routed crossing check (133 passed, 0 failed).

| Seed | clk_core (80) | clk_eth (125) | clk_eth limit |
|---|---|---|---|
| 1 | 91.58 | **117.72** | unit 1 request decode, `timing_bus_addr` through six gates and 6.58 ns of routing to `timing.refuse`, 8.49 ns |
| 2 | 92.13 | 130.38 | |
| 3 | 92.34 | 133.67 | |
| 4 | 97.20 | **123.03** | threshold range of unit 3, `link_bus_wdata` (3.41 ns of routing) through six gates to `readout.threshold_range_q`, 8.13 ns |

Both limits are register decodes behind the far bus registers, the pattern of the unit 3 answer
before. b60eae7 registers the terms of the unit 1 decode and 5fbd32f splits the threshold range
into two registered halves; yosys proves both modules equal to their previous versions.

## Run 12, commit 5fbd32f

The fourth invocation of the release run (`make release-implementation` from a clean clone).

| Seed | clk_core (80) | clk_eth (125) | Crossings | Result |
|---|---|---|---|---|
| 1 | | | | still routing when the results had to land (13,563 overused wires at iteration 426,000) |
| 2 | 89.76 | 129.42 | 133 passed | every clock met, no hold violation |
| 3 | 94.24 | **124.39** | 133 passed | clk_eth missed by 0.04 ns |
| 4 | 98.12 | 133.05 | 133 passed | every clock met, no hold violation |

Seed 3 is limited by the unit 1 offset decode, `timing_bus_addr` through five gates and 5.91 ns of
routing to `timing.foreign_q` (8.04 ns): the select of an unused offset still needs the whole
case decode with the clock-count range in one cycle. The committed seed 1 had not finished routing
when this session's results had to land, so the release commit has no place-and-route result for
its committed seed; seeds 2 and 4 meet every clock with hold.

## Run 13, release 2.0 run, commit 3bd17be

`make pnr-seeds` of the release run (`runs/release/README.md`), one `make release` invocation from
a clean clone. The committed seed 1 and seeds 2 and 4 meet every clock with hold, seed 3 misses
clk_eth, and every seed passes the routed crossing check, which shows the closure rule on the
release commit (`seed_summary.sh`: 3 passed, 1 failed, target passed).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 82.69 | 85.59 | 94.08 | 94.12 |
| clk_bunch | 40 | 149.93 | 158.73 | 149.70 | 150.51 |
| clk_link | 120 | 177.53 | 199.64 | 193.31 | 220.90 |
| clk_node[0..7], worst | 80 | 89.89 | 108.45 | 103.31 | 108.48 |
| clk_eth_rx | 125 | 173.82 | 178.76 | 170.39 | 173.07 |
| clk_eth | 125 | 134.54 | 136.80 | **121.24** | 141.38 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| routed crossing check | | 133 passed | 133 passed | 133 passed | 133 passed |
| router time | | 1,936 s | 5,930 s | 2,361 s | 7,834 s |

What limits clk_eth and clk_core:

| Seed | clk_eth | clk_core |
|---|---|---|
| 1 | readout FIFO empty flag, `readout.u_staging.ro_rd_empty` through its read-pointer compare back to itself, 7.43 ns (5.36 ns of routing) | forward sum into a tower gain multiplier, 12.09 ns (known issue 6) |
| 2 | unit 1 refusal of an unused offset, `timing_bus_addr` through seven LUTs to `timing.foreign_q`, 7.31 ns | core reset, `core_unit.rst_core` 5.03 ns of routing to the aligner's `forget_all` and on to `offset_of`, 11.68 ns |
| 3 | the same unit 1 refusal, 8.25 ns, of which 6.33 ns routing | forward sum into a tower gain multiplier, 10.63 ns |
| 4 | node 0's Ethernet-side reset register to the reset of node 6's settings, `inputs.g_node[0].u_eth_reset` to `inputs.g_node[6].u_settings_reset` (LSR), 7.07 ns, of which 6.05 ns routing | forward sum into a tower gain multiplier, 10.62 ns |

The second bus register of units 1 and 3 (3bd17be) took the unit 3 decode out of the limits and
the unit 1 decode out of seeds 1 and 4, but on seeds 2 and 3 the refusal of an unused unit 1
offset still limits clk_eth. Its path leaves the second bus register through one LUT beside it and then runs
2.1 ns to the rest of the decode: the placer keeps the register beside the first LUT of the
decode, but not beside the rest.

```
Info:   clk-to-q  0.46  0.46 Source timing_bus_addr_TRELLIS_FF_Q_10.Q
Info:    routing  1.08  1.54 Net timing_bus_addr[11] (59,79) -> (60,80)
Info:    routing  2.14  3.89 Net timing.select_TRELLIS_FF_Q_1_DI_LUT4_Z_C[2] (60,80) -> (95,81)
Info:                          Sink timing.foreign_q_TRELLIS_FF_Q.DI
Info: 1.92 ns logic, 6.33 ns routing
ERROR: Max frequency for clock     'clk_eth': 121.24 MHz (FAIL at 125.00 MHz)
```

clk_core is met on every seed, but with 3.4 % of margin on seed 1, where the forward sum
path of known issue 6 took 6.80 ns of routing, and 7 % on seed 2, where the core reset crosses the
device to the aligner:

```
Info:   clk-to-q  0.46  0.46 Source core_unit.rst_core_TRELLIS_FF_Q.Q
Info:    routing  5.03  5.49 Net rst_core (106,85) -> (75,24)
Info:                          Sink inputs.u_aligner.forget_all_LUT4_C.D
Info: 1.71 ns logic, 9.98 ns routing
```

The router took 1,936 s (seed 1), 5,930 s (seed 2), 2,361 s (seed 3) and 7,834 s (seed 4). Seed 4
spent 88 minutes between iterations 300,000 and 310,000 near 45,000 overused wires, and seed 1 of
run 12 was still routing with 13,563 overused wires at iteration 426,000 when it was stopped. After placement nextpnr estimated clk_eth at 86.8 to 98.2 MHz and clk_core at 64.9 to
76.1 MHz on the four seeds. Why some seeds of this netlist take the router so long has not been
found; the routing times of runs 10 to 12 were not recorded.

Utilization of seed 1: 43,671 TRELLIS_COMB, 40,875 TRELLIS_FF, 89 DP16KD, 50 MULT18X18D, 14 DCCA,
against 42,420, 40,212, 88, 50 and 14 on seed 1 of release 1.0.

`make bitstream` of seed 1 packed 1,289,539 bytes after the referenced-bank step, and `check_vref`
passed (banks 2, 3, 6 and 7 at VCCIO 2.5 V with VREF on, 89 PIOs in 29 tiles compared bit by bit).

The placement picture of run 13 is no longer kept. `scripts/placement_picture.py` draws it again from the routed netlist of `make pnr` on 3bd17be; the picture of run 20 below replaces it.

## Run 14, trial of a flat unit 1 decode, not adopted

`make pnr-seeds` from a clean clone of 3bd17be with one change in `timing_control`: every select
was a compare of the offset's high byte and one of its low nibble, and the refusal an OR of the
selects, instead of the case decode into an encoded select. yosys proved the module equal to the
3bd17be version (`equiv_make`, `equiv_simple`, `equiv_induct`, 3,232 equivalence cells with the
memories mapped), and a copy whose clock-count range took one offset more left 1 unproven;
`make link-tb` passed (34 passed).

| Seed | clk_core (80) | clk_eth (125) | clk_eth limit |
|---|---|---|---|
| 1 | 94.38 | **124.64** | Ethernet reset to the MDIO frame register, 3.85 ns and 2.02 ns routes across the device, 8.03 ns |
| 2 | 88.24 | 141.78 | |
| 3 | 87.39 | 140.96 | |
| 4 | 95.08 | **122.43** | unit 3 refusal, `link_bus_addr` to `readout.read_refused_q`, 8.17 ns (6.25 ns routing) |

The unit 1 decode left the limits of every seed, but the committed seed then missed clk_eth on
the Ethernet reset of the MDIO block and seed 4 on the unit 3 decode. The change was not kept,
because on the release commit the committed seed already meets every clock and the trial does
not. The remaining limits of clk_eth are register-to-register routes of 5 to 7 ns across the
device, which a change of logic depth alone does not remove.

## Run 15, router time on the release 2.0 placements

Run 13 routed for 1,936 to 7,834 s per seed. This run finds where the router spends that time,
using the synthesized netlist of 3bd17be from run 13 and one core per nextpnr run.

**Same placement, both routers.** `nextpnr-ecp5 --no-route --write placed.json` with the flags of
`make pnr` reproduces the placements of seeds 2 and 4 of run 13 exactly (checksums 0x0e2242a2 and
0x9db91fe2, legalised HPWL 479,696 and 469,518, as in their run 13 logs). Placing one seed took
about 13 minutes. Each router then ran on the saved placement with `--no-pack --no-place`. Note
that nextpnr takes the router from the settings stored in the JSON and ignores `--router` there,
so the router2 copy has its stored setting changed. On a reloaded netlist nextpnr also does not
derive the node clocks and `clk_eth_rx` from their pins, so the first router1 run and the router2
run of seed 4 timed them against 12 MHz. The later runs add `FREQUENCY NET` lines for them.

| Seed 4 placement | router1, run 13 | router1, saved placement | router1, saved placement, node clocks constrained | router2, saved placement |
|---|---|---|---|---|
| routing time | 7,834 s | 2,397 s | 1,631 s | stopped after 2,014 s, not converging |
| slowest 10 batches of 1,000 arcs | 5,514 s | 931 s | 246 s | |
| overused wires | | | | 5,066 at best (iteration 13), 12,050 at iteration 28 |
| clk_core (80 MHz) | 94.12 | 92.15 | 91.29 | not routed |
| clk_eth (125 MHz) | 141.38 | 139.65 | 132.36 | |
| clk_bunch (40 MHz) | 150.51 | 154.06 | 154.30 | |
| clk_link (120 MHz) | 220.90 | 220.26 | 220.26 | |
| clk_node[0..7], worst (80 MHz) | 108.48 | 108.18 (timed against 12 MHz) | 107.35 | |
| clk_eth_rx (125 MHz) | 173.07 | 173.07 (timed against 12 MHz) | 174.25 | |
| hold violations | 0 | 0 | 0 | |

On the placement of seed 2 router2 behaved the same way: 68,592 overused wires after the first
iteration, 6,136 at best (iteration 13) and 11,504 at iteration 25, when it was stopped after
27 minutes. Router2 is therefore not adopted, and `make pnr` keeps router1 (`ROUTER`
selects the router).

**Where the overuse lies.** Router2's congestion maps (`--router2-heatmap`) place the overuse in
the centre of the die. At its best iteration 91 % (seed 4) and 92 % (seed 2) of the remaining
overuse lies within columns 30 to 90 and rows 12 to 60, and about half of it (51 % and 47 %) in
the 37 by 19 tiles of columns 42 to 78 and rows 18 to 36. The nets with the most overuse belong to
the aligner (37 % and 35 %) and the core (36 % and 39 %):

```
seed 4, iteration 13: 10,174 overused wire uses, 5,208 in columns 42-78, rows 18-36
  inputs.u_aligner   3,795    core_unit   3,648    readout   1,084    node units   826
  worst nets: core_unit.valid[2] 88, inputs.u_aligner.line[321] 71, core_unit.valid[0] 69,
              readout.entry_read 53, inputs.u_aligner.line[275] 48, inputs.u_aligner.line[229] 45
```

Those tiles hold the aligner's word crossbar. Each of the eight pipeline stages selects one 32-bit
word from the eight readers in every cycle (`cross_word`, 1,414 LUTs), so each of the 256
`carry_data` bits feeds eight LUTs, and each stage's select bits feed 32. On seed 4 the placer put
the whole crossbar and most of the 2,048 `stage_word` flip-flops in columns 46 to 70 and rows 21
to 28, beside the jets' multipliers in DSP row 34 that read `ev_jets` from stage 6. The worst nets
are the stage enables: `line[321]` loads the 384 flip-flops of stage 6, and `core_unit.valid[0]`
and `core_unit.valid[2]` are the aligner's `line[15]` and `line[17]` valid bits, which synthesis
merged with the core's copies and which load the 448 flip-flops of stage 7 and the 512 of
`frame_full`. Most of the rest lies in the core between the two DSP rows. Router1's slow batches
are the same arcs: in every router1 run the last 15,000 to 45,000 arcs take minutes per 1,000.

**Router1 on the saved placements.** On the same placement router1 took far less time when it
started from the saved netlist than in run 13, where it ran in the process that placed:

| Placement | Router1, run 13 | Router1, saved placement, node clocks constrained | slowest 10 batches |
|---|---|---|---|
| seed 2 | 5,930 s, clk_core 85.59, clk_eth 136.80 MHz | 2,306 s, clk_core 86.96, clk_eth 131.06 MHz | 3,568 s and 434 s |
| seed 4 | 7,834 s, clk_core 94.12, clk_eth 141.38 MHz | 1,631 s, clk_core 91.29, clk_eth 132.36 MHz | 5,514 s and 246 s |

Both reloaded runs meet every clock with no hold violation (seed 2: clk_bunch 158.88, clk_link
199.64, worst node clock 110.77, clk_eth_rx 178.76 MHz). Run 17 below shows that routing in the
placing process repeats itself on one host (seed 1: 2,020 s against 1,936 s in run 13, the same
figures), so the difference comes from the reload. Its mechanism was not found: the reloaded
netlist has the same cells, nets, placement and router seed, but nextpnr builds its net and arc
order afresh. Run 18 repeats this for seeds 1 and 3 through the flow.

**Attempts to remove the cause.** Each placed seed 4 with the flags of `make pnr`. A to C used a
trial copy of `constraints/core_dsp.py` with one section added, D the committed script. None is
committed.

| Attempt | Change | Outcome |
|---|---|---|
| A | a region per crossbar stage for its `stage_word` flip-flops (found by their enable) and the crossbar LUTs that feed them, stages side by side in columns 34 to 89, rows 14 to 33 | the static placer's final legalisation had not finished after 13 minutes, stopped |
| B | as A, the regions 10 by 10 tiles in a snake around the cluster (columns 38 to 77, rows 14 to 33) | final legalisation had not finished after 13 minutes, stopped |
| C | the 2,048 `stage_word` flip-flops at fixed sites in the layout of B, three slices per tile, the crossbar LUTs free | legalised (HPWL 490,514), then nextpnr stopped in the first annealing iteration on `Assertion failure: slot == nullptr (ecp5/arch.h:585)` |
| D | `--placer heap` with the committed pre-placement | `ERROR: Unable to find legal placement for cell 'core_unit.u_sums.sin_q_TRELLIS_FF_Q_17_DI_LUT4_Z'` |

A and B fail in the same way as the node regions of run 7: the static placer's solver does not
see regions, and its legaliser searches for far sites at random. The cause is therefore located
but not removed. What the flow gains instead is the routing from the saved placement of run 18,
which bounds the time on the four placements measured but rests on no known mechanism.

The change proposed for the aligner, which belongs to the input subsystem, is to give every 32-bit
word register of the assembly (`stage_word` and `frame_full`) its own copy of its stage enable,
loaded from the same `line` entry in the same cycle and kept apart in synthesis as the
`reset_sync` registers are. No enable then loads more than 32 flip-flops, the copies cannot merge
with the core's `valid`, and the placer can spread the stages. The record and the latency do not
move. It has not been tried.

## Run 16, accept and BCR input window of the release 2.0 seeds

The routed-crossing walk now also measures the accept and BCR window of the interface budget
chapter. It ran alone on the routed netlists of run 13 (commit 3bd17be), with
`ROUTED_WINDOW` set, and its crossing table came out identical to run 13's on every seed.

| Seed | accept, early to late | bcr, early to late | Bounds |
|---|---|---|---|
| 1 | 2.52 to 2.60 ns | 2.04 to 2.12 ns | 0 to 6.5 ns |
| 2 | 2.57 to 2.65 ns | 2.74 to 2.82 ns | 0 to 6.5 ns |
| 3 | 2.48 to 2.57 ns | 2.56 to 2.65 ns | 0 to 6.5 ns |
| 4 | 2.42 to 2.51 ns | 2.30 to 2.38 ns | 0 to 6.5 ns |

Each figure is the pad's input buffer (LVCMOS25, 0.857 to 0.940 ns in the Trellis speed-grade 7
database) and its route to the `M` input of `timing.accept_sample` or `timing.bcr_sample`, less
the clock path from the bunch clock pin: the LVDS input buffer (0.465 to 0.467 ns), 0.25 ns to the
PLL's reference input, less the 0.72 ns feedback route from CLKOP, and 0.15 ns from CLKOS2 to the
DCCA. nextpnr gives the global network no delay and the database has no figure for it or for the
DCCA, so the clock path is 0.14 ns and the true insertion is larger. Every figure lies inside the
window, and the 0 ns end holds as long as the global network and the DCCA add less than 2.04 ns
(seed 1, bcr). That figure is assumed until the data sheet confirms it (known issue 8).

```
check_input_window: accept -> timing.accept_sample_TRELLIS_FF_Q.M (clk_bunch): data 2.57 to 2.65 ns, clock 0.14 to 0.14 ns, window figure 2.42 to 2.51 ns, within 0 to 6.5 ns
check_input_window: bcr -> timing.bcr_sample_TRELLIS_FF_Q.M (clk_bunch): data 2.44 to 2.52 ns, clock 0.14 to 0.14 ns, window figure 2.30 to 2.38 ns, within 0 to 6.5 ns
2 passed, 0 failed
```

With the upper bound set to 2.4 ns the check fails seed 4 on accept (1 passed, 1 failed, status
1). `make input-window-test` runs the checker on written tables in CI: the tables of seed 4 pass,
and a bound below the routed figure, a missing register, a register in another clock, data ahead
of the clock, a short line and a missing table each fail. With the checker changed to allow 1 ns
over the bound, the test itself fails on the tightened bound (6 passed, 1 failed).

## Run 17, the flow of 7bc729d on seed 1 of 3bd17be

`make pnr-only SEED=1` with the flow of 7bc729d (router1, the routing start stamped, the input
window checked) on the synthesized netlist of 3bd17be from run 13, beside three other nextpnr runs
of this work. Placement and routing gave the figures of run 13's seed 1 exactly (clk_core 82.69
MHz, clk_eth 134.54 MHz, every clock met, no hold violation), and the crossing check passed as
before (133 passed, 0 failed).

```
pnr_time: seed 1 router1 placement 991 s, routing 2049 s
check_input_window: accept -> timing.accept_sample_TRELLIS_FF_Q.M (clk_bunch): data 2.66 to 2.75 ns, clock 0.14 to 0.14 ns, window figure 2.52 to 2.60 ns, within 0 to 6.5 ns
check_input_window: bcr -> timing.bcr_sample_TRELLIS_FF_Q.M (clk_bunch): data 2.18 to 2.26 ns, clock 0.14 to 0.14 ns, window figure 2.04 to 2.12 ns, within 0 to 6.5 ns
2 passed, 0 failed
```

Router1 itself took 2,020 s against 1,936 s in run 13, so on one process the result is repeatable
and only the time moves with the load of the host. Placement and routing took 3,040 s together,
within the hour. A second invocation found the configuration up to date, printed the stored
times and ran the checks again. Seeds 2 to 4 were not run with this flow.

## Run 18, placement and routing in two processes, seeds 1 and 3 of 3bd17be

`make pnr-only` with placement and routing in two nextpnr processes (the flow of 85b4702, with
the times taken around each process instead of by `scripts/timed.sh`), on the
synthesized netlist of 3bd17be, seeds 1 and 3 side by side with each other and one more nextpnr
run. The routing process reads `placed.json` with `constraints/route_clocks.lpf`.

| Seed | Placement | Routing (router1 alone) | Run 13 router1 | clk_core | clk_eth | Worst node clock | Crossings | Input window |
|---|---|---|---|---|---|---|---|---|
| 1 | 863 s | 2,118 s (2,086 s) | 1,936 s | 82.68 | 132.71 | 88.44 | 133 passed | 2.04 to 2.56 ns |
| 3 | 970 s | 1,949 s (1,918 s) | 2,361 s | 94.09 | **116.99** | 100.22 | 133 passed | 2.48 to 2.88 ns |

Seed 1 meets every clock with no hold violation. Seed 3 misses clk_eth (116.99 MHz, 121.24 MHz in
run 13), as in run 13, which is known issue 12 and not a matter of the router. With seeds 2 and 4
of run 15, router1 took 1,631 to 2,306 s on all four placements from the saved netlist, against
1,936 to 7,834 s in the placing process, and each seed placed and routed within 53 minutes on
this host with three other nextpnr runs beside it. The flow now places and routes in two
processes. One routing per placement was measured, so the bar of an hour holds on these four
runs and is not proven for others.

```
pnr_time: seed 1 router1 placement 863 s, routing 2118 s
pnr_time: seed 3 router1 placement 970 s, routing 1949 s
```

The recipe as committed wraps each process in `scripts/timed.sh`, so that a stage found up to
date prints the time of the run that built it. Its plumbing was run with a stand-in for nextpnr:
a first invocation built both stages and passed, a second found both up to date and printed the
stored times, one with a time file removed printed `pnr_time: FAIL` with status 2, and a failed
placement stopped the routing stage at `run_stage: missing input` with status 2.

## Run 19, commit 270c918, development run of the merged changes

`make pnr-seeds` on 270c918, the first commit that carries the forward sums from the aligner and
the aligner's own core reset (review rows D9 and D10), the register bus and Ethernet-side reset
copies of every unit (E1 to E4), the port's reset synchronizer per block (E5), ICMP echo with the
readout-first order (P1 to P3) and the port's timing steps (E6). It used the one-process flow of
7bc729d. By mistake a second, identical invocation ran in the same build folder at the same time,
so eight nextpnr processes shared the host and the two wrote the same files. Each seed gave the
same figures in both (nextpnr is deterministic on one netlist), and the times below are those of
one of the two.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 94.57 | 109.02 | 104.80 | 107.98 |
| clk_bunch | 40 | 150.85 | 152.25 | 153.26 | 144.70 |
| clk_link | 120 | 197.01 | 195.92 | 192.01 | 164.12 |
| clk_node[0..7], worst | 80 | 101.52 | 117.23 | 110.28 | 115.71 |
| clk_eth_rx | 125 | 163.08 | 194.93 | 251.95 | 196.93 |
| clk_eth | 125 | 139.02 | 152.70 | **118.61** | 147.62 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| routed crossing check | | 133 passed | 133 passed | 133 passed | 133 passed |
| input window (accept, bcr) | 0 to 6.5 ns | 2.58 to 2.86 ns | 2.52 to 2.63 ns | 1.75 to 2.38 ns | 1.92 to 2.83 ns |
| placement, routing | | 1,096 s, 1,605 s | 846 s, 1,578 s | 862 s, 1,546 s | 932 s, 1,705 s |

clk_core rose from 82.69 to 94.57 MHz on the committed seed, and the forward sum into the gain
multiplier now takes 10.57 ns there, of which 2.65 ns is the route from the multiplier back to the
`tower_scaled` register. Seed 3 missed clk_eth on the receive hold of the port: the one register
`rx_hold_q` fed both the read side of the receive FIFO and, through an OR with the port's reset,
the receive clock domain's reset synchronizer, and the placer put it between them.

```
Info:   clk-to-q  0.46  0.46 Source ethernet.rx_hold_q_TRELLIS_FF_Q.Q
Info:    routing  3.70  4.16 Net ethernet.rx_hold_q (75,57) -> (38,21)
Info:                          Sink ethernet.frame_open_LUT4_D.B
Info: 1.50 ns logic, 6.93 ns routing
ERROR: Max frequency for clock 'clk_eth': 118.61 MHz (FAIL at 125.00 MHz)
```

The fix (cb25ee0) gives the receive reset its own copy of the hold and its own reset
synchronizer, kept apart in synthesis. Run 19 also led to the aligner's stage-enable copies
(511d475): run 15 had located the router's overuse around the crossbar and its enables.

## Run 20, commit 1d0d117

`make pnr-seeds` with the two-process flow on 1d0d117, which adds the receive-hold copy and the
aligner's 96 stage-enable copies to run 19 (42,370 flip-flops after synthesis against 42,271).
Only `make tb-full`, `make -j2 long-readout long-flood` and one four-seed `make eth-ooc-seeds`
ran beside it. The later commits up to this record change testbenches, documents and the
release target only, so these are the figures of the RTL that lands.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 102.98 | 104.99 | 100.78 | 104.50 |
| clk_bunch | 40 | 148.77 | 135.21 | 145.37 | 147.73 |
| clk_link | 120 | 184.95 | 198.97 | 197.36 | 182.52 |
| clk_node[0..7], worst | 80 | 113.01 | 119.09 | 108.77 | 110.45 |
| clk_eth_rx | 125 | 175.99 | 184.26 | 181.26 | 173.19 |
| clk_eth | 125 | 144.22 | 143.10 | **106.30** | 131.35 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| routed crossing check | | 133 passed | 133 passed | 133 passed | 133 passed |
| input window (accept, bcr) | 0 to 6.5 ns | 2.47 to 2.88 ns | 2.73 to 2.90 ns | 1.89 to 2.12 ns | 2.28 to 2.40 ns |
| placement, routing | | 915 s, 1,568 s | 953 s, 1,555 s | 898 s, 1,848 s | 946 s, 1,729 s |

`seed_summary.sh`: 3 passed, 1 failed, 0 of 4 seeds over the time bar of 3600 s. clk_core is
above 95 MHz on every seed, the committed seed 1 and seeds 2 and 4 meet every clock with hold,
and every seed placed and routed within 46 minutes. Seed 3 misses clk_eth. Resources of seed 1:
44,271 TRELLIS_COMB, 42,370 TRELLIS_FF, 90 DP16KD (the echo buffer is the new one), 50
MULT18X18D, 14 DCCA.

| Seed | clk_eth limit | clk_core limit |
|---|---|---|
| 1 | readout sender's `pop_allowed` back to itself, 6.93 ns (5.02 ns routing) | aligner phase register into a descriptor claim, 9.71 ns |
| 2 | unit 0 `mdio_start` into the MDIO frame enable, 6.99 ns (6.11 ns routing) | core verdict into the early record CRC, 9.52 ns |
| 3 | receive parser, a header field through the ICMP checksum control into the reset of `icmp_active`, 9.41 ns (7.76 ns routing) | aligner BCN into the offset of node 0, 9.92 ns |
| 4 | readout sender's `pop_allowed` back to itself, 7.61 ns (5.70 ns routing) | core `product_y` into a sum tree partial, 9.57 ns |

```
Info:   clk-to-q  0.46  0.46 Source ethernet.u_rx_frame.field_TRELLIS_FF_Q_6.Q
Info:    routing  2.35  4.06 Net ethernet.u_rx_frame.icmp_odd_LUT4_B_D_LUT4_Z_D[2] (90,65) -> (90,24)
Info:    routing  2.87  9.05 Net ethernet.u_rx_frame.first_byte_LUT4_C_2_Z (95,24) -> (90,65)
Info: 1.65 ns logic, 7.76 ns routing
ERROR: Max frequency for clock 'clk_eth': 106.30 MHz (FAIL at 125.00 MHz)
```

On seed 3 the port's cells lie mostly in rows 70 to 90 at the bottom of the die, with its three
block RAMs in rows 70 and 82, while the RGMII pins are in row 0. The receive parser was split
between the two, and its ICMP checksum control crosses 41 rows twice in one cycle. This path
is new with ICMP echo, and it is not fixed here (known issue 12). The forward sums no longer
limit clk_core on any seed, nor does any reset register.

## Run 21, commit 020c6ac, the ICMP summer a cycle late, not kept

Run 20's seed 3 missed clk_eth on the control of the ICMP summer: a field decode of the parser
through four LUTs into the reset of `icmp_active`, with 7.76 ns of routing. Commit 020c6ac fed
the summer from registers of its own, one cycle after the parser, and registered the compares
of the message length when it is loaded, four bytes before the message starts. `make eth-tb`
passed 127 checks, and one more stage on the sum check failed ten echo cases, so the summer was
at its last usable cycle. `make pnr-seeds` ran beside `make tb-full`, `make tb-netlist` and four
seeds of `make eth-ooc-seeds`.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 96.22 | 101.96 | 96.53 | 106.41 |
| clk_bunch | 40 | 153.80 | 149.68 | 145.99 | 142.61 |
| clk_link | 120 | 180.90 | 199.44 | 167.56 | 168.01 |
| clk_node[0..7], worst | 80 | 104.94 | 110.31 | 113.65 | 106.55 |
| clk_eth_rx | 125 | 256.74 | 188.96 | 165.84 | 262.19 |
| clk_eth | 125 | 133.90 | **121.89** | **109.66** | **123.00** |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| routed crossing check | | 133 passed | 133 passed | 133 passed | 133 passed |
| input window (accept, bcr) | 0 to 6.5 ns | 2.17 to 2.56 ns | 2.46 to 2.85 ns | 1.85 to 2.07 ns | 2.53 to 3.04 ns |
| placement, routing | | 1,023 s, 1,555 s | 845 s, 1,637 s | 901 s, 1,609 s | 869 s, 1,758 s |

Three seeds missed clk_eth, against one in run 20. Each limit is a route of 6.6 to 7.5 ns
inside the receive path of the port:

| Seed | clk_eth limit |
|---|---|
| 2 | `rx_hold_q` at (72,53) into the receive FIFO's pop and the parser's `accepting` at (35,20), 8.20 ns (6.70 ns routing) |
| 3 | `icmp_active` back to its own reset through four LUTs spread from (72,74) to (106,86), 9.12 ns (7.47 ns routing) |
| 4 | the parser's `byte_data` at (34,12) into the fixed-field matches at (35,81), 8.13 ns (6.63 ns routing) |

```
Info:   clk-to-q  0.46  0.46 Source ethernet.u_rx_frame.byte_data_TRELLIS_FF_Q_5.Q
Info:    routing  4.14  4.60 Net ethernet.u_rx_frame.byte_data[4] (34,12) -> (35,81)
Info: 1.50 ns logic, 6.63 ns routing
ERROR: Max frequency for clock     'clk_eth': 123.00 MHz (FAIL at 125.00 MHz)
```

The control of the summer kept four LUTs after synthesis, whose net names show the sum enables
and the reset of `icmp_active` sharing LUTs, and on every failing seed the receive path was drawn apart between the
RGMII pins near row 0 and the port's block RAMs in rows 70 and 82. The change treats one path of
that pattern and not its cause, so 2081a7a took it back and the release carries the parser of
run 20. The cause, the placement of the port's block RAMs away from bank 0, is known issue 12.

## Run 22, release 2.1 run, commit 1abb153

`make pnr-seeds` inside `make release` from a clean clone of 1abb153, whose RTL is that of
1d0d117 (`runs/release/README.md`). Synthesis gave the netlist of run 20 (the same sha256 of
`merger.json`), and every seed's routed netlist came out byte for byte that of run 20, so every
clock figure, the crossing check and the input window are those of the run 20 table. The run
also checked the register bus route of the input subsystem on every seed (72 of 72 hops within
8 ns, worst 5.65, 5.88, 6.14 and 5.99 ns, `runs/input/README.md`). Only the times differ, with
the release's other chains beside it:

| Seed | clk_core | clk_eth | Placement | Routing | Total |
|---|---|---|---|---|---|
| 1 | 102.98 | 144.22 | 918 s | 1,357 s | 2,275 s |
| 2 | 104.99 | 143.10 | 951 s | 1,392 s | 2,343 s |
| 3 | 100.78 | **106.30** | 893 s | 1,670 s | 2,563 s |
| 4 | 104.50 | 131.35 | 941 s | 1,664 s | 2,605 s |

`seed_summary.sh`: 3 passed, 1 failed, 0 of 4 seeds over the time bar of 3600 s. Seed 3 misses
clk_eth on the ICMP checksum control, as in run 20 (known issue 12). An earlier invocation of
`make release` on 2081a7a, which differs from 1abb153 only in documents, gave the same routed
netlists in 2,467 to 2,751 s per seed.

## Run 23, the port's block RAMs beside bank 0, seeds 3 and 4, not kept

Runs 20 and 21 traced each clk_eth miss to the receive path drawn apart between the RGMII pins
near row 0 and the port's three block RAMs (receive slots, echo buffer, reply cache), which the
placer put in rows 70 and 82. This run kept the netlist of 2081a7a and the core's pre-placement,
and pinned the three block RAMs to the sites of row 22 nearest the RGMII data pins (columns 17
to 22) in a pre-placement script that was not committed. Seeds 3 and 4 ran beside the release
run.

| Seed | clk_core | clk_eth | Placement | Routing |
|---|---|---|---|---|
| 3 | **94.39** | **113.33** | 1,014 s | 2,466 s |
| 4 | **93.66** | **105.73** | 899 s | 2,542 s |

The receive parser no longer limits clk_eth, and the limit moved to the readout path between
the port and the readout unit, now drawn apart the other way:

```
Info:   clk-to-q  0.46  0.46 Source readout.u_fifo.rd_joint_rst_TRELLIS_FF_Q.Q
Info:    routing  5.13  5.59 Net readout.u_fifo.rd_joint_rst (90,80) -> (51,21)
Info:    routing  2.76  8.56 Net readout.u_fifo.pop (51,21) -> (96,26)
Info: 1.08 ns logic, 8.37 ns routing
ERROR: Max frequency for clock     'clk_eth': 105.73 MHz (FAIL at 125.00 MHz)
```

Seed 3 was limited by the readout staging's word index into the enable of `discard_count`, with 4.17
ns and 1.84 ns routes from row 14 to row 73. clk_core fell below 95 MHz on both seeds and routing
took 43 and 62 % longer than in run 22. The port sits between its pins and the readout unit, and a
pull on either side stretches the other. The next step is in the design: a registered stage on each
signal between the readout FIFO's read side and the port, so that the route across the die carries
no logic, before any block RAM is moved again.

## Run 24, crossing mark, same-edge hold and Gray pointer rules on seed 1 of 7e126eb

The routed crossing walk of this change ran alone on the routed netlist of seed 1 of 7e126eb
(`make pnr-only`, placement 527 s, routing 1,001 s, every clock met, no hold violation). It now
classes `mark_seen <= bunch_seen` of `clock_gen` under its own `crossing mark` row (3.6 ns), gives
each related-clock sampler a `same-edge hold` row from its earliest arrival, and the check holds
every Gray pointer bound to the smaller period of its two clocks. The walk took 76 s, as before
(77 s for the walk of 7e126eb on the same netlist), and its late rows are those of the earlier walk
except that the mark left the 198 endpoints of the core-to-link row.

```
route_crossings: same-edge sampler clocks.bunch_seen_TRELLIS_FF_Q.M from clocks.bunch_toggle_TRELLIS_FF_Q, earliest 0.705 ns, hold 0.269 ns
route_crossings: same-edge sampler clocks.link_seen_TRELLIS_FF_Q.M from clocks.link_toggle_TRELLIS_FF_Q, earliest 0.850 ns, hold 0.269 ns
route_crossings: same-edge sampler clocks.mark_seen_TRELLIS_FF_Q.M from clocks.bunch_seen_TRELLIS_FF_Q, earliest 1.092 ns, hold 0.269 ns
route_crossings: same-edge sampler timing.tick_sample_TRELLIS_FF_Q.M from timing.bunch_tick_TRELLIS_FF_Q, earliest 0.925 ns, hold 0.269 ns
check_crossings: clk_core -> clk_link crossing mark 1.34 ns (1 endpoints) within 3.6 ns
check_crossings: FAIL clk_bunch -> clk_core same-edge hold 0.44 ns (1 endpoints) below its bound 0.5 ns, from clocks.bunch_toggle_TRELLIS_FF_Q to clocks.bunch_seen_TRELLIS_FF_Q.M
check_crossings: 41 clock pairs of the report agree with the routed table
137 passed, 1 failed
```

| Check | Walk and bounds of 7e126eb | This change |
|---|---|---|
| mark path, bound | 1.34 ns in the record row, 6.5 ns | 1.34 ns, 3.6 ns |
| same-edge hold of the four samplers | not checked | 0.44, 0.58, 0.66 and 0.82 ns against at least 0.5 ns |
| `clk_eth` to `clk_core` Gray pointer, bound | 2.11 ns, 12.5 ns | 2.11 ns, 8.0 ns |
| result | 133 passed, 0 failed | 137 passed, 1 failed |

The failure is `bunch_seen`. Its source `bunch_toggle` sits in the next slice, with 0.33 ns of
route at the minimum figures, so the data can change 0.44 ns after the hold time of the sampler
has passed, less than the assumed 0.5 ns of skew between the bunch and core clock networks. The
same function in `timing_control` (`tick_sample`) has 0.66 ns. Nothing has been changed for it
yet. The earliest arrivals are from the minimum column of the speed-grade 7 database, not from a
fast corner, which the database does not have, and the 0.5 ns is assumed (clock crossings chapter).

`make crossings-test` passed (7 passed, 0 failed). With `check_crossings.py` of 7e126eb in its
place the test failed 5 of its 7 cases, and that script passed a table with the mark path at 4.50
ns in the record row (134 passed, 0 failed). Seeds 2 to 4 were not run.

## Run 25, half-cycle samplers of the bunch toggle, walk only

Run 24 failed the same-edge hold of `bunch_seen` (0.44 ns against 0.5 ns). fba2ece takes the
bunch toggle of `clock_gen` (`bunch_fall`) and the phase tick of `timing_control` (`tick_fall`) on
the falling core edge first, so the walk now classes a bunch-clock register captured by a
falling-edge core flip-flop (`CLKMUX` `INV` in the routed netlist) as a `half-cycle sampler`,
bounded at 5.7 ns, and leaves it out of the same-edge rows. The same-edge row from `clk_bunch` to
`clk_core` is gone from the bounds, so a rising-edge bunch sampler now fails as unlisted. The walk
fails when it finds no half-cycle sampler, and when a falling-edge flip-flop feeds another related
clock.

The falling-edge RTL was not placed and routed at full size. The walk ran on the routed seed 1 of
7e126eb (76.5 s). Its table of 144 rows is identical to that of run 24 and its input window to that of
7e126eb, and it then failed as it must on a netlist without falling-edge samplers (nextpnr exit status 125):

```
route_crossings: 0 falling-edge flip-flops
route_crossings: wrote 144 rows to crossings.tsv
RuntimeError: route_crossings: no falling-edge sampler of the bunch clock found
check_crossings: FAIL clk_bunch -> clk_core same-edge hold 0.44 ns (1 endpoints) is not a listed crossing, worst from clocks.bunch_toggle_TRELLIS_FF_Q to clocks.bunch_seen_TRELLIS_FF_Q.M
check_crossings: FAIL clk_bunch -> clk_core same-edge hold 0.66 ns (1 endpoints) is not a listed crossing, worst from timing.bunch_tick_TRELLIS_FF_Q to timing.tick_sample_TRELLIS_FF_Q.M
check_crossings: FAIL clk_bunch -> clk_core half-cycle sampler has no routed row
check_crossings: 41 clock pairs of the report agree with the routed table
136 passed, 3 failed
```

A top with only `clock_gen` and `timing_control` of fba2ece, kept outside the repository, was
synthesized, placed and routed with the pins and clocks of `constraints/merger.lpf` (seed 1, about
17 s from synthesis to routing). nextpnr reported `posedge clk_bunch -> negedge clk_core` at 1.06 ns, and the walk found
both falling-edge flip-flops:

```
route_crossings: 2 falling-edge flip-flops
route_crossings: falling-edge sampler clocks.bunch_fall_TRELLIS_FF_Q.M (clk_core) from clocks.bunch_toggle_TRELLIS_FF_Q, latest 1.056 ns
route_crossings: falling-edge sampler timing.tick_fall_TRELLIS_FF_Q.M (clk_core) from timing.bunch_tick_TRELLIS_FF_Q, latest 1.063 ns
check_crossings: clk_bunch -> clk_core half-cycle sampler 1.06 ns (2 endpoints) within 5.7 ns
check_crossings: FAIL clk_link -> clk_core same-edge hold 0.45 ns (1 endpoints) below its bound 0.5 ns, from clocks.link_toggle_TRELLIS_FF_Q to clocks.link_seen_TRELLIS_FF_Q.M
check_crossings: clk_core -> clk_link same-edge hold 0.62 ns (1 endpoints) above 0.5 ns, from clocks.bunch_seen_TRELLIS_FF_Q to clocks.mark_seen_TRELLIS_FF_Q.M
```

| Sampler | Run 24, seed 1 of 7e126eb | Clock and timing units of fba2ece |
|---|---|---|
| `bunch_seen`, bunch toggle | same-edge, 0.44 ns | fed by `bunch_fall`, half-cycle 1.06 ns |
| `tick_sample`, phase tick | same-edge, 0.66 ns | fed by `tick_fall`, half-cycle 1.06 ns |
| `link_seen` | same-edge, 0.58 ns | same-edge, 0.45 ns |
| `mark_seen` | same-edge, 0.82 ns | same-edge, 0.62 ns |

The small build also failed on its own harness, a core register that takes Ethernet-clock logic
for a pin and the alignment buffers it does not contain. Its `link_seen` failure is real in kind.
The link toggle and its sampler were placed two tiles apart, and nothing but placement
keeps `link_seen` above the bound in the full design. Two further builds of the same top were seen
to fail the walk: a falling-edge core flip-flop feeding a link register (`falling-edge flip-flop
fall_launch_TRELLIS_FF_Q (clk_core) reaches link_take_TRELLIS_FF_Q.M in clk_link, which no bound
covers`), and a link register into a falling-edge core flip-flop, which the check refused as
`falling edge (fall_take_TRELLIS_FF_Q)`, not a listed crossing.

`make crossings-test` passed (12 passed, 0 failed). With `check_crossings.py` of run 24 it failed
2 cases (the missing half-cycle row and a report whose falling-edge path is longer than the
half-cycle row), and with the bounds of run 24 it failed 5. The full-size place and route of
fba2ece and seeds 2 to 4 were not run.

## Run 26, commit 730b657, the four RTL mends, development run

`make pnr-seeds` of 730b657 (the link aligned flag, the filler record phase, `MDIO_STATUS` and
the kept master copies of units 1 and 3), four seeds side by side on a host with no other load,
with the crossing walk and bounds of 7e126eb:

| Seed | clk_core | clk_eth | Hold | Crossings | Placement | Routing |
|---|---|---|---|---|---|---|
| 1 | 96.67 | 154.23 | 0 | 133 passed | 626 s | 867 s |
| 2 | 100.70 | 153.89 | 0 | 133 passed | 655 s | 973 s |
| 3 | 103.58 | 146.82 | 0 | 133 passed | 696 s | 874 s |
| 4 | **94.86** | 147.38 | 0 | 133 passed | 680 s | 1,004 s |

Every clock is met on every seed, seed 3 included, but seed 4 takes clk_core below the 95 MHz
bar. The same-edge hold check of run 24 was not yet in the walk.

## Run 27, commit fba2ece, falling-edge bunch samplers, development run

`make pnr-seeds` of fba2ece, with the walk of run 25 run afterwards on each routed netlist
(the `pnr-only` recipe of fba2ece still carried the walk of 7e126eb):

| Seed | clk_core | clk_eth | Hold | Crossings, walk of run 25 | Half-cycle | Mark | `link_seen` | Placement | Routing |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 97.14 | **122.94** | 0 | 137 passed | 1.08 ns | 1.34 ns | 0.58 ns | 619 s | 770 s |
| 2 | 97.39 | 155.59 | 0 | 137 passed | 1.70 ns | 1.40 ns | 0.58 ns | 546 s | 1,451 s |
| 3 | 99.32 | 140.45 | 0 | 137 passed | 1.31 ns | 1.38 ns | 0.58 ns | 578 s | 1,492 s |
| 4 | 101.30 | 153.52 | 0 | 137 passed | 1.39 ns | 1.30 ns | 0.58 ns | 562 s | 811 s |

The two falling-edge samplers are found on every seed and take 1.08 to 1.70 ns against 5.7 ns.
`link_seen` is the one same-edge sampler left, at 0.58 ns on every seed against the assumed
0.5 ns. The input window is 1.68 to 2.81 ns and the worst register bus hop 5.67 to 6.51 ns.

Seed 1 misses clk_eth. Its limit is inside the receive parser, with the parser split across the
die again (known issue 12):

```
Info:   clk-to-q  0.46  0.46 Source ethernet.u_rx_frame.byte_data_TRELLIS_FF_Q_8.Q
Info:    routing  4.55  5.01 Net ethernet.u_rx_frame.arp_b_match_TRELLIS_FF_Q_DI_LUT4_Z_C[0] (92,23) -> (61,73)
...
Info:      setup  0.00  8.13 Source ethernet.u_rx_frame.arp_fixed_a_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 6.84 ns routing
```

No change was made for it. The release run's layout comes from the final commit, whose
firmware version constant differs from fba2ece, so its placement is not that of this run.

## Run 28, release 2.2 run, commit af44634

`make pnr-seeds` inside the release run of af44634 (`runs/release/README.md`), four seeds side
by side beside the other chains, from an empty build folder, with the walk and bounds of run 25:

| Seed | clk_core | clk_eth | Hold | Crossings | Input window | Worst bus hop | Placement | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 99.64 | 160.64 | 0 | 137 passed | 2.56 to 2.66 ns | 5.98 ns | 427 s | 934 s |
| 2 | 96.92 | 139.51 | 0 | 137 passed | 2.27 to 2.58 ns | 5.97 ns | 455 s | 810 s |
| 3 | 103.05 | 150.24 | 0 | 137 passed | 2.54 to 2.71 ns | 5.67 ns | 495 s | 878 s |
| 4 | 97.72 | 157.36 | 0 | 137 passed | 2.45 to 2.58 ns | 5.96 ns | 446 s | 837 s |

Every clock is met with no hold violation on all four seeds, and clk_core is at least 95 MHz on
each. Against development run 27 (fba2ece), the RTL differs only in the firmware version constant,
and seed 1 moved from 122.94 to 160.64 MHz on clk_eth. No change aimed at the receive parser's
route, so the margin on every seed rests on where the placer puts the parser (known issue 12 of
the README). The crossing figures of every seed are in the clock crossings chapter.

The placement picture of run 28 was replaced by that of run 31.

## Run 29, commit ba1b634, record phase mend, first layout, development run

`make pnr-seeds` of ba1b634 (the record phase reset and firmware version 2.3), four seeds side by
side beside testbench builds:

| Seed | clk_core | clk_eth | Hold | Crossings | Placement | Routing |
|---|---|---|---|---|---|---|
| 1 | **93.37** | 143.04 | 0 | 137 passed | 653 s | 832 s |
| 2 | 99.14 | 158.45 | 0 | **136 passed, 1 failed** | 641 s | 948 s |
| 3 | 102.23 | 156.79 | 0 | 137 passed | 674 s | 869 s |
| 4 | 96.52 | 144.70 | 0 | 137 passed | 579 s | 729 s |

Every clock met its constraint, but the layout missed two targets. Seed 2 failed the same-edge
hold of `link_seen`, with the sampler placed beside its source:

```
check_crossings: FAIL clk_link -> clk_core same-edge hold 0.45 ns (1 endpoints) below its bound 0.5 ns, from clocks.link_toggle_TRELLIS_FF_Q to clocks.link_seen_TRELLIS_FF_Q.M
```

Seed 1 took clk_core below the 95 MHz bar on one route from the aligner's shared register to
the learn logic of receiver 0, which sits beside that receiver's tag RAM:

```
Info:   clk-to-q  0.46  0.46 Source inputs.u_aligner.bcn_valid_in_TRELLIS_FF_Q.Q
Info:    routing  5.11  5.57 Net inputs.u_aligner.bcn_valid_in (89,63) -> (26,33)
...
Info:      setup  0.00 10.71 Source inputs.u_aligner.offset_of[0]_TRELLIS_FF_Q_1.DI
Info: 2.12 ns logic, 8.59 ns routing
```

Fixes in f176da6 and bdaf0f7: the link toggle and the crossing mark reach their same-edge
samplers through two kept LUT4 cells each, and every receiver's learn logic registers the BCN
valid flag, the BCN and the orbit bits itself. `make copies-check` checks both.

## Run 30, commit bdaf0f7, hold delays and learn copies, development run

`make pnr-seeds` of bdaf0f7 beside testbench runs:

| Seed | clk_core | clk_eth | Hold | Crossings | `link_seen` | `mark_seen` | Crossing mark | Input window | Worst bus hop | Placement | Routing |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 103.36 | 126.36 | 0 | 137 passed | 0.91 ns | 1.42 ns | 2.13 ns | 2.03 to 2.34 ns | 6.74 ns | 474 s | 742 s |
| 2 | 99.76 | 140.63 | 0 | 137 passed | 1.05 ns | 1.33 ns | 2.01 ns | 1.97 to 2.08 ns | 5.69 ns | 510 s | 888 s |
| 3 | 97.00 | 129.99 | 0 | 137 passed | 1.01 ns | 1.43 ns | 2.27 ns | 1.66 to 1.76 ns | 6.55 ns | 394 s | 765 s |
| 4 | 103.34 | 147.56 | 0 | 137 passed | 1.10 ns | 1.41 ns | 2.25 ns | 2.49 to 2.85 ns | 5.66 ns | 514 s | 857 s |

Every clock is met with no hold violation on all four seeds, and clk_core is at least 95 MHz on
each. The same-edge figures rose from 0.45 to 0.61 ns (`link_seen`) and 0.58 to 0.86 ns
(`mark_seen`) in runs 28 and 29 to 0.91 ns and more. The crossing mark's latest arrival rose
by about 0.9 ns, against its 3.6 ns bound. Seed 1 keeps 1.1 % of margin on clk_eth, on the
receive parser split across the die (known issue 12 of the README):

```
Info:   clk-to-q  0.46  0.46 Source ethernet.u_rx_frame.first_byte_TRELLIS_FF_Q.Q
Info:    routing  3.24  3.70 Net ethernet.u_rx_frame.echo_free_now_LUT4_Z_D[0] (52,84) -> (63,41)
Info:      logic  0.21  3.90 Source ethernet.u_rx_frame.first_byte_LUT4_C.F
Info:    routing  3.65  7.56 Net ethernet.u_rx_frame.first_byte_LUT4_C_Z[2] (63,41) -> (46,87)
Info:      setup  0.36  7.91 Source ethernet.u_rx_frame.icmp_active_TRELLIS_FF_Q.LSR
```

## Run 31, release 2.3 run, commit 5bac3d6

`make pnr-seeds` inside the release run of 5bac3d6 (`runs/release/README.md`), four seeds side
by side beside the other chains, from an empty build folder. The RTL is that of run 30 (bdaf0f7),
and every figure of the four routed seeds equals run 30's, placement and routing times apart:

| Seed | clk_core | clk_eth | Hold | Crossings | `link_seen` | `mark_seen` | Input window | Worst bus hop | Placement | Routing |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 103.36 | 126.36 | 0 | 137 passed | 0.91 ns | 1.42 ns | 2.03 to 2.34 ns | 6.74 ns | 667 s | 919 s |
| 2 | 99.76 | 140.63 | 0 | 137 passed | 1.05 ns | 1.33 ns | 1.97 to 2.08 ns | 5.69 ns | 671 s | 1,074 s |
| 3 | 97.00 | 129.99 | 0 | 137 passed | 1.01 ns | 1.43 ns | 1.66 to 1.76 ns | 6.55 ns | 559 s | 1,080 s |
| 4 | 103.34 | 147.56 | 0 | 137 passed | 1.10 ns | 1.41 ns | 2.49 to 2.85 ns | 5.66 ns | 714 s | 1,024 s |

Every clock is met with no hold violation on all four seeds, clk_core is at least 95 MHz on each,
and each seed took 1,586 to 1,745 s. The clk_eth limit of seed 1 is the receive parser route of
run 30, with 1.1 % of margin (known issue 12 of the README).

The placement picture of run 31 was replaced by that of run 36.

## Run 32, commit 81fef4d, capture plan per crossing, first layout, development run

`make pnr-seeds` of 81fef4d (the per-crossing capture plan of the output link and firmware
version 2.4), four seeds side by side beside testbench runs:

| Seed | clk_core | clk_eth | clk_eth_rx | Hold | Record path | Crossing mark | `link_seen` | `mark_seen` |
|---|---|---|---|---|---|---|---|---|
| 1 | 103.42 | 130.28 | 170.77 | 0 | 2.44 ns | 2.06 ns | 1.01 ns | 1.38 ns |
| 2 | 100.65 | 130.94 | **120.70** | 0 | | | | |
| 3 | 101.01 | 127.80 | 171.61 | 0 | 2.49 ns | 2.48 ns | 1.21 ns | 1.71 ns |
| 4 | 99.32 | 131.53 | 171.20 | 0 | 3.22 ns | 2.30 ns | 1.21 ns | 1.57 ns |

The record path fell from 3.62 to 4.31 ns (run 31) to 2.44 to 3.22 ns, because the plan reaches
the record registers' enables and multiplexers from link registers. Seed 2 missed clk_eth_rx on
one route from the RGMII receive logic at the pins to the receive FIFO's write registers in the
middle of the die (its crossing figures were not read):

```
Info:   clk-to-q  0.46  0.46 Source ethernet.rst_rx_TRELLIS_FF_Q.Q
Info:    routing  3.00  3.46 Net ethernet.rst_rx (79,51) -> (81,5)
Info:      logic  0.21  3.67 Source ethernet.u_rgmii_rx.held_LUT4_C_D_LUT4_Z.F
Info:      logic  0.21  4.07 Source ethernet.u_rgmii_rx.held_LUT4_C.F
Info:    routing  4.21  8.28 Net ethernet.u_rgmii_rx.held_LUT4_C_Z[1] (81,5) -> (41,40)
Info:      setup  0.00  8.28 Source ethernet.u_rgmii_rx.fifo_wr_data_TRELLIS_FF_Q_6.CE
```

The unit testbench then showed a fault of the plan at the entry of a core reset (review row H5),
so the RTL changed again before the release.

## Runs 33 and 34, the receive FIFO word loaded in every cycle, development runs

f441c5d loaded `fifo_wr_data` of `eth_rgmii_rx` in every cycle, so that no reset or state term
gates the route to the FIFO. Run 33 is f441c5d alone, run 34 adds the core-reset mend of the plan
(a488ab1):

| Run | Seed | clk_core | clk_eth | clk_eth_rx | Hold |
|---|---|---|---|---|---|
| 33 | 1 | **91.23** | **119.85** | 154.66 | 0 |
| 33 | 2 | 98.04 | 136.43 | 188.86 | 0 |
| 33 | 3 | **94.71** | 150.08 | 155.81 | 0 |
| 33 | 4 | **89.42** | **111.37** | 163.11 | 0 |
| 34 | 1 | **92.94** | 141.40 | 199.84 | 0 |
| 34 | 2 | 97.62 | **122.53** | 170.50 | 0 |
| 34 | 3 | **93.25** | 126.63 | 159.08 | 0 |
| 34 | 4 | 102.70 | **124.91** | 171.59 | 0 |

clk_eth_rx was met on every seed, but clk_eth missed on two seeds of each run. On seeds 1 and 4 of
run 33 the limit was the receive parser route of the README's known issue 12, and on seed 2 of
run 34 the MDIO start across the die:

```
Info:   clk-to-q  0.46  0.46 Source ethernet.u_rx_frame.field_TRELLIS_FF_Q_6.Q
Info:    routing  3.05  4.68 Net ethernet.u_rx_frame.icmp_active_LUT4_D_Z[2] (54,77) -> (55,23)
Info:    routing  3.15  8.62 Net ethernet.u_rx_frame.icmp_active_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z (55,23) -> (54,77)
Info:      setup  0.36  8.98 Source ethernet.u_rx_frame.icmp_active_TRELLIS_FF_Q.LSR
```

## Run 35, commit a488ab1 with the receive capture of release 2.3, development run

The same RTL as run 34 with f441c5d reverted, in a worktree of its own, side by side with run 34:

| Seed | clk_core | clk_eth | clk_eth_rx | Hold | Crossings | Placement | Routing |
|---|---|---|---|---|---|---|---|
| 1 | 96.14 | 151.10 | 186.67 | 0 | 137 passed | 396 s | 742 s |
| 2 | 102.15 | 131.35 | 176.83 | 0 | 137 passed | 384 s | 663 s |
| 3 | 98.85 | 137.29 | 175.72 | 0 | 137 passed | 414 s | 571 s |
| 4 | **89.77** | 141.00 | 179.60 | 0 | 137 passed | 440 s | 557 s |

Every clock is met with no hold violation, but seed 4 takes clk_core below the 95 MHz bar on the
forward sums' gain multiplier, placed far from its operand multiplexer (README known issue 6):

```
Info:   clk-to-q  0.46  0.46 Source core_unit.u_sums.slot_q_TRELLIS_FF_Q_2.Q
Info:    routing  2.09  2.55 Net core_unit.u_sums.slot_q[4] (79,36) -> (49,36)
Info:    routing  2.95  5.71 Net core_unit.u_sums.gain_operand_y[5] (49,36) -> (27,58)
Info:      logic  3.50  9.20 Source core_unit.u_sums.gain_product_y_MULT18X18D_P9.P0
Info:    routing  1.93  11.14 Net core_unit.u_sums.gain_product_y[0] (27,58) -> (34,42)
Info: 4.16 ns logic, 6.97 ns routing
```

Of the two receive captures, only this one gave a layout that meets every clock on all four
seeds, so the release keeps it (eb25e7c reverts f441c5d). Run 32's clk_eth_rx miss depends on
placement and is not seen in runs 35 and 36.

## Run 36, release 2.4 run, commit 7498e9d

`make pnr-seeds` inside the release run of 7498e9d (`runs/release/README.md`), four seeds side
by side beside the other chains, from an empty build folder. The RTL is that of run 35, and every
clock, crossing, window and route figure of the four routed seeds equals run 35's, placement and
routing times apart:

| Seed | clk_core | clk_eth | clk_eth_rx | Hold | Crossings | `link_seen` | `mark_seen` | Record path | Placement | Routing |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 96.14 | 151.10 | 186.67 | 0 | 137 passed | 1.23 ns | 1.36 ns | 2.95 ns | 489 s | 828 s |
| 2 | 102.15 | 131.35 | 176.83 | 0 | 137 passed | 1.04 ns | 1.00 ns | 2.90 ns | 468 s | 761 s |
| 3 | 98.85 | 137.29 | 175.72 | 0 | 137 passed | 1.20 ns | 1.20 ns | 2.97 ns | 495 s | 614 s |
| 4 | **89.77** | 141.00 | 179.60 | 0 | 137 passed | 1.04 ns | 1.25 ns | 2.98 ns | 539 s | 572 s |

Every clock is met with no hold violation on all four seeds. Seed 4 is below the 95 MHz bar on
clk_core, on the gain multiplier route of run 35 (README known issue 6).


## Run 37, seed 4 of 1fc789d, the layout of release 2.4

`make pnr SEED=4` from a clean build folder on 1fc789d, whose RTL, constraints and flow are those
of release 2.4, gave the figures of run 36 again: clk_core 89.77 MHz on the gain multiplier route,
every clock met, no hold violation, 137 crossings passed. `scripts/check_core_margin.py`, which
`make pnr-seeds` runs from 6630845 on, fails on its report:

```
check_core_margin: FAIL seed 4: clk_core 89.77 MHz, below 95 MHz
check_core_margin: FAIL, 1 of 1 seeds
```

## Runs 38 to 40, the 95 MHz margin on clk_core, development runs

Each run is `make pnr-seeds` on four seeds side by side, two runs at a time, from a synthesis of
its own. Every clock met its rated frequency with no hold violation and 137 crossings, both
input window rows and all 72 register bus hops passed on every seed of every run. clk_core in
MHz, the bar is 95:

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 38 | c03bc38: four gain multipliers, each from a register to a register, pinned to the DSP block right of the jets on row 34 with their result registers and the tower fold registers | **94.54** | 99.84 | 100.01 | 97.02 |
| 39 | as run 38, with the aligner's forward sum registers also kept beside that block | 102.02 | 95.07 | **86.38** | **89.65** |
| 40 | ebf6db4: run 38 with kept copies of the plan phase, the test flag and the forget flag for the aligner's claim and learn logic | **91.95** | **90.67** | **91.20** | **94.44** |

clk_eth 131.98 to 157.16 MHz and clk_eth_rx 154.37 to 196.93 MHz over the twelve routed seeds.

Run 38 took the gain multipliers off every seed's worst path. The limit moved into the aligner's
timing input stage, whose registers the placer put at x 104 to 111, y 47 to 68, beside the timing
unit that sends the BCN and the aligner's settings at the lower right, while the claim logic and
the readers they feed lie at y 20 to 33. On seed 1 the plan's BCN crossed the die into the claim
logic, and on seeds 2 to 4 the forget flag into the carriers' learn logic (10.02 to 10.31 ns):

```
Info:   clk-to-q  0.46  0.46 Source inputs.u_aligner.plan_bcn_TRELLIS_FF_Q_2.Q
Info:    routing  3.16  3.62 Net inputs.u_aligner.plan_bcn[1] (105,65) -> (89,31)
...      five LUT levels of the claim check
Info:      setup  0.00  10.58 Source inputs.u_aligner.conflict_TRELLIS_FF_Q_2.CE
Info: 2.12 ns logic, 8.45 ns routing
```

Run 39 kept the forward sum registers beside the gain multipliers, as the plan offers for this
path. It was the worse of the two: seeds 3 and 4 took 11.58 and 11.15 ns on the same claim path
from `plan_bcn`, with 4.42 and 4.66 ns in its first route, and seed 2's limit was `plan_test` on
that path (10.52 ns). The forward registers stay in the aligner.

Run 40 gave the claim and learn logic copies of their own of the stage's outputs, so that the
route across the die would end at a register. The placer put the copies beside the stage too:
the plan phase copy sat at (108,57) to (109,57) on seeds 1, 2 and 4 and crossed the die from
there (4.83 ns on seed 4), and on seed 3 the path from `bcn_in` at (91,71) into carrier 5's
forget copy at (51,25) took 10.97 ns, 9.47 ns of it routing. Copies do
not decide where the stage goes, so run 41 places the stage itself.

## Run 41, the aligner's timing input stage in a region, development run

`constraints/core_dsp.py` keeps the 78 flip-flops of the aligner's timing input stage in
columns 41 to 73 and rows 16 to 27, above the middle of the jets (22fc872, floorplan chapter of
the specification). Two runs side by side: on 22fc872 (the RTL of c03bc38 with firmware version
2.5) and, for comparison, on the RTL of ebf6db4 with the same region and version. The script of
both runs also named the two copy registers of ebf6db4, which match no cell of 22fc872, so the
region held the same 78 flip-flops there.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | clk_eth |
|---|---|---|---|---|---|
| 22fc872 | 108.12 | 108.41 | 105.04 | 108.91 | 150.20, 148.65, 147.12, 151.72 |
| ebf6db4, the copies of run 40 | 106.71 | 109.57 | 101.61 | 104.23 | 129.05, 155.13, 130.67, 135.28 |

clk_core and clk_eth in MHz. Every clock met with no hold violation, 137 crossings passed and the
window rows (2.03 to 3.31 ns) and all 72 register bus hops (worst 5.69 to 6.17 ns) were within
their bounds on every seed of both runs. The copies gained nothing and cost clk_eth on three
seeds, so d68a831 removes them and the release keeps the aligner of c03bc38. The placer's
estimate of clk_core after placement rose from 69.68 to 77.79 MHz in runs 38 to 40 to 84.60 to
91.34 MHz. With the region the worst clk_core paths of 22fc872 are spread over the aligner and
the core, none of them through the stage or a gain multiplier:

| Seed | Path | Delay |
|---|---|---|
| 1 | `phase_of` of a carrier through the claim check to `desc_claims` | 9.25 ns, 6.77 ns routing |
| 2 | `carry_data` through the forward field saturation test to `ev_forward_saturated` | 9.22 ns, 7.52 ns routing |
| 3 | the same path as seed 2 | 9.52 ns, 7.81 ns routing |
| 4 | `good_q2` into the early record CRC, `early_crc_q` | 9.18 ns, 7.06 ns routing |

## Run 42, release 2.5 run, commit 22fc872

`make pnr-seeds` inside the release run of 22fc872 (`runs/release/README.md`), four seeds side
by side beside the other chains, from an empty build folder. Every clock, crossing, window and
route figure equals run 41's on 22fc872, placement and routing times apart:

| Seed | clk_core | clk_eth | clk_eth_rx | Hold | Crossings | `link_seen` | `mark_seen` | Record path | Placement | Routing |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 108.12 | 150.20 | 175.84 | 0 | 137 passed | 1.16 ns | 1.47 ns | 2.36 ns | 389 s | 633 s |
| 2 | 108.41 | 148.65 | 181.16 | 0 | 137 passed | 1.15 ns | 1.20 ns | 2.20 ns | 400 s | 540 s |
| 3 | 105.04 | 147.12 | 185.80 | 0 | 137 passed | 1.01 ns | 1.09 ns | 2.31 ns | 523 s | 469 s |
| 4 | 108.91 | 151.72 | 178.54 | 0 | 137 passed | 1.01 ns | 1.29 ns | 2.29 ns | 406 s | 539 s |

Every clock is met with no hold violation on all four seeds, and the clk_core margin check
passes:

```
check_core_margin: seed 1: clk_core 108.12 MHz, at least 95 MHz
check_core_margin: seed 2: clk_core 108.41 MHz, at least 95 MHz
check_core_margin: seed 3: clk_core 105.04 MHz, at least 95 MHz
check_core_margin: seed 4: clk_core 108.91 MHz, at least 95 MHz
check_core_margin: clk_core at least 95 MHz on all 4 seeds
```

![Placement of run 42, seed 1](placement_run42_seed1.png)

Seed 1 of release run 42, one tile per pixel group, coloured by the unit with the most cells
there: node units blue, aligner and spy memories cyan, core red, readout orange, timing and
control purple, Ethernet port green.
