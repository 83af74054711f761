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
| `make pnr` | place and route of the committed seed (1) with the timing, crossing and placement reports |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make bitstream` | packed bitstream of seed 1 with the bank VREF check |
| `make tb-full` | every top-level case with line coverage |
| `make tb-fourstate` | four-state Icarus run, no unknown output after reset |
| `make tb-netlist` | smoke case on the synthesized netlist |
| `make release` | all of the above from a clean checkout |

`build/` holds every output. You can point it at a cache folder by hand to keep results between
checkouts; it is never committed.

## Status

The figures below come from the commits and runs named with them. Full place-and-route figures
are from run 5 (commit 1143e17, `runs/pnr/README.md`); the simulation figures are from commit
34b48c9 (`runs/tb/README.md`). Later commits changed only register-bus timing structures, on
which `make tb-smoke` and the registers, readout and reset_access cases passed again.

| Target | Figure | Met |
|---|---|---|
| every record bit-exact against the reference model, every top-level case | `make tb-full`: 22 passed, 0 failed, 0 wrong records or datagrams | yes |
| pin-to-pin latency at most 19 core cycles (237.5 ns), earliest frame included | 205,083 ps worst (16.41 cycles), case `latency_0` | yes |
| identical latency after 20 resets and relocks, random divider phase | identical to the picosecond, case `relock` | yes |
| line coverage of the RTL at least 90 % | 94.2 % (2643 of 2806 lines), `make tb-full` | yes |
| four-state run, no unknown output after reset | `make tb-fourstate`: 11 passed, 0 failed | yes |
| smoke test on the synthesized netlist | `make tb-netlist`: 4,054 records, 0 wrong (24 min 20 s with the build) | yes |
| every clock met with hold on the committed seed and one of three others | run 5: seed 1 meets every clock (clk_eth 126.8 MHz), seeds 2 to 4 miss clk_eth (113.8 to 120.4 MHz) | no |
| every routed clock crossing listed and within its bound | run 5: 35 clock pairs within bound on all four seeds | yes (run 3 seed 1 exceeded one bound, known issue 14) |
| every port pinned with its I/O standard | `make pins`: 15 passed, 0 failed | yes |
| banks 2, 3, 6 and 7 referenced at 2.5 V | banks 6 and 7 referenced at 1.8 V, banks 2 and 3 not referenced | no |
| bitstream packs | `ecppack` of run 2 seed 4 (1,235,508 bytes compressed), unpacked again for the VREF check | yes, not repeated on run 5 |
| each unit out of context a third faster than its clock (two thirds of the period) | met except the Ethernet clock of the input subsystem (145.4 MHz) and the core (174.8 MHz on the final RTL, target 187.5 MHz) and the core clock on the final RTL (117.1 MHz, target 120 MHz) | no |
| protocol models under five minutes each | `make model`: 8 passed, 0 failed, 2 min 37 s in all | yes |
| readout at 200 kHz | case `readout`: random accepts at 200 kHz on average, every datagram checked | yes, short run only |
| CI | `.ci/run` from a fresh clone with an empty HOME: every stage passed in 7 min 1 s (commit 34b477a) | yes |


## Known issues

Each entry gives the reason. Nothing here is waived.

1. **clk_eth on three of four seeds.** In run 5 the committed seed 1 meets every clock, but seeds
   2, 3 and 4 reach 120.4, 114.0 and 113.8 MHz against 125 MHz, so the release rule (the committed
   seed and one of three others) is not met. All three fail on the link unit's register answer.
   Commit 08a5bb8 registers that decode (out of context 215.3 MHz against 188 MHz, from 147 MHz),
   but no full run of it finished before this landing. Five full runs, each fixing the path the
   previous one showed (reset fan-out, request fan-out, merged duplicates, readout slice, register
   decode), are recorded in `runs/pnr/README.md`. Every other clock meets its target on every
   seed, hold included.
2. **Referenced inputs.** The requirement puts every node and link bank at 2.5 V with referenced
   inputs. nextpnr ties an SSTL18_I input to a 1.8 V bank and refuses a referenced input in a
   2.5 V bank, and the ECP5 has no 2.5 V referenced standard. Banks 2 and 3 carry the 2.5 V LVDS
   link drivers, so nodes 3 and 4 there are LVCMOS25, as are nodes 5 to 7 in banks 0 and 1,
   which have no VREF pin. Nodes 0 to 2 use SSTL18_I in banks 6 and 7, which the configuration
   sets to 1.8 V while the requirement asks for 2.5 V. The arithmetic of the banks (only five
   whole nodes fit the referenced banks beside the link) is in the pins chapter.
   `scripts/check_vref.py` fails on banks 2 and 3 for that reason.
3. **Out-of-context margin of the input subsystem's Ethernet clock.** It reaches 145.4 MHz against
   187.5 MHz (two thirds of the 8 ns period), limited by the spy memory's block-RAM read and the
   request fan-out to eight node units (`runs/input/README.md`, run 8). Three different changes
   were made (registered bus at the boundary, two-stage decode, registered request per node
   unit in the full design).
4. **Core out of context.** With the core as committed by its timing work, seed 1 reached
   121.3 MHz on clk_core (target 120 MHz) and 185.7 MHz on clk_eth; seed 2 reached 117.45 MHz.
   The status codes later added to the core's register answer changed the netlist, and on the
   final RTL seed 1 gives 117.1 MHz on clk_core, limited by an Et1 calibration multiplier placed
   away from its factor register, and 174.8 MHz on clk_eth, limited by the status-to-acknowledge
   path, against 187.5 MHz (`runs/core/README.md`). Three rounds of restructuring are recorded
   there; in the full device clk_core keeps 103.5 to 110.3 MHz against 80 MHz.
5. **Hold out of context.** `eth_port`'s seed 1 misses hold by 0.05 ns on the RXC synchronizer,
   which is routed in the fabric out of context. The full-device runs report no hold violation.
6. **Host cases on the netlist.** The smoke case passes on the synthesized netlist, but the host
   cannot open a register session there: every OPEN is answered "restarting", although the
   testbench forces the Ethernet start-up counter through its netlist probe as it does on the
   RTL. The cause was not found, so the readout pipeline's 36-bit block RAMs are read back only
   in RTL simulation (`runs/tb/netlist_fourstate.md`).
7. **Protocol case 6** (65,536 OPENs until the issued session wraps onto the current one) needs
   about two hours of simulation and was not run.
8. **Single-domain resets.** No pin resets the bunch, core or link domain alone, so they are tested
   together through a bunch-clock stop. The host model cannot time a request to the first
   Ethernet cycle after a reset: the first access came 290 ns after a node reset and 3.1 to
   3.9 us after a core or bunch reset.
9. **Recovery time.** The 50 ms recovery budget is arithmetic with an assumed 15 ms PLL lock time.
   Simulation uses a PLL model that locks in 2.5 us and 20 us clock qualification windows, so
   the full 50 ms was not simulated.
10. **Readout rate.** The `readout` case runs a few hundred accepts at 200 kHz on average; no
    full-length run at the stated rate was made.
11. **Untimed paths.** The alignment buffer's node-to-core path goes through distributed RAM and
    is not in nextpnr's report; it is bounded by design (read at least one node period after the
    write, phase-margin monitor, core-side CRC and BCN recheck). Out of context, the pad to
    DELAYF to IDDRX1F paths and the ODDRX2F inputs are not timed.
12. **Known test weaknesses.** `core-model-test` passes a copy of the core with the jet rounding
    constant -1024 in place of -1025, and one with 1035 in place of 1036, because the random
    events rarely reach an exact half-way sum. After an Ethernet reset alone the clock monitors
    need two windows before they notice a stopped node clock.
13. **Settings after an Ethernet reset alone.** Units 1 and 3 take their settings back from the
    running domains, while units 2, 4 and 8 to 15 return to their defaults, so an Ethernet
    reset alone can change the read delay and the calibration table. A bunch-clock or node-clock
    outage keeps every setting (case `settings`).
14. **Crossing check sees one path per clock pair.** nextpnr reports only the worst path of each
    clock pair, which is often a reset-synchronizer input. On run 3 seed 1 the assertion of the
    receive FIFO's joint reset into its synchronizer took 8.94 ns against the 8.0 ns bound of
    clk_eth to clk_eth_rx, and the Gray-pointer paths of that pair could not be seen apart. The
    check stays conservative and failed that seed; runs 4 and 5 passed it on every seed.
15. **Not built.** The forward-excluded missing sums of the later change (the frame reserves the
    forward partial sums, and the latency budget keeps one spare cycle). ICMP echo on the
    Ethernet port.

