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
checks that the kept register copies and the hold delay LUTs survive synthesis, tests the input window, register bus route, routed clock crossing and clk_core margin checks on written tables and checks the generated documents. With `-j4`
make runs these stages four at a time. `.ci/run` installs what it needs and calls it.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the slot and register protocols; needs rumur (Debian package `rumur`), which `.ci/run` does not install and `make release` does |
| `make pnr` | place and route of the committed seed (1) in two nextpnr processes, with the timing, routed crossing (latest arrivals, the same-edge hold of the related-clock samplers from the earliest arrivals), input window, register bus route and placement reports |
| `make pnr-seeds` | seeds 1 to 4 side by side, failing when clk_core is below the 95 MHz margin target on any seed |
| `make bitstream` | bitstream of seed 1 with the referenced-bank step, packed, unpacked and checked for VREF |
| `make tb-full` | every top-level case, both layouts, with line coverage |
| `make tb-parity-faults` | `read_delay_parity` with each of its seven planted checks, each of which must fail |
| `make tb-fourstate` | four-state Icarus run, no unknown output after reset |
| `make tb-netlist` | 13 cases on the synthesized netlist: smoke, registers, readout, the host-only domain resets, `settings_eth`, `reset_held`, `no_board_reset` |
| `make eth-tb-netlist` | the 127 checks of `make eth-tb` on the synthesized Ethernet port, with the cell models of the netlist run |
| `make long` | full-length runs: 20,000 accepts at 200 kHz, readout at the trigger rules' rate under host load (`make long-flood`), bunch and node clock recovery with a 15 ms PLL lock, protocol case 6 |
| `make release` | all of the above from a clean checkout, in five chains side by side, ending with a pass and fail count; each target logs into `build/release/logs`. It first installs any missing Debian tool (rumur included) when run as root, or stops and names what is missing (`scripts/release_tools.sh`). The release 2.5 run ended with its count (14 passed, 0 failed) 44 minutes after its start (`runs/release/README.md`) |

`build/` holds every output. You can point it at a cache folder by hand to keep results between
checkouts; it is never committed.

## Status

Release 2.5 is commit 22fc872, and its release run is recorded in `runs/release/README.md`
(releases 2.4 to 2.0 keep their figures in the same record). Release 2.5 meets the clk_core
margin target of 95 MHz on all four seeds, which release 2.4 missed on seed 4 (89.77 MHz, design
review row H6), with three changes:

- The tower fold and the forward sums each drive two gain multipliers of their own, each from a
  register to a register, pinned with their registers to the DSP block right of the jets on row
  34 (core chapter of the specification). Results, record time and latency are unchanged.
- The aligner's timing input stage (BCN, orbit, phase and BCR registers, the read plan and the
  forget flag) is kept in a region above the middle of the jets (floorplan chapter).
- `make pnr-seeds`, and so the release run, fails when clk_core is below 95 MHz on a seed
  (`scripts/check_core_margin.py`, tested in `make ci` by `make core-margin-test`).

Release 2.4's mends of release 2.3 hold (design review rows H4 and H5): the output link chooses
the capture edge of every record from the core phase of that record's own `rec_valid`, from a
plan that the core side makes half a crossing ahead, so at a change of the read delay's parity
only the crossing of a skipped event start goes without a record; and filler records are sent
only from a core reset until the core's first record, never where they would keep a record out.

The firmware version register reads 2.5. No layout or bitstream is patched by hand, and the
design has no engineering-change script: every figure comes from `make release` on the committed
RTL, with the referenced-bank step of `scripts/vref_config.py` inside the bitstream flow. The
figures below come from the release run of 22fc872 unless a row names another run, and the
commits after 22fc872 change documents and run records and, with the same output, the check tests' shared `expect` function and the margin check's clock-name rule (31c4f61). The record time and the latency are
those of releases 2.0 to 2.4. The earliest frame of `latency_0` takes 221,750 ps (17.74 core
cycles) from pin to pin in both layouts. Two targets of the table are not met: the
out-of-context margin of the input subsystem (known issue 3) and referenced inputs for nodes 5 to
7 (known issues 1 and 2). The same-edge hold rests on an assumed clock skew and is not checked at
the fast corner (known issue 13), and the margins of clk_eth and clk_core on each seed rest on
placement (known issues 12 and 6).

| Target | Figure | Met |
|---|---|---|
| every record bit-exact against the reference model, both layouts | `make tb-full`: 64 passed, 0 failed, 0 wrong records or datagrams; `make core-model-test` (in `make ci`) passed | yes |
| pin-to-pin latency at most 19 core cycles (237.5 ns), earliest frame included | 221,750 ps worst (17.74 cycles), `latency_0` and `latency_0_l2` of `make tb-full` | yes |
| identical latency after every reset | `relock`, `relock_l2`, each domain reset alone, `settings_eth`, `layout_change` and `no_board_reset` in `make tb-full` | yes |
| each reset alone in mid-traffic, a transfer in the first cycle after it | the seven `reset_*` cases and their host-only variants, each first-cycle access checked against its documented outcome; `reset_held`; `layout_cut`; `filler_core_reset`, `filler_start` and `filler_board_reset` for the filler records' timing through a core reset, from configuration and after a `board_reset_n` pulse; `restart_eth_outage` for an Ethernet reset that ends while the core is in reset (`make tb-full`) | yes |
| every record sent once, at its record time, through a change of the read delay's parity | `read_delay_parity` (`make tb-full`): `READ_DELAY` 20, 21, 22, 21 and 20 in mid-traffic, every crossing of 312 to 314 logged records once, in crossing order, at its record time, no filler record, only the skipped start's crossing missing at a decrease; each of its seven planted checks fails (`make tb-parity-faults`); `link_readout_tb` through 33 phase changes and 51 core resets (`make link-tb`, in `make ci`) | yes |
| status outputs true while the clocks are absent | `aligned_outage`: `led` 0x1 and `STATUS` 0x1 over a bunch clock outage, link aligned clear over a board reset pulse (`make tb-full`) | yes |
| register reset values after a board reset and at configuration | `no_board_reset`: 244 settings read back at their reset values; `mdio_board_reset` and `mdio_board_reset_random`: `MDIO_STATUS` 0 after a board and an Ethernet reset (`make tb-full`) | yes |
| line coverage of the RTL at least 90 % | 96.4 % (3,183 of 3,301 lines), `make tb-full` | yes |
| four-state run, no unknown output after reset | `make tb-fourstate`: 11 passed, 0 failed | yes |
| smoke test on the synthesized netlist | `make tb-netlist`: 13 passed, 0 failed | yes |
| every clock met with hold on all four seeds | `make pnr-seeds` (run 42 of `runs/pnr/README.md`): every clock met with no hold violation on seeds 1 to 4, clk_eth 150.20, 148.65, 147.12 and 151.72 MHz (known issue 12) | yes |
| clk_core at least 95 MHz on all four seeds | 108.12, 108.41, 105.04 and 108.91 MHz, `check_core_margin` in `make pnr-seeds` (known issue 6) | yes |
| each seed placed and routed within 60 minutes | placement 389 to 523 s, routing 469 to 633 s, four seeds side by side beside the other chains | yes |
| every routed clock crossing listed, synchronized and bounded, alignment buffer included | 137 passed, 0 failed on each of the four seeds: crossing mark 1.68 to 2.18 ns (bound 3.6 ns), half-cycle samplers 1.08 to 1.46 ns (5.7 ns), `clk_eth` to `clk_core` Gray pointer 1.63 to 2.09 ns (8.0 ns), record path and capture plan 2.20 to 2.36 ns (6.5 ns) | yes |
| same-edge hold of the related-clock samplers at least the assumed 0.5 ns skew | `link_seen` 1.01 to 1.16 ns and `mark_seen` 1.09 to 1.47 ns on the four seeds, from the minimum figures of speed grade 7, each through two LUTs (known issue 13) | yes, at the grade 7 minimum figures, with the skew assumed |
| accept and BCR window, 0 to 6.5 ns from the routed delays | 2.03 to 3.31 ns on the four seeds, with the global clock network taken as no delay (known issue 8) | yes, with that assumption |
| register bus route of the input subsystem within the 8 ns clk_eth period, every hop of every node unit | 72 of 72 hops on each seed, worst 5.69, 6.17, 5.99 and 6.10 ns | yes |
| every port pinned with its I/O standard | `make pins`: 17 passed, 0 failed, `test_vref` 5 passed (in `make ci`) | yes |
| banks 2, 3, 6 and 7 at 2.5 V with referenced node inputs | `make bitstream`: banks 2, 3, 6 and 7 at VCCIO 2.5 V with VREF on, nodes 0 to 4 on SSTL18_I, `check_vref` pass (89 PIOs in 29 tiles compared bit by bit); nodes 5 to 7 on LVCMOS25 in banks without VREF | nodes 0 to 4 only (known issues 1 and 2) |
| bitstream packs | `make bitstream` of seed 1: `ecppack --compress`, 1,303,798 bytes, unpacked and checked | yes |
| readout of 200 kHz of accepts | `make long-readout`: 20,000 accepts at 211.3 kHz under the trigger rules, 20,000 datagrams, 0 wrong, 0 lost, derandomizer peak 189 words against the derived 416, busy never asserted, 3,791,540 records, 0 wrong | yes |
| readout first while the host loads the port | `make long-flood`: 2,000 accepts at 221.9 kHz with back-to-back spy reads of the largest RESPONSE, 122 ARP requests and a flood of 826 largest echo requests; 2,000 datagrams, 0 wrong, peak 189 words against the derived 416, busy never asserted, every RESPONSE, ARP and echo reply checked | yes |
| ICMP echo | `make eth-tb` (in `make ci`): 127 passed, 0 failed, with the echo cases of the verification chapter | yes |
| resume within 50 ms of the bunch clock returning, without host action | `make long-recovery`: real restart timer, 1 ms qualification windows, PLL lock 15 ms; good records 17.196 ms after a return just before a restart, 32.194 ms in the worst case (restart cutting a lock in progress) and 31.972 ms after a 2 ms outage; `make long-recovery-node`: a 5 ms node clock outage, good records 2.908 ms after the return | yes |
| each unit out of context a third faster than its clock | core with a stand-in register at every input: clk_core 120.06 to 123.32 MHz on four seeds (c03bc38, run 44 of `runs/core/README.md`); Ethernet port: clk_eth 193.76 to 201.69 MHz on four seeds with no hold violation (1d0d117, run 33 of `runs/eth/README.md`); link unit: `timing_control` 196.19 MHz and `link_readout` 196.54 MHz (clk_link), 197.59 MHz (clk_eth) and 135.94 MHz (clk_core) on seed 1 (e88265f, before the core-reset mend of the capture plan, `runs/link/README.md`); input subsystem: clk_eth missed on two seeds (known issue 3). The port and input runs were not repeated on the RTL of releases 2.2 to 2.5, whose aligner, clock unit and core port changed | no |
| protocol models under five minutes each | `make model`: 8 passed, 0 failed | yes |
| protocol case 6, 65,536 OPENs | `make long-protocol`: 10 passed, 0 failed; `make long-protocol-mutant` catches a port that issues the current session again | yes |
| CI within about 20 minutes | `.ci/run` (`make -j4 ci`) from a fresh clone with an empty HOME passed in 559 s on 55fc506 and in 580 s on 31c4f61, the planted-fault check 11 passed, 0 failed (F18 gone, F20 caught), `make core-margin-test` 9 passed; `make ci` inside the release run passed in 17 minutes beside the other chains | yes |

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
   `runs/input/README.md`). In the release 2.5 run the worst hop is 5.69, 6.17, 5.99 and 6.10 ns
   on the four seeds, against the 8 ns period. Not tried: a registered copy of the status valid flag,
   and no reset on the idle request registers.
4. **Floorplan.** A region for the Ethernet port beside bank 0 made clk_eth worse on two of three
   seeds, and regions for the node units and the core never finished the static placer's
   legalisation (run 7). Regions and fixed sites for the aligner's crossbar stages did not give a
   placement that nextpnr completes either (run 15). No unit is held in a region: besides the
   core's multiplier regions, only the 78 flip-flops of the aligner's timing input stage are
   (known issue 6). The Ethernet port is
   placed at the bottom of the die, away from its pins in bank 0, which is behind the clk_eth
   misses of known issue 12. Pinning only the port's three block RAMs beside bank 0 (run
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
6. **clk_core margin rests on two floorplan constraints.** Release run 42 gives clk_core 108.12,
   108.41, 105.04 and 108.91 MHz, over the 95 MHz margin target on every seed. The margin comes
   from the gain multipliers' block with its registers and from the region of the aligner's timing
   input stage (floorplan chapter), both in `constraints/core_dsp.py`. Without the region, runs 38
   to 40 left that stage beside the timing unit at the lower right, and the claim and learn logic's
   routes across the die kept one or more seeds of each run at 86.38 to 94.54 MHz
   (`runs/pnr/README.md`). The region is fixed in columns 41 to 73 and rows 16 to 27, so a change
   that moves the aligner's claim logic or readers can lose the margin by placement alone; the
   limits of run 42 lie in the aligner's claim check, its forward field saturation test and the
   core's early record CRC (9.18 to 9.52 ns). `make pnr-seeds` fails on a seed below 95 MHz.
7. **Netlist coverage.** `make tb-netlist` runs 13 cases. The testbench-edge variants of the
   reset cases, the Ethernet PLL lock loss of `reset_eth`, `relock_late`, `late_frame`, `boundary`
   and the full-length cases read or force nets of the RTL hierarchy that the flattened netlist
   does not keep, and the netlist has no model of the alignment buffers' read-write collision, so
   none of these runs there (verification chapter). `filler_core_reset`, `filler_start`,
   `filler_board_reset` and `read_delay_parity` read the RTL hierarchy too, to tell the filler records from the core's,
   because the core's first records after a start are bit-identical to a filler record. `aligned_outage`, `mdio_board_reset` and `restart_eth_outage` use the pins and the host
   only, but they are not in the netlist list and have not run on the netlist. The 10 ms start-up
   hold is shortened by a force in every netlist case.
8. **Untimed paths.** The pad to `DELAYF` to `IDDRX1F` paths and the `ODDRX2F` inputs are not timed
   out of context. The accept and BCR window (0 to 6.5 ns, interface budget chapter) is checked on
   every routed seed, but nextpnr and the Trellis database give the global clock network and the
   DCCA no delay, so the clock insertion holds only its routed part (0.14 ns). The seeds of run 42
   give 2.03 to 3.31 ns (`runs/pnr/README.md`), so the 0 ns end holds only while the global
   network and the DCCA add less than 2.03 ns, which is assumed until the data sheet confirms it.
   The link-to-core row (4.1 ns) is the 4.17 ns window rounded down and leaves 0.07 ns for the
   insertion delay of `clk_link`, which nextpnr does not model. Derived like the crossing mark's
   3.6 ns it would be about 3.6 ns, and it is left at 4.1 ns (routed 1.60 to 1.78 ns). Every
   interface budget rests on assumed figures, which are marked.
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
    so on the netlist only the node units' first release is checked. `aligned_outage` reads the
    LEDs every 500 ns, so a shorter breach is missed, and it does not read `STATUS` during the
    board reset, when the Ethernet domain is in reset. `filler_core_reset` checks the timing of
    the filler records that the link forms itself, with a steady bunch clock, and not that of the
    core's reload records. `restart_eth_outage` covers one order of the Ethernet and core resets.
    The first session's `MDIO_STATUS` read of `mdio_board_reset` only means something in its
    random-start variant. `filler_start` and `filler_board_reset` run in layout 1 only, with the
    board reset pulse starting on a bunch edge, and do not check that the lanes stay low during
    the pulse. `read_delay_parity` makes changes of one only, on one seed, in layout 1 and without
    accepts, and it places the flagged records after a decrease by their BCN[3:0], so a flagged
    record 8 or more crossings from its place would pass. `link_readout_tb` releases its core
    model's first record about 5 core cycles after a core reset, where the core needs at least 10,
    and it makes no phase change just before a core reset. The reset value of `LINK_STATUS` bit 1
    cannot be seen there, because a filler record overwrites it within a crossing of the link's
    release, so a planted fault in it is not caught. The host job queue of the top-level testbench (`run_job` in
    `tb/top/tb_host.svh`) waits on an edge of `job_serving` or `job_pending`, and a version of
    `filler_board_reset` that watched `led[1]` with edge processes made three layout 2 cases
    (`readout_l2`, `reset_core_l2`, `reset_link_l2`) wait there until the time-out. The case polls
    `led[1]` instead and every case passes, but a later change to the testbench's processes can
    bring the hang back. `registers` bounds each `FRAMES` read by the node model's frame count at
    the send of its request and at the receipt of its reply, which lie about 10 frames apart, so
    a counter that is off by a few frames passes. No testbench reads `BCN_ERRORS` or `LOCKS` of a
    node receiver, clears the five counters with `COMMAND` bit 0, or reads the counters after a
    node reset. No test depends on the forget flag clearing the carriers' learned entries: with
    the learn logic's copies of that flag tied low (on ebf6db4, whose copies were removed again),
    `make input-tb` and the `relock`, `orbit_relock`, `bunch_stop_bcn` and `orbit_move` cases
    passed, and only a comparison of each copy with its register, removed with the copies, failed.
10. **Recovery runs start with a short lock.** The bunch-clock recovery cases use the PLL model's
    2.5 us lock at start-up and switch to the assumed 15 ms only once the board runs, to save
    simulated time. The recovery itself is measured with the 15 ms lock.
11. **ICMP echo limits.** The port answers echo requests of up to 977 data bytes (the 1023-byte
    receive limit) and drops fragments. A request that finds both halves of the echo buffer
    holding replies is dropped and counted, so under a flood most requests are dropped (462 of 826
    in `readout_flood`). Review row P3's failing case needs requests repeated from the host's cache
    to fail on release 2.0, because each spy read executes for about 44 us before its RESPONSE is
    queued (`runs/tb/README.md`). The flood case runs in `make long-flood`, outside `make tb-full`.
12. **Closure of clk_eth rests on placement.** Release run 42 meets clk_eth on all four seeds
    (150.20, 148.65, 147.12 and 151.72 MHz), but in development runs 33 and 34, whose receive
    capture loaded the FIFO word in every cycle, two seeds of each missed it (111.37 to 124.91
    MHz). The limits were the route that limited earlier runs, the receive parser split across the
    die (from `field` at row 81 through LUTs at row 23 to `icmp_active` at row 77, 7.54 ns of
    routing), and on one seed the MDIO start across the die. In release run 22 of release 2.1 the
    parser route took seed 3 to 106.30 MHz. Five attempts are listed in review row E8 and runs 19,
    21 and 23. Not tried: a registered stage on each signal between the readout FIFO's read side
    and the port, so that the port can sit at its pins with no logic on the route across the die.
    Any RTL change can therefore move a seed below 125 MHz.
13. **Same-edge hold at the fast corner.** The routed crossing check requires the earliest arrival
    at each related-clock sampler that captures on an edge where its source may change
    (`link_seen` and `mark_seen` of `clock_gen`), less the hold time, to reach 0.5 ns, an assumed
    skew between two global clock networks (0.15 ns between two PLL outputs and 0.35 ns between
    two primary networks with their DCCAs). The earliest arrival comes from the minimum column of
    the Trellis speed-grade 7 database, which has no fast corner, and nextpnr gives the global
    networks, the DCCAs and the edge-clock path of `clk_link` no delay. The hold at the fast corner
    and the skew are therefore not checked until the data sheet confirms them. Each sampler
    takes its data through two LUTs, and in run 42 the figures are 1.01 to 1.16 ns (`link_seen`)
    and 1.09 to 1.47 ns (`mark_seen`). The two bunch-toggle samplers take the toggle on the falling
    core edge and do not depend on this skew.
14. **Length of a PHY reset from `PHY_CONTROL`.** A host that sets and clears bit 0 within one
    REQUEST, as the interface document asks, gives a PHY reset pulse of about 30 Ethernet cycles
    (0.24 us), and at most about 29 us with 118 operations in between. These figures are estimates
    from the register engine's state sequence, not measured. A PHY that needs a longer reset pulse
    cannot get it from `PHY_CONTROL`, and the RESPONSE of that REQUEST leaves while the PHY
    restarts, so the host usually repeats it and gets the cached answer.
