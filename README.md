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
checks that the kept register copies survive synthesis, tests the input window and register bus route checks on written tables and checks the generated documents. With `-j4`
make runs these stages four at a time. `.ci/run` installs what it needs and calls it.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the slot and register protocols; needs rumur (Debian package `rumur`), which `.ci/run` does not install and `make release` does |
| `make pnr` | place and route of the committed seed (1) in two nextpnr processes, with the timing, routed crossing, input window, register bus route and placement reports |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make bitstream` | bitstream of seed 1 with the referenced-bank step, packed, unpacked and checked for VREF |
| `make tb-full` | every top-level case, both layouts, with line coverage |
| `make tb-fourstate` | four-state Icarus run, no unknown output after reset |
| `make tb-netlist` | 13 cases on the synthesized netlist: smoke, registers, readout, the host-only domain resets, `settings_eth`, `reset_held`, `no_board_reset` |
| `make eth-tb-netlist` | the 127 checks of `make eth-tb` on the synthesized Ethernet port, with the cell models of the netlist run |
| `make long` | full-length runs: 20,000 accepts at 200 kHz, readout at the trigger rules' rate under host load (`make long-flood`), bunch and node clock recovery with a 15 ms PLL lock, protocol case 6 |
| `make release` | all of the above from a clean checkout, in five chains side by side, ending with a pass and fail count; each target logs into `build/release/logs`. It first installs any missing Debian tool (rumur included) when run as root, or stops and names what is missing (`scripts/release_tools.sh`). The release 2.1 run ended with its count (12 passed, 1 failed) 2 hours 27 minutes after its start, after the netlist cases, the only failure, were stopped by hand once their fault was found (known issue 13, `runs/release/README.md`) |

`build/` holds every output. You can point it at a cache folder by hand to keep results between
checkouts; it is never committed.

## Status

Release 2.1 is commit 1abb153, and its release run is recorded in `runs/release/README.md`
(release 2.0, commit 3bd17be, keeps its figures in the same record). Release 2.1 adds ICMP echo
from an echo buffer of its own, sends readout payloads ahead of every other frame (busy threshold
442 words, readout chapter), takes the forward sums from the aligner, gives every unit its own
copies of the register bus and of the Ethernet-side resets, copies the aligner's stage enables per
word, checks the accept and BCR input window and the register bus route of the input subsystem on
every routed seed, places and routes in two nextpnr processes, and makes the readout run about
five times faster. The firmware version register reads 2.1. The plan and its review are in the
design review document (rows D9 to D11, E1 to E8, P1 to P3, F1 to F5 and T1 to T8). The figures
below come from the release run of 1abb153 unless a row names another run. The RTL of 1abb153 is
that of 1d0d117, so the development runs of 1d0d117 named in some rows apply to it. Two targets
are not met: seed 3 misses clk_eth (known issue 12), and the netlist cases failed in the release
run on a fault of the top-level testbench that c0348ab fixes (known issue 13).

The record time and the latency are those of release 2.0. The earliest frame of `latency_0` takes
221,750 ps (17.74 core cycles) from pin to pin in both layouts, 16.67 ns more than in release 1.0,
so a central trigger set up for release 1.0 must set its receive timing again.

| Target | Figure | Met |
|---|---|---|
| every record bit-exact against the reference model, both layouts | `make tb-full`: 56 passed, 0 failed, 0 wrong records or datagrams; `make core-model-test`: 38,405 passed, 0 failed, with layout and mask written in mid-stream and 96 directed events on the excluded tower rounding edge | yes |
| pin-to-pin latency at most 19 core cycles (237.5 ns), earliest frame included | 221,750 ps worst (17.74 cycles), `latency_0` and `latency_0_l2` of `make tb-full` | yes |
| identical latency after every reset | `relock`, `relock_l2`, each domain reset alone, `settings_eth`, `layout_change` and `no_board_reset` in `make tb-full` | yes |
| each reset alone in mid-traffic, a transfer in the first cycle after it | the seven `reset_*` cases and their host-only variants, each first-cycle access checked against its documented outcome; `reset_held`; `layout_cut` for a layout write cut by a core reset (`make tb-full`) | yes |
| the image comes up from configuration alone | `no_board_reset`: 244 settings read back at their reset values, RECORD_LAYOUT and FORWARD_ETA included, records bit-exact, latency of `latency_0` (`make tb-full`) | yes |
| line coverage of the RTL at least 90 % | 96.3 % (3,167 of 3,288 lines), `make tb-full` | yes |
| four-state run, no unknown output after reset | `make tb-fourstate`: 11 passed, 0 failed | yes |
| smoke test on the synthesized netlist | `make tb-netlist` failed in the release run: the host of the top-level testbench never sent its first request in the netlist build, so no case with host traffic opened a session (known issue 13); records bit-exact in the seven cases that ran. The testbench is fixed in c0348ab, where `make tb-netlist` has not run. The port alone passes on its netlist (`make eth-tb-netlist` on 0fce31e, the RTL of 1abb153: 127 passed, 0 failed). Last passed on 3bd17be (release 2.0 run, 13 passed) | no |
| every clock met with hold on the committed seed and one of three others | `make pnr-seeds` (run 22 of `runs/pnr/README.md`, the routed netlists of development run 20): seeds 1, 2 and 4 meet every clock with hold (clk_eth 144.22, 143.10 and 131.35 MHz), seed 3 misses clk_eth at 106.30 MHz (known issue 12) | yes |
| clk_core at least 95 MHz on all four seeds | 102.98, 104.99, 100.78 and 104.50 MHz (release 2.0: 82.69 to 94.12 MHz) | yes |
| every clock met with hold on all four seeds | seed 3 misses clk_eth at 106.30 MHz, best figure of that seed 118.61 MHz (development run 19, known issue 12) | no |
| each seed placed and routed within 60 minutes | 2,275 to 2,605 s per seed, placement 893 to 951 s, routing 1,357 to 1,670 s, four seeds side by side beside the other chains | yes |
| every routed clock crossing listed, synchronized and bounded, alignment buffer included | 133 passed, 0 failed on each of the four seeds | yes |
| accept and BCR window, 0 to 6.5 ns from the routed delays | 1.89 to 2.90 ns on the four seeds, with the global clock network taken as no delay (known issue 8) | yes, with that assumption |
| register bus route of the input subsystem within the 8 ns clk_eth period, every hop of every node unit | 72 of 72 hops on each seed, worst 5.65, 5.88, 6.14 and 5.99 ns (`runs/input/README.md`) | yes |
| every port pinned with its I/O standard | `make pins`: 17 passed, 0 failed, `test_vref` 5 passed (in `make ci`) | yes |
| banks 2, 3, 6 and 7 at 2.5 V with referenced node inputs | `make bitstream`: banks 2, 3, 6 and 7 at VCCIO 2.5 V with VREF on, nodes 0 to 4 on SSTL18_I, `check_vref` pass (89 PIOs in 29 tiles compared bit by bit); nodes 5 to 7 on LVCMOS25 in banks without VREF | nodes 0 to 4 only (known issues 1 and 2) |
| bitstream packs | `make bitstream` of seed 1: `ecppack --compress`, 1,304,096 bytes, unpacked and checked | yes |
| readout of 200 kHz of accepts | `make long-readout`: 20,000 accepts at 211.3 kHz under the trigger rules (99 bursts of 8, 0 rule violations), 20,000 datagrams, 0 wrong, 0 lost, derandomizer peak 189 words against the derived 416, busy never asserted, 3,791,539 records, 0 wrong; 84 minutes with its build, inside the release run | yes |
| readout first while the host loads the port | `make long-flood`: 2,000 accepts at 221.9 kHz with back-to-back spy reads of the largest RESPONSE, 122 ARP requests and a flood of 826 largest echo requests; 2,000 datagrams, 0 wrong, peak 189 words against the derived 416, busy never asserted, every RESPONSE, ARP and echo reply checked (`runs/tb/README.md`); the same case on 3bd17be asserts busy | yes |
| ICMP echo | `make eth-tb` (in `make ci`): 127 passed, 0 failed, with the echo cases of the verification chapter | yes |
| resume within 50 ms of the bunch clock returning, without host action | `make long-recovery`: real restart timer, 1 ms qualification windows, PLL lock 15 ms; good records 17.20 ms after a return just before a restart, 32.19 ms in the worst case (restart cutting a lock in progress) and 31.97 ms after a 2 ms outage; `make long-recovery-node`: a 5 ms node clock outage, good records 2.908 ms after the return | yes |
| each unit out of context a third faster than its clock | core with a stand-in register at every input: clk_core 120.53 to 123.11 MHz on four seeds (a2a3da3, `runs/core/README.md`); Ethernet port: clk_eth 193.76 to 201.69 MHz on four seeds with no hold violation (1d0d117, run 33 of `runs/eth/README.md`); link unit: `timing_control` 196.16 and `link_readout` 199.56 MHz on seed 1 (fcb8755, `runs/link/README.md`); input subsystem: clk_eth missed on two seeds (known issue 3) | no |
| protocol models under five minutes each | `make model`: 8 passed, 0 failed | yes |
| protocol case 6, 65,536 OPENs | `make long-protocol`: 10 passed, 0 failed; `make long-protocol-mutant` catches a port that issues the current session again | yes |
| CI within about 20 minutes | `.ci/run` (`make -j4 ci`) from a fresh clone with an empty HOME passed in 675 s on 75e0e3e and in 825 s on 1abb153 beside the release run; `make ci` inside the release run passed in 22 minutes beside the other chains, the planted-fault check catching every row it ran (10 passed, 0 failed) | yes |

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
3. **Out-of-context margin of the input subsystem's Ethernet clock.** On the RTL of 8e3704a
   `make input-ooc` gave clk_eth 185.60, 175.44, 193.54 and 190.11 MHz on seeds 1 to 4 against
   187.5 MHz (run 16 of `runs/input/README.md`), so seeds 1 and 2 miss. This was the attempt that
   gave each node unit a third request stage and its own bus and reset copies, after three earlier
   ones (registered bus at the boundary, two-stage decode, registered request per node unit, then
   request and answer stages and the spy memory's output register). The limits moved inside the
   node units: node 6's own reset register to its request registers (4.57 ns, seed 1) and node 7's
   status valid flag to `arm_issued` (seed 2). Out of context nothing holds a node unit near its
   bank. In the full device no clk_eth limit of runs 19 and 20 lies in the input subsystem, and
   every routed seed times each hop of the register bus route between the boundary and every node
   unit (`make boundary-routes`, section "Full-device register bus route" of
   `runs/input/README.md`). In the release run the worst hop is 5.65, 5.88, 6.14 and 5.99 ns on
   the four seeds, against the 8 ns period. Not tried: a registered copy of the status valid flag,
   and no reset on the idle request registers.
4. **Floorplan.** A region for the Ethernet port beside bank 0 made clk_eth worse on two of three
   seeds, and regions for the node units and the core never finished the static placer's
   legalisation (run 7). Regions and fixed sites for the aligner's crossbar stages did not give a
   placement that nextpnr completes either (run 15). No region is applied. The Ethernet port is
   placed at the bottom of the die, away from its pins in bank 0, which is behind the clk_eth
   miss of seed 3 (known issue 12). Pinning only the port's three block RAMs beside bank 0 (run
   23) moved the clk_eth limit to the readout FIFO's read side and took clk_core below 95 MHz on
   both seeds tried.
5. **Ethernet port out of context.** On the RTL of 1d0d117 `make eth-ooc-seeds` meets 188 MHz on all
   four seeds, 193.76 to 201.69 MHz, with no hold violation (run 33 of `runs/eth/README.md`). Out of
   context the receive clock is routed in the fabric, and in five of the twelve earlier runs of the
   port one or two seeds showed a hold violation of up to 0.25 ns between two of its flip-flops. A
   global buffer on each clock of the out-of-context netlist made nextpnr 0.11.1 fail in both
   routers, so the flow is unchanged, and a later change can lose the target or hold out of context
   by placement alone (runs 31 and 32 moved single seeds to 185.80 and 172.41 MHz, and run 34, a
   change inside the receive parser that touched none of the worst paths, gave seed 1 184.81 MHz
   and seed 4 a hold violation of 0.01 ns). The full-device runs route RXC on a global network and
   report no hold violation.
6. **Core paths.** The forward sums now come from registers in the aligner (review row D9), and in
   run 20 clk_core is 100.78 to 104.99 MHz on the four seeds. The limits are inside the aligner
   (the BCN and phase registers into the node offset and the descriptor claims) and in the core
   (the verdict into the early record CRC, a product into a sum tree), all with 7.2 to 7.7 ns of
   routing. Out of context the core meets 106.7 MHz with a stand-in register at every input
   (120.53 to 123.11 MHz, run 42 of `runs/core/README.md`), but the stand-ins sit beside their
   loads, which the aligner's registers do not in the full device.
7. **Netlist coverage.** `make tb-netlist` runs 13 cases. The testbench-edge variants of the
   reset cases, the Ethernet PLL lock loss of `reset_eth`, `relock_late`, `late_frame`, `boundary`
   and the full-length cases read or force nets of the RTL hierarchy that the flattened netlist
   does not keep, and the netlist has no model of the alignment buffers' read-write collision, so
   none of these runs there (verification chapter). The 10 ms start-up hold is shortened by a
   force in every netlist case.
8. **Untimed paths.** The pad to `DELAYF` to `IDDRX1F` paths and the `ODDRX2F` inputs are not timed
   out of context. The accept and BCR window (0 to 6.5 ns, interface budget chapter) is checked on
   every routed seed, but nextpnr and the Trellis database give the global clock network and the
   DCCA no delay, so the clock insertion holds only its routed part (0.14 ns). The seeds of run 20
   give 1.89 to 2.90 ns (`runs/pnr/README.md`), so the 0 ns end holds only while the global
   network and the DCCA add less than 1.89 ns, which is assumed until the data sheet confirms it.
   Every interface budget rests on assumed figures, which are marked.
9. **Known test weaknesses.** After an Ethernet reset alone the clock monitors need two windows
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
10. **Recovery runs start with a short lock.** The bunch-clock recovery cases use the PLL model's
    2.5 us lock at start-up and switch to the assumed 15 ms only once the board runs, to save
    simulated time. The recovery itself is measured with the 15 ms lock.
11. **ICMP echo limits.** The port answers echo requests of up to 977 data bytes (the 1023-byte
    receive limit) and drops fragments. A request that finds both halves of the echo buffer
    holding replies is dropped and counted, so under a flood most requests are dropped (462 of 826
    in `readout_flood`). Review row P3's failing case needs requests repeated from the host's cache
    to fail on release 2.0, because each spy read executes for about 44 us before its RESPONSE is
    queued (`runs/tb/README.md`). The flood case runs in `make long-flood`, outside `make tb-full`.
12. **Closure on every seed.** The release run (run 22 of `runs/pnr/README.md`, the routed netlists
    of development run 20) meets every clock with hold on seeds 1, 2 and 4, and clk_core is 100.78
    to 104.99 MHz on all four, but seed 3 misses clk_eth at 106.30 MHz. Its limit is new with ICMP
    echo: the receive parser's ICMP checksum control, a header field through four LUTs into the
    reset of `icmp_active`, 9.41 ns with 7.76 ns of routing, because the placer split the parser
    between the RGMII pins at the top of the die and the port's block RAMs at the bottom. Three
    changes removed the clk_eth limits that were measured before: per-unit bus and reset copies
    with decodes from registered terms (rows E1 to E4, full-device seed 3 on 512432e 138.47 MHz
    against 121.24 MHz in run 13), a reset synchronizer per block of the port (row E5), and a copy
    of the receive hold for the receive reset (run 19 seed 3, 118.61 MHz, fixed in cb25ee0). Two
    further attempts aimed at seed 3's limit and were not kept (review row E8). An ICMP summer fed
    one cycle late from registers of its own (run 21) missed clk_eth on seeds 2, 3 and 4 on other
    routes of the receive path, and the port's block RAMs pinned beside bank 0 (run 23) gave seed
    3 113.33 MHz but moved the limit to the readout FIFO's read side and took clk_core below
    95 MHz. Each time the next placement-dependent route across the die took the limit, because
    the port sits between its pins in bank 0 and the readout unit. The best figure of seed 3 is
    118.61 MHz (run 19). Not tried: a registered stage on each signal between the readout FIFO's
    read side and the port, so that the port can sit at its pins with no logic on the route
    across the die. Placement and routing took 2,275 to 2,605 s per seed in the release run,
    within the hour. The router's overuse was located around the aligner's crossbar (runs 15 to
    18), the stage enables were copied per word (511d475), and router1 routes the saved placement
    in a second process; why that is faster than routing in the placing process is not known.
13. **Netlist cases of the release run.** In the release run of 1abb153 `make tb-netlist` failed:
    the seven cases that ran never opened a host session and were stopped by hand, and the other
    six were stopped as they started. The cause was in the top-level testbench. Its host's job
    server and the callers of that server waited with edge waits that the netlist build missed,
    so the first OPEN was never sent, and after that first fix (bf8597b) the next exchange never
    started. The RTL build with `NETLIST` defined hung the same way. c0348ab makes both waits
    level tests, and in that build the `registers` case then passed. `make tb-smoke` passed on
    c0348ab, and `make tb-full` passed on bf8597b (56 passed, `latency_0` at 221,750 ps), but
    `make tb-full` and `make tb-netlist` have not run on c0348ab, so the netlist cases have not
    passed on the release 2.1 RTL yet. They last passed on 3bd17be.
