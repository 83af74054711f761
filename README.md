# Merger board FPGA

Production image of the level-1 calorimeter trigger merger board: an LFE5U-85F (speed grade 7,
CABGA554) that receives 512-bit frames from eight time-multiplexed processor nodes, puts them back
in crossing order, calibrates and sorts the jets, forms the jet, tower and missing sums on an
80 MHz core, sends a 192-bit record per crossing on a 480 Mb/s LVDS link and ships accepted
events over gigabit Ethernet, which also carries the register bus.

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, clocks, pins and banks, latency budget, protocols, core schedule, readout, resets, clock crossings, accuracy |
| `doc/interface.rst` | every port and register, and the outcome where requests meet |
| `doc/design_review.rst` | review table: failing case, severity, fix, covering test |
| `runs/` | records of the runs that decided something |

The two documents are generated from `doc/parts/` and `doc/chapters/` by `doc/assemble.py`.

## Test command

```
make ci
```

`make ci` lints every RTL file with Verilator, slang and Icarus, runs the reference model's unit
tests, the cell model tests, every unit testbench, the top-level smoke cases against the reference
model, the planted-fault check, synthesizes and packs the whole design and checks the generated
documents. `.ci/run` installs what it needs and calls it.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the slot and register protocols (rumur) |
| `make pnr` | place and route of the committed seed (1) with the timing, routed crossing and placement reports |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make bitstream` | bitstream of seed 1 with the referenced-bank step, packed, unpacked and checked for VREF |
| `make tb-full` | every top-level case with line coverage |
| `make tb-fourstate` | four-state Icarus run, no unknown output after reset |
| `make tb-netlist` | smoke, registers and readout cases on the synthesized netlist |
| `make long` | full-length runs: 20,000 accepts at 200 kHz, bunch and node clock recovery with a 15 ms PLL lock, protocol case 6 |
| `make release` | all of the above from a clean checkout |

`build/` holds every output. You can point it at a cache folder by hand to keep results between
checkouts; it is never committed.

## Status

Release 1.0 is commit 61c56d0. The commits after it add the records of its release run and one change of `rtl/eth/eth_readout.sv` that takes the slot state from the next-state logic in place of a second copy of it; that change ran `make eth-tb`, `make lint` and the `readout`, `registers` and `reset_eth` cases, and no release run. The release run is recorded in `runs/release/README.md`: the
targets of `make release` ran from clean checkouts, `make ci`, `make model`, `make pnr-seeds`,
`make bitstream`, `make tb-full`, `make tb-fourstate` and `make long` on commit 87989bb and
`make tb-netlist` on 61c56d0, which differs from 87989bb only by the netlist guard of the
full-length cases and by documents. Figures from earlier runs name their run.

| Target | Figure | Met |
|---|---|---|
| every record bit-exact against the reference model, every top-level case | `make tb-full`: 30 passed, 0 failed, 0 wrong records or datagrams (release run) | yes |
| pin-to-pin latency at most 19 core cycles (237.5 ns), earliest frame included | 205,083 ps worst (16.41 cycles), case `latency_0` (release run) | yes |
| identical latency after every reset | identical to the picosecond after 20 relocks (`relock`), after each domain reset alone (`reset_node0`, `reset_node7`, `reset_bunch`, `reset_core`, `reset_link`, `reset_eth_rx`, `reset_eth`) and after an Ethernet reset alone with every setting kept (`settings_eth`) (release run) | yes |
| each reset alone in mid-traffic, a transfer in the first cycle after it | the seven `reset_*` cases, every port at the last edge before and the first edge after the reset (release run) | yes |
| line coverage of the RTL at least 90 % | 95.7 % (2809 of 2936 lines), `make tb-full` (release run) | yes |
| four-state run, no unknown output after reset | `make tb-fourstate`: 11 passed, 0 failed (release run) | yes |
| smoke and host cases on the synthesized netlist | `make tb-netlist` (release run, 61c56d0): `smoke` 4,054 records, `registers` 10,859 records and 49 register replies, `readout` 46,182 records and 228 datagrams, 0 wrong; 30 min with the build | yes |
| every clock met with hold on the committed seed and one of three others | release run (`make pnr-seeds`): seeds 1, 3 and 4 meet every clock with hold, clk_eth 132.4, 142.2 and 139.4 MHz, clk_core 105.0, 98.8 and 104.5 MHz; seed 2 misses clk_eth (118.1 MHz) | yes |
| every routed clock crossing listed, synchronized and bounded, alignment buffer included | release run: every path between clock domains timed apart in the routed netlist, the eight alignment buffers bounded; seeds 1, 3 and 4 120 passed, 0 failed; seed 2 one reset-assertion bound over (8.30 ns against 8.0 ns) | yes |
| every port pinned with its I/O standard | `make pins`: 17 passed, 0 failed, `test_vref` 5 passed (release run, in `make ci`) | yes |
| banks 2, 3, 6 and 7 at 2.5 V with referenced node inputs | release run (`make bitstream`): banks 2, 3, 6 and 7 at VCCIO 2.5 V with VREF on, nodes 0 to 4 on SSTL18_I, `check_vref` pass (89 PIOs compared bit by bit); nodes 5 to 7 on LVCMOS25 in banks without VREF | nodes 0 to 4 only (known issues 1 and 2) |
| bitstream packs | release run: `ecppack --compress` of seed 1, 1,261,099 bytes, unpacked and checked | yes |
| readout of 200 kHz of accepts | `make long-readout` (release run): 20,000 accepts at 211.3 kHz on average under the trigger rules (99 bursts of 8, 0 rule violations), 20,000 datagrams, 0 wrong, 0 lost; derandomizer peak 189 words against the derived 208, busy never asserted | yes |
| resume within 50 ms of the bunch clock returning, without host action | `make long-recovery` (release run): real restart timer, 1 ms qualification windows, PLL lock 15 ms; good records 17.2 ms after a return just before a restart and 32.2 ms in the worst case (restart cutting a lock in progress); node-clock outage 2.9 ms (`make long-recovery-node`); no host frame sent | yes |
| each unit out of context a third faster than its clock | met by the core (all six seeds, `runs/core/README.md`), the timing unit (201.7 MHz on clk_eth, release checkout) and the Ethernet port on setup, which misses hold by 0.05 ns on seed 1 (known issue 6); missed by the input subsystem's Ethernet clock on seed 3 (180.6 MHz against 187.5 MHz, `runs/input/README.md`) and by the link unit's Ethernet clock on the release RTL (180.6 MHz against 188 MHz, `runs/link/README.md`) | no |
| protocol models under five minutes each | `make model`: 8 passed, 0 failed (release run) | yes |
| protocol case 6, 65,536 OPENs | `make long-protocol` (release run): 65,536 OPENs, 0 wrong replies, the write after the wrap executes once; `make long-protocol-mutant` catches a port that issues the current session again | yes |
| CI within about 20 minutes | `.ci/run` from a fresh clone of 61c56d0 with an empty HOME: every stage passed in 9 min 23 s | yes |

## Known issues

Each entry gives the reason. Nothing here is waived.

1. **Referenced inputs of nodes 5 to 7.** Banks 2, 3, 6 and 7 are the only banks with a VREF pin,
   and after the link pairs, the bunch clock and the VREF pins they hold five whole nodes. Nodes
   5 to 7 sit in banks 0 and 1 on LVCMOS25, so the requirement that every node input is
   referenced holds for nodes 0 to 4 only (pins chapter of the specification).
2. **Referenced banks outside nextpnr's rule.** nextpnr refuses a referenced input in a 2.5 V
   bank, so the node inputs of banks 2, 3, 6 and 7 are placed and routed as LVCMOS25 and
   `scripts/vref_config.py` writes the SSTL18_I receivers, VREF and VCCIO 2.5 V before packing.
   The SSTL18_I receiver's support at VCCIO 2.5 V and the VREF range are assumptions to be
   confirmed from the device data sheet before the board is built.
3. **Out-of-context margin of the input subsystem's Ethernet clock.** 192.7, 194.0, 180.6 and
   190.4 MHz on seeds 1 to 4 against 187.5 MHz (`runs/input/README.md`, run 15). Seed 3 misses on
   a plain route from the boundary request register to node 7's first request stage, because out
   of context nothing holds a node unit near its bank. Three changes were made before (registered
   bus at the boundary, two-stage decode, registered request per node unit) and this run added two
   request and two answer stages per node unit and the spy memory's output register.
4. **Seed 2 of the release run and the link unit's register answer.** Seed 2 misses clk_eth
   (118.1 MHz) on the link unit's register answer, from its request register placed 4.9 ns of
   routing away, and one bound of the crossing check (reset assertion into a joint reset, 8.30 ns
   against 8.0 ns). The release rule is met by seeds 1, 3 and 4. Out of context the same answer
   reaches 180.6 MHz on the release RTL against 188 MHz (four gates from the registered select to
   the answer register's clear), after 215.3 MHz before the readout staging change; the fix,
   registering the error term, was not made after the release run.
5. **Floorplan.** A region for the Ethernet port beside bank 0 made clk_eth worse on two of three
   seeds, and regions for the node units and the core never finished the static placer's
   legalisation (run 7). No region is applied. Run 6 also had one seed (3) whose placement did not
   finish in 89 minutes; it placed in 5 minutes in run 8.
6. **Hold out of context.** `eth_port`'s seed 1 misses hold by 0.05 ns on the RXC synchronizer,
   which is routed in the fabric out of context. The full-device runs report no hold violation.
7. **Board reset after configuration.** The settings of units 0 to 4 and 8 to 15 get their reset
   values only from the board reset, so the board must assert `board_reset_n` after configuration.
   Verilator runs no asynchronous reset that is already asserted at time zero, so the testbench
   starts with the reset released and pulses it.
8. **Netlist coverage.** `make tb-netlist` runs `smoke`, `registers` and `readout`. The reset and
   full-length cases force or read nets of the RTL hierarchy that the flattened netlist does not
   keep, and the 10 ms start-up hold is always shortened by a force, so none of these runs on the
   netlist.
9. **Untimed paths.** The pad to `DELAYF` to `IDDRX1F` paths and the `ODDRX2F` inputs are not timed
   out of context. The window of the accept and BCR pad-to-register delay less the clock insertion
   (0 to 6.5 ns, interface budget chapter) is not checked by the flow. Every interface budget
   rests on assumed figures, which are marked.
10. **Known test weaknesses.** After an Ethernet reset alone the clock monitors need two windows
    before they notice a stopped node clock. The playback and spy memories are not read back in
    `settings_eth`. A `DOMAIN_RESET` write for a domain already held in reset by its own condition
    was not tested. A register access in the first cycle after a reset may
    be answered with status 1 or correctly; the cases accept both. The trigger-rule generator of
    the readout run reads "4 crossings apart" as the spacing of accepted crossings. Slot test case 4
    of the specification (a relock whose first frame is late, swept over 16 crossings) has not
    been run.
11. **Recovery runs start with a short lock.** The bunch-clock recovery cases use the PLL model's
    2.5 us lock at start-up and switch to the assumed 15 ms only once the board runs, to save
    simulated time. The recovery itself is measured with the 15 ms lock.
12. **Not built.** The forward-excluded missing sums of the later change (the frame reserves the
    forward partial sums, and the latency budget keeps one spare cycle). ICMP echo on the
    Ethernet port.
