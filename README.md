# Merger board FPGA

Production image of the level-1 calorimeter trigger merger board: an LFE5U-85F (speed grade 7,
CABGA554) that receives 512-bit frames from eight time-multiplexed processor nodes, puts them back
in crossing order, calibrates and sorts the jets, forms the jet, tower and missing sums on an
80 MHz core, sends a 192-bit record per crossing on a 480 Mb/s LVDS link and ships accepted
events over gigabit Ethernet, which also carries the register bus. Each record goes out in one
of two layouts: layout 1 with the four leading jets in full, or layout 2 with the forward-excluded
tower and jet missing sums in place of the jets' small-window energies.

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, clocks, pins and banks, latency budget, protocols, core schedule, readout, resets, clock crossings, accuracy |
| `doc/interface.rst` | every port and register, and the outcome where requests meet |
| `doc/design_review.rst` | review table: failing case, severity, fix, covering test |
| `runs/` | records of the runs that decided something |

The two documents are generated from `doc/parts/` and `doc/chapters/` by `doc/assemble.py`.

## Test command

```
make -j4 ci
```

`make ci` lints every RTL file with Verilator, slang and Icarus, runs the reference model's unit
tests, the cell model tests, every unit testbench, the top-level smoke cases against the reference
model (in both record layouts), the planted-fault check, synthesizes and packs the whole design,
tests the input window check on written tables and checks the generated documents. With `-j4`
make runs these stages four at a time. `.ci/run` installs what it needs and calls it.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the slot and register protocols; needs rumur (Debian package `rumur`), which `.ci/run` does not install |
| `make pnr` | place and route of the committed seed (1) in two nextpnr processes, with the timing, routed crossing, input window and placement reports |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make bitstream` | bitstream of seed 1 with the referenced-bank step, packed, unpacked and checked for VREF |
| `make tb-full` | every top-level case, both layouts, with line coverage |
| `make tb-fourstate` | four-state Icarus run, no unknown output after reset |
| `make tb-netlist` | 13 cases on the synthesized netlist: smoke, registers, readout, the host-only domain resets, `settings_eth`, `reset_held`, `no_board_reset` |
| `make long` | full-length runs: 20,000 accepts at 200 kHz, bunch and node clock recovery with a 15 ms PLL lock, protocol case 6 |
| `make release` | all of the above from a clean checkout, in five chains side by side, ending with a pass and fail count; each target logs into `build/release/logs`. It first installs any missing Debian tool (rumur included) when run as root, or stops and names what is missing (`scripts/release_tools.sh`). The readout run sets its length: 3.2 hours on the host of the f8beaf7 run, and about 6.5 hours at the rate measured in the run of 3bd17be on 15 cores |

`build/` holds every output. You can point it at a cache folder by hand to keep results between
checkouts; it is never committed.

## Status

Release 2.0 is commit 3bd17be. It adds the forward-excluded missing sums and record layout 2,
moves the record one core cycle later in both layouts, fixes the findings of the release 1.0
review, and registers the register bus of units 1 and 3 twice (design review row D8). The commits
after 3bd17be add the records of its release run, correct the documents and run the test command
with four jobs; they change no RTL, testbench or flow file. `make release` ran on 3bd17be as one
invocation from a clean clone; its record is in `runs/release/README.md`, and every figure below comes from it unless it names another run.
Earlier invocations of the release run on f8beaf7, d54533c, 27cd415 and 5fbd32f found the faults
listed there. The 20,000-accept readout run of the release run had not finished when the results
had to land (known issue 4).

**Latency change for the central trigger.** The record leaves the core one core cycle later than
in release 1.0 (J+11), in the other core phase, so the record reaches the link pins 16.67 ns later
at an even read delay (the default, 20) and 8.33 ns later at an odd one. The earliest frame of
`latency_0` now takes 221,750 ps (17.74 core cycles) from pin to pin, against 205,083 ps in
release 1.0, in both layouts. The central trigger's receive timing must be set again for this
release.

| Target | Figure | Met |
|---|---|---|
| every record bit-exact against the reference model, both layouts | `make tb-full`: 54 passed, 0 failed, 0 wrong records or datagrams; `make core-model-test`: 38,328 passed, 0 failed, with layout and mask written in mid-stream | yes |
| pin-to-pin latency at most 19 core cycles (237.5 ns), earliest frame included | 221,750 ps worst (17.74 cycles), `latency_0` and `latency_0_l2`; every `latency_N` case identical in both layouts to the picosecond | yes |
| identical latency after every reset | identical to the picosecond after 20 relocks (`relock`, `relock_l2`), after each domain reset alone, after an Ethernet reset with every setting kept (`settings_eth`), after a layout change (`layout_change`) and from configuration without a board reset (`no_board_reset`) | yes |
| each reset alone in mid-traffic, a transfer in the first cycle after it | the seven `reset_*` cases and their host-only variants, each first-cycle access checked against the one documented outcome; `reset_held` for a domain already in reset | yes |
| the image comes up from configuration alone | `no_board_reset` on the RTL and on the netlist: 242 settings read back at their reset values, records bit-exact, latency of `latency_0` | yes |
| line coverage of the RTL at least 90 % | 96.5 % (3,001 of 3,110 lines), `make tb-full` | yes |
| four-state run, no unknown output after reset | `make tb-fourstate`: 11 passed, 0 failed | yes |
| smoke test on the synthesized netlist | `make tb-netlist`: 13 passed, 0 failed: `smoke`, `registers`, `readout`, the seven host-only domain resets, `settings_eth`, `reset_held` and `no_board_reset`, every record and datagram checked | yes |
| every clock met with hold on the committed seed and one of three others | run 13: the committed seed 1 (clk_eth 134.54 MHz, clk_core 82.69 MHz), seed 2 (136.80 and 85.59 MHz) and seed 4 (141.38 and 94.12 MHz) meet every clock with hold; seed 3 misses clk_eth (121.24 MHz, the unit 1 refusal of an unused offset; known issue 13) (`runs/pnr/README.md`) | yes |
| every routed clock crossing listed, synchronized and bounded, alignment buffer included | every path between clock domains timed apart in the routed netlist, joint resets bounded with the spread of their synchronizer; 133 passed, 0 failed on each of the four seeds of run 13 | yes |
| every port pinned with its I/O standard | `make pins`: 17 passed, 0 failed, `test_vref` 5 passed (in `make ci`) | yes |
| banks 2, 3, 6 and 7 at 2.5 V with referenced node inputs | `make bitstream`: banks 2, 3, 6 and 7 at VCCIO 2.5 V with VREF on, nodes 0 to 4 on SSTL18_I, `check_vref` pass (89 PIOs in 29 tiles compared bit by bit); nodes 5 to 7 on LVCMOS25 in banks without VREF | nodes 0 to 4 only (known issues 1 and 2) |
| bitstream packs | `make bitstream` of seed 1: `ecppack --compress`, 1,289,539 bytes, unpacked and checked | yes |
| readout of 200 kHz of accepts | `make long-readout` (f8beaf7, known issue 4): 20,000 accepts at 211.3 kHz on average under the trigger rules (99 bursts of 8, 0 rule violations), 20,000 datagrams, 0 wrong, 0 lost; derandomizer peak 189 words against the derived 208, busy never asserted; 94.7 ms simulated in 11,373 s. On 3bd17be the run started at 09:39 in the release run and had simulated 57.5 ms of its 94.7 ms at 13:41 (12,000 accepts, 11,999 datagrams, 0 wrong, FIFO peak 65 words so far; 2,291,568 good records, 0 wrong); it had not finished when the results had to land | yes on f8beaf7, not finished on 3bd17be |
| resume within 50 ms of the bunch clock returning, without host action | `make long-recovery`: real restart timer, 1 ms qualification windows, PLL lock 15 ms; good records 17.20 ms after a return just before a restart and 32.19 ms in the worst case (restart cutting a lock in progress), 31.97 ms after a 2 ms outage; node-clock outage of 5 ms, good records 2.908 ms after the return (`make long-recovery-node`); no host frame sent | yes |
| each unit out of context a third faster than its clock | met by the core (clk_core 117.2 to 122.5 MHz against 106.7 MHz and clk_eth 201.7 to 219.1 MHz on seeds 1 to 4, core RTL of c77796f, `runs/core/README.md`) and the link unit (`link_readout` clk_eth 198.4 to 208.5 MHz on four seeds on the link RTL of c77796f, 195.2 MHz on seed 1 of the b5db70b version, later versions not run out of context, `runs/link/README.md`); missed by the input subsystem's Ethernet clock (known issue 3) and by the Ethernet port on the release 2.0 RTL (clk_eth 172.35 to 186.46 MHz against 188 MHz, known issue 6) | no |
| protocol models under five minutes each | `make model`: 8 passed, 0 failed, after rumur was installed on the build host (the first pass of the release run stopped at `rumur not found`) | yes |
| protocol case 6, 65,536 OPENs | `make long-protocol`: 10 passed, 0 failed, 65,536 OPENs, 0 wrong replies; `make long-protocol-mutant` catches a port that issues the current session again (7 passed, 3 failed on the copy) | yes |
| CI within about 20 minutes | `.ci/run` (`make -j4 ci`) from a fresh clone of e6fda12 with an empty HOME passed in 865 s, beside the readout run. With the stages one after another it took 1,566 s on a762463 on the same host (by the build folders' times about 470 s in the top-level smoke cases, 390 s in the planted-fault check and 306 s in the synthesis), and 945 s on 27cd415 on the host of the earlier release runs, where single-threaded runs are about twice as fast; `make ci` in the release run passed in 21 minutes beside the other chains. `make -j4 ci` with a planted line in a document part fails with status 2 at the document check | yes |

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
3. **Out-of-context margin of the input subsystem's Ethernet clock.** Best figures 192.7, 194.0,
   180.6 and 190.4 MHz on seeds 1 to 4 against 187.5 MHz (release 1.0 RTL, `runs/input/README.md`,
   run 15). On the start-up and lock-flag change of cf236fb, development runs of `make input-ooc`
   gave 167.3, 196.6, 184.7 and 148.5 MHz, and the same tree without that change 187.3, 163.0,
   181.9 and 198.3 MHz, so the spread is placement and not the change. The limit is a plain route
   from the boundary request register to a node unit's first request stage, because out of context
   nothing holds a node unit near its bank. Three changes were made before (registered bus at the
   boundary, two-stage decode, registered request per node unit, then request and answer stages
   and the spy memory's output register). In the full device no clk_eth limit of run 13 lies in
   the input subsystem.
4. **Readout run on f8beaf7.** The 20,000-accept readout run has passed on f8beaf7, the first
   commit of the release run, and not on the release commit 3bd17be. On 3bd17be it started at
   09:39 in the release run and had simulated 57.5 ms of its 94.7 ms at 13:41, with 12,000 accepts,
   11,999 datagrams and 0 wrong; it had not finished when the results had to land. On this host it
   simulates about 0.25 ms per minute, with the other chains or without them, and needs about 6.5
   hours. The RTL differs from f8beaf7 by the spy memory's arm count after an Ethernet reset, the
   no-data boundary after a bunch reset and its comparison modulo the orbit count, one more
   transmit stage before the Ethernet frame check sequence, a second register on the receive
   hold, the firmware version, two register decodes that yosys proves equal to their earlier form,
   and the second bus register of units 1 and 3. The readout run has no Ethernet reset, no bunch
   reset after its start and no receive hold, and its accepts start only once the board is ready
   after the first BCR and its grace window. The transmit stage delays every frame by one Ethernet
   cycle.
5. **Floorplan.** A region for the Ethernet port beside bank 0 made clk_eth worse on two of three
   seeds, and regions for the node units and the core never finished the static placer's
   legalisation (run 7). No region is applied. Seeds 1, 2 and 4 of run 13 meet every clock without
   one.
6. **Ethernet port out of context.** On the port of f0ae395 `make eth-ooc-seeds` meets 188 MHz with
   hold on all four seeds: `clk_eth` 191.94, 192.34, 195.43 and 189.83 MHz (run 29 of
   `runs/eth/README.md`, on 4f42293, whose RTL is the same). The margin is thin, 1.0 % on seed 4,
   where the transmit CRC limits. Out of context the receive clock is routed in the fabric, and in
   five of the twelve development runs one or two seeds showed a hold violation of up to 0.25 ns
   between two of its flip-flops. A global buffer on each clock of the out-of-context netlist, as on
   the board, made nextpnr 0.11.1 fail in both routers, so the flow is unchanged. Two later changes of
   a few LUTs each (runs 31 and 32) moved single seeds to 185.80 and 172.41 MHz, so a later change can
   miss the target out of context by placement alone. The full-device runs route RXC on a global
   network.
7. **Placement-dependent core path.** The forward sums go from the aligner's frame register through
   an adder into the tower gain multipliers in one cycle (J+4), and out of context this path starts
   at a port and is not timed. In run 13 it limits clk_core on seeds 1, 3 and 4 (12.09, 10.63 and
   10.62 ns); on the committed seed 1 it leaves 3.4 % of margin, with 6.80 ns of routing. On seed 3 of the
   f8beaf7 run, where the aligner's register was placed 55 columns from the multiplier, it took
   13.76 ns (72.7 MHz). A later placement can miss clk_core on this path. On seed 2 of run 13 the
   core reset limits clk_core instead (11.68 ns, 5.03 ns from the reset register to the aligner).
8. **Netlist coverage.** `make tb-netlist` runs 13 cases. The testbench-edge variants of the
   reset cases, the Ethernet PLL lock loss of `reset_eth`, `relock_late`, `late_frame`, `boundary`
   and the full-length cases read or force nets of the RTL hierarchy that the flattened netlist
   does not keep, and the netlist has no model of the alignment buffers' read-write collision, so
   none of these runs there (verification chapter). The 10 ms start-up hold is shortened by a
   force in every netlist case.
9. **Untimed paths.** The pad to `DELAYF` to `IDDRX1F` paths and the `ODDRX2F` inputs are not timed
   out of context. The accept and BCR window (0 to 6.5 ns, interface budget chapter) is checked on
   every routed seed, but nextpnr and the Trellis database give the global clock network and the
   DCCA no delay, so the clock insertion holds only its routed part (0.14 ns). The release 2.0 seeds
   give 2.04 to 2.82 ns (`runs/pnr/README.md`), so the 0 ns end holds only while the global
   network and the DCCA add less than 2.04 ns, which is assumed until the data sheet confirms it.
   Every interface budget rests on assumed figures, which are marked.
10. **Known test weaknesses.** After an Ethernet reset alone the clock monitors need two windows
    before they notice a stopped node clock. Slot test case 4 (`relock_late`) reaches the tag
    check and the word recheck together in every run, so it does not show the recheck as the only
    guard, and the slot never holds a frame with the same BCN from an earlier orbit, which only the
    slot model's short orbit reaches. The last-cycle-before reads of the reset cases accept status
    1, the value, or no answer when the unit itself was reset. The saturation of the excluded jet
    magnitude cannot be reached on its own, because it needs HT above 4095, which sets the
    overflow bit already (core chapter, `make model-test`), so no test shows that term. The
    initial values of unit 1's node clock lost flags and `node_arst` and of the master copies of
    RECORD_LAYOUT and FORWARD_ETA are replaced as the design starts by the board reset, whose
    synchronizers start asserted, so `no_board_reset` sees what they hold once that reset has
    acted and no test can see the initial values alone. The state of unit 1's node reset flags
    at configuration, the `LINK_STATUS` read while the core is held in reset, `layout_cut` and the
    check of every record's busy bit against the readout read or force nets of the RTL hierarchy,
    so on the netlist only the node units' first release is checked.
11. **Recovery runs start with a short lock.** The bunch-clock recovery cases use the PLL model's
    2.5 us lock at start-up and switch to the assumed 15 ms only once the board runs, to save
    simulated time. The recovery itself is measured with the 15 ms lock.
12. **ICMP echo tests.** The port answers ICMP echo from its own echo buffer (Ethernet chapter), but
    `make eth-tb` has no echo case yet, and the top-level case with a line-rate echo flood, back-to-back
    spy memory reads and readout at the trigger rules' rate has not run. Until then ICMP echo is
    checked only by the development cases recorded in `runs/eth/README.md`. The readout chapter's new
    busy threshold of 442 words (17 datagrams) is not yet the reset value of `BUSY_THRESHOLD`, which
    is still 312.
13. **Closure margins of the release commit.** In run 13 the committed seed 1 and seeds 2 and 4
    meet every clock with hold, and seed 3 misses clk_eth by 0.25 ns (121.24 MHz). The clk_eth
    limit of seeds 2 and 3 is the refusal of an unused unit 1 offset behind the second bus
    register, which the placer keeps beside only the first LUT of the decode. Three changes were made to the
    register decodes of units 1 and 3 (terms registered in the units, b60eae7 and 5fbd32f; a second
    bus register, 3bd17be), and a fourth, a flat decode of every unit 1 select, was tried in run 14
    and not kept: the unit 1 decode left the limits of every seed, but the committed seed then
    missed clk_eth (124.64 MHz) on the Ethernet reset of the MDIO block and seed 4 (122.43 MHz) on
    the unit 3 decode. What remains are register-to-register routes of 5 to 7 ns across the device.
    clk_core keeps 3.4 % of margin on the committed seed (known issue 7). The router took 1,936 to
    7,834 s per seed. Its overuse lies in the centre of the die, half of it around the aligner's
    word crossbar and its stage enables (runs 15 to 18 in `runs/pnr/README.md`). Router2 does not
    converge there, and regions, fixed sites and the heap placer for the crossbar did not give a
    placement that nextpnr completes, so the cause is not removed. Routed from the saved placement
    in a second process, as the flow now does, router1 took 1,631 to 2,306 s on the four release
    2.0 placements and every seed placed and routed within 53 minutes, but why the saved placement
    routes faster is not known and each placement was routed once.
