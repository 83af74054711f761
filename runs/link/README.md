# Timing, link and readout: out-of-context runs

`make link-ooc` synthesizes `timing_control` and `link_readout` alone
(`synth_ecp5 -nowidelut`) and places and routes each with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`.
Every clock is constrained about a third above its target: core 120 MHz, link 180 MHz,
bunch 60 MHz, Ethernet and Ethernet receive 188 MHz, node clocks 120 MHz, edge clock
320 MHz. Seeds 1 to 4 were run with `LINK_SEED=n LINK_BUILD=build/link/...`.

## Results

Achieved frequency after routing, in MHz:

| Module | Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| timing_control | clk_eth | 188.01 | 204.16 | 212.09 | 200.44 | 193.54 |
| timing_control | clk_core | 120.00 | 353.86 | 370.23 | 366.97 | 344.59 |
| timing_control | clk_bunch | 60.00 | 148.77 | 156.89 | 148.81 | 153.21 |
| link_readout | clk_core | 120.00 | 135.59 | 140.81 | 125.28 | 134.73 |
| link_readout | clk_link | 180.02 | 267.88 | 243.25 | 225.63 | 281.45 |
| link_readout | clk_eth | 188.01 | **161.03** | **158.48** | **161.45** | **164.50** |

The node clocks, `clk_link` and `clk_eth_rx` of `timing_control` pass above 500 MHz on
every seed. `link_readout` fails its Ethernet constraint on every seed (see below).

```
ERROR: Max frequency for clock  'clk_eth': 161.03 MHz (FAIL at 188.01 MHz)
Info: Max frequency for clock 'clk_link': 267.88 MHz (PASS at 180.02 MHz)
Info: Max frequency for clock 'clk_core': 135.59 MHz (PASS at 120.00 MHz)
```

Resources, seed 1:

| Module | LUT (TRELLIS_COMB) | FF | EBR (DP16KD) | LUT RAM (TRELLIS_RAMW) | Plan |
|---|---|---|---|---|---|
| timing_control | 2,388 | 1,602 | 0 | 0 | 4,100 LUT, 4 EBR |
| link_readout | 2,955 | 3,273 | 21 | 52 | 4,500 LUT, 29 EBR |

The 21 block RAMs are the readout pipeline (20) and the readout FIFO (1). The
descriptor queue and the staging ring are in LUT RAM. The 17 ODDRX2F cells are not in
these figures.

The worst cross-domain paths, logic plus routing and without clock skew, because the
clocks are ideal ports out of context:

| Path | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_bunch to clk_core | 10.0 ns | 1.87 ns | 1.59 ns | 1.82 ns | 1.63 ns |
| clk_core to clk_link | 6.5 ns | 2.98 ns | 3.02 ns | 2.76 ns | 3.05 ns |

## What was changed

The first `link_readout` run stopped in packing:

```
ERROR: ODDRX2F 'u_serializer.u_clock_oddr' Q output must be connected only to a top level output
```

Out of context an ODDRX2F has no pad, so the flow deletes the ODDRX2F cells after
synthesis and times the fabric only.

The first routed runs missed by far. In `timing_control` the clock monitors judged a
window through a subtractor and a second carry chain in one cycle, and the register
read mux fed the synchronous reset of the read data register. The monitors now
compare each byte against bounds computed ahead, and the register access is decoded
one cycle ahead, and the window counter flags its last count a cycle early. In
`link_readout` the DP16KD output (5.05 ns clock to output) fed the
tag compare and the 26-word mux, and yosys put the busy occupancy (queue count times
26) on a MULT18X18D. The entry is now held in fabric before it is checked, the words
are picked in two registered steps, the multiply became shifts, the FIFO level and
the copy decision are registered, and the staging ring was moved from a block RAM to
LUT RAM, which took the pop off a block RAM address.

| Module, clock (seed 1) | First routed run | Final |
|---|---|---|
| timing_control, clk_eth | 119.52 MHz | 204.16 MHz |
| link_readout, clk_core | 78.83 MHz | 135.59 MHz |
| link_readout, clk_eth | 118.47 MHz | 161.03 MHz |

For `link_readout` the first routed run already held the entry in fabric. The log
before it gave 61.89 MHz (core) and 91.07 MHz (Ethernet) after placement.

## Ethernet side of link_readout

The `clk_eth` failure above came from the common modules. The readout FIFO's DP16KD
was read without its output register, so the worst path on every seed was the 5.05 ns
clock to output plus the route into the first register (6.08 to 6.31 ns). Earlier runs
also showed the empty compare of the Gray pointers running through `rd_ptr_next` into
the RAM read address (6.92 ns).

`ram_sdp` got an `OUTPUT_REG` parameter. When it is set, the memory is built from
DP16KD tiles with `REGMODE_B = "OUTREG"` and the read takes two cycles. yosys never
maps an inferred memory with that register, so the tiles are instantiated. Every other
`ram_sdp` keeps its one-cycle read. `async_fifo` now has registered flags and reads its
RAM from a registered address into a four-entry prefetch buffer, and `link_readout`
builds its readout FIFO with `OUTPUT_REG` set. The installed black-box file does not
declare DP16KD, so `read_slang` no longer elaborated `link_readout` after
`read_verilog -lib`. The flow now hands `cells_bb.v` and `cells_sim.v` to `read_slang`
itself, and `make link-lint` reads the DP16KD cell model.

Three more paths showed up, one at a time, once the block RAM was gone:

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path (worst seed) |
|---|---|---|---|---|---|---|
| before | record above | 161.03 | 158.48 | 161.45 | 164.50 | DP16KD read into fabric |
| A | `OUTPUT_REG` FIFO, registered flags, prefetch | 192.42 | 199.84 | 190.59 | 198.93 | FIFO `available` flag |
| B | both pointer compares kept apart | 206.83 | 194.63 | 187.72 | 201.05 | staging header compare |
| C | header compared in four kept parts | 182.78 | 190.15 | 181.32 | 198.73 | staging room flag |
| D | staging occupancy registered before its compare | 220.07 | 202.35 | 209.82 | 197.82 | unit 3 register answer |

All figures are `clk_eth` of `link_readout` in MHz. In run A yosys shared one
comparator between the two Gray pointer compares behind a multiplexer on the fetch
decision, which put five LUTs in series:

```
Info:   clk-to-q  0.46  0.46 Source u_fifo.reserved_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  1.50 Source u_fifo.fetch_LUT4_Z.F
Info:      logic  0.21  5.12 Source u_fifo.available_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  5.25 Source u_fifo.available_TRELLIS_FF_Q.DI
Info: 1.50 ns logic, 3.75 ns routing
```

Both compares are now `keep` wires. The 33-bit header compare of the staging ring had
become a chain of five LUTs, and the ring's room flag was a subtraction and a compare
in one cycle (5.51 ns on seed 3 of run C). The room flag is now two cycles old and its
limit went from 59 to 58 words, so the ring still has space for every word in flight.

Final netlist (run D), every seed with 0 hold violations:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_eth | 188.01 | 220.07 | 202.35 | 209.82 | 197.82 |
| clk_core | 120.00 | 148.81 | 145.56 | 130.46 | 136.41 |
| clk_link | 180.02 | 319.69 | 324.78 | 287.27 | 316.46 |

The worst `clk_eth` path is now the unit 3 register answer (5.05 ns on seed 4), which
leaves 5 % of margin. Resources on seed 1 are 3,123 TRELLIS_COMB, 3,370 TRELLIS_FF,
22 DP16KD and 61 TRELLIS_RAMW. The readout FIFO takes two DP16KD (1024 x 18 each)
instead of one, because the cell model covers only the 9-bit and 18-bit widths.

`timing_control` was not run again. It does not use `async_fifo` or `ram_sdp`.

## Open

Not checked here: the ODDRX2F input timing, hold and minimum delays of the
cross-domain paths, and the skew between the clock networks.

## Unit tests

`make link-tb` (Verilator, ODDRX2F cell model): `link_readout_tb` 9 passed, 0 failed,
`timing_control_tb` 11 passed, 0 failed. The same 20 checks passed again after the
FIFO change. In the run before it, the first-bit time measured at the ODDRX2F
output was 20.833 ns after the start of the `rec_valid` cycle in core phase 0 and
25.000 ns in core phase 1, on every record. The 40 core resets in mid-readout hit the
FIFO write pointer at values from 0 to 995 and at 4 after the wrap.

Sixteen faults planted one at a time in copies of `rtl/link` each made one of the two
testbenches fail: nibble order, capture phase, staging rewind, no-data rule, event
counter reset, busy compare, restart count take-back, tag check, accept crossing,
partial window, link reset condition, phase sampler, BCR load, the valid mark ignored
in the bunch domain and in the core, and the Ethernet reset clearing the reset
qualification. A restart-count latch in the core was found equivalent to the
take-back and was removed.

`make fifo-tb` checks `async_fifo` alone in three builds (receive shape, readout shape
with the collision model, readout shape on the DP16KD cell model) and ended with
`56 passed, 0 failed`. A continuous stream into a reader 100 ppm faster peaked at 8
words in the 16-word FIFO and 9 in the 512-word one, a slower reader popped in 400 of
400 cycles, and no read met a write. `make fifo-mutant` plants five faults
(prefetch overrun, full flag on one bit, empty flag ignoring the reset, stale
`available` flag, one byte enable of the tiles) and each one made `fifo-tb` fail
(`5 passed, 0 failed`).

## Readout words lost on a shared clock edge

The top-level `readout` case received datagrams in which one word was replaced by the
word before it, and `DISCARD_COUNT` rose when the hit word was the header or the last
one. A trace of the readout FIFO showed that the RAM had been read at the right
address, but the prefetch buffer took the previous word:

```
fetch 7 at 109924 ns, fetch 8 at 109932 ns (a core edge as well)
arrive 109940 ns  07727d644   word 7
arrive 109948 ns  07727d644   word 8 expected, 06601a0d6 written at 109907 ns
```

The fault was in the collision model of `ram_sdp`, which all the Verilator builds use,
and not in the FIFO, the staging ring or the copy engine. The write-side process also
assigned the read word, for a write that follows a read of the same address. When
the 80 MHz and 125 MHz clocks rose in the same time step, Verilator reloaded its copy
of the read word for that process after the read had set it, so the read was lost.
This happened every 200 ns at the common edge of the two PLL outputs. The FIFO
testbench never saw it, because its clocks come from two free-running processes
whose edges never coincide. The collision model now writes every variable from one
process. A late write keeps its mix apart, tagged with the number of the read it
hits, and the read side applies it. The tile path for synthesis is unchanged.

`async_fifo_tb` now has two runs in which one process drives both clocks from a
0.25 ns grid, so they rise together every 200 ns, with the write clock one delta
cycle behind as behind the clock buffer models. `fifo_mutants.txt` has a new row
(`shared_read_word`) that puts the write-side assignment back. That copy, built by hand in the readout shape, ended with `17 passed, 4 failed`. `make fifo-mutant` as a whole was not run again.

| Run | Before the fix | After the fix |
|---|---|---|
| `make fifo-tb`, readout build with the old `ram_sdp` | 13 passed, 8 failed (first FAIL: read clock faster, common edges) | |
| `make fifo-tb`, three builds | 56 passed, 0 failed (without the new runs) | 62 passed, 0 failed |
| top-level `readout`, seed 24, 6000 crossings | 27 datagrams, 38 errors, `DISCARD_COUNT` 18, FAIL | 37 datagrams, 0 wrong, PASS |

## Out of context on release 1.0

`make link-ooc` (seed 1) in the release checkout of 61c56d0:

| Unit and clock | Target MHz | 08a5bb8 | 61c56d0 |
|---|---|---|---|
| timing_control, clk_eth | 188 | 204.16 | 201.69 |
| link_readout, clk_eth | 188 | 215.33 | **180.60** |
| link_readout, clk_core | 120 | | 136.22 and 149.08 |

`link_readout.sv` itself did not change between the two commits; the staging ring's registered
empty flag of a4b4b48 changed its netlist and placement. The limit is again the register answer,
four gates from the registered one-hot select to the clear of the answer register:

```
clk-to-q  0.46  0.46 Source select_q_TRELLIS_FF_Q_4.Q
setup     0.36  5.54 Source reg_rdata_TRELLIS_FF_Q_31.LSR
1.65 ns logic, 3.89 ns routing
```

It is the path on which seed 2 of the release run misses clk_eth in the full device. Registering
the answer's error term before the clear would take it off the select; that change was not made,
because it would have come after the release run.

## Layout 2, register answer and configuration values

`make link-ooc LINK_SEED=n LINK_BUILD=build/link/seedn` for seeds 1 to 4, side by side. The
"before" columns are the release RTL of `rtl/link` in the same tree and with the same tools, the
"after" columns the RTL with the layout copy, the 721-bit pipeline entry, the new register answer
of unit 3 and the initial values. Figures in MHz after routing:

| Module, clock | Constraint | Before 1 | Before 2 | Before 3 | Before 4 | After 1 | After 2 | After 3 | After 4 |
|---|---|---|---|---|---|---|---|---|---|
| link_readout, clk_eth | 188.01 | **180.60** | **182.55** | 193.57 | **183.72** | 204.42 | 208.46 | 204.62 | 198.37 |
| link_readout, clk_core | 120.00 | 149.08 | 150.20 | 151.17 | 151.33 | 145.99 | 150.47 | 149.19 | 150.83 |
| link_readout, clk_link | 180.02 | 300.03 | 312.01 | 224.67 | 324.46 | 281.93 | 283.53 | 272.78 | 254.39 |
| timing_control, clk_eth | 188.01 | 201.69 | 193.27 | 203.54 | 202.68 | 216.03 | 209.12 | 201.13 | 211.73 |
| timing_control, clk_core | 120.00 | 317.76 | 256.48 | 305.25 | 301.75 | 338.75 | 310.17 | 321.65 | 325.63 |
| timing_control, clk_bunch | 60.00 | 152.35 | 148.04 | 157.38 | 139.53 | 158.08 | 154.30 | 159.64 | 145.88 |

Before the change every seed of `link_readout` was limited by the unit 3 answer, 5.17 to 5.54 ns
from the one-hot select to the clear of the answer register. The select reached the clear through
the "no such offset" test. The unit now judges the access in the cycle after `reg_req`, together
with the select, and keeps three registered terms: read, refused, and in reset. The answer register
is loaded from them on the next edge, as before, so every answer keeps its cycle and its value. In
the synthesized netlist the clear of `reg_rdata` is `rst_eth` alone. The worst `clk_eth` paths
after the change are those of the FIFO and the staging ring:

```
seed 1  u_fifo.u_wr_gray_sync.stage2 -> u_fifo.available     4.89 ns (1.50 ns logic, 3.39 ns routing)
seed 2  u_staging.ro_rd_empty -> u_staging.ro_rd_empty         4.80 ns (2.08 ns logic, 2.72 ns routing)
seed 4  u_fifo.fetch_gray -> u_fifo.available                  5.04 ns (1.50 ns logic, 3.54 ns routing)
```

The initial values changed the `timing_control` netlist, and two of its paths came out in turn.
With the initial values alone, seed 4 reached 173.94 MHz on the read value, a 12-way multiplexer
on the binary select (5.75 ns, five LUTs). With a one-hot select, seed 1 reached 180.34 MHz on the
`DOMAIN_RESET` hold counters, whose zero test drove both the count enable and the hold outputs
(5.55 ns, five LUTs to a clear). Each counter now has a registered flag for a count that is not zero,
which keeps the hold at 64 cycles. The worst `timing_control` path after both changes is the
clock count select (4.97 ns on seed 3).

The layout bit adds one column to the pipeline entry, which no longer fits 20 tiles of 36 bits.
Resources of `link_readout` on seed 1 went from 3,131 to 3,136 TRELLIS_COMB, from 3,396 to 3,400
TRELLIS_FF and from 22 to 23 DP16KD (21 for the pipeline, 2 for the readout FIFO), with 61
TRELLIS_RAMW before and after. `timing_control` went from 2,684 to 2,694 TRELLIS_COMB and from 1,727
to 1,740 TRELLIS_FF.

The layout copy is now the worst core-to-link path, from `record_live` to the enable of the copy,
3.11 to 3.37 ns against the 6.5 ns bound (lane nibbles 2.83 to 3.04 ns before).

Not checked here: hold on any path, the skew between the clock networks, and the register answer
inside the full device.

### Tests

| Command | Result |
|---|---|
| `make link-tb` | `link_readout_tb` 15 passed, 0 failed, `timing_control_tb` 17 passed, 0 failed |
| `make fifo-tb` | 62 passed, 0 failed |
| `make link-lint` | clean |
| `make link-mutant` | 17 passed, 0 failed (17 faults, each made `link-tb` fail) |

`make link-mutant` plants each fault of `tb/link/link_mutants.txt` in a copy of `rtl/link` and
runs `link-tb` on it. The faults cover the filler preset, a layout copy cleared by the link or
the core reset or kept through the board reset, its value at configuration, the layout bit taken
from the core instead of the entry or left at 0, an answer one cycle early, with its codes swapped,
held past its cycle or given to another unit, four configuration values of unit 1, a hold one
cycle long and the clock count select. An earlier list had a row that set the node resets to 0 at configuration.
That row was not caught, because the asynchronous board reset sets them at time 0 in the
testbench, so the check of `node_arst` was taken out of the configuration test and the row replaced.
The configuration values of `node_lost` and `node_arst` are therefore not checked by a test.

## No-data flag before the first BCR

A top-level netlist run of `reset_bunch_host` shipped the accepts of crossings 7321 and 7327 with
their records (flags 2), although the BCR came at crossing 7328. The readout took the boundary of
the no-data rule from the first record written after `core_bcn_valid` rose, but the records
written in the first crossings after the BCR belong to crossings from before it. The readout now
takes the boundary from `core_bcn` and `core_orbit` in the cycle in which `core_bcn_valid` rises.
The load comes from registers, and the 512-record refill and the core reset act as before.
`link_readout_tb` models the same rule and has a new test in which accepts name each of the 14
crossings before the BCR and the 2 after it, over four bunch resets. Run against the old
`link_readout.sv`, it flagged only 2 of the 16 datagrams:

```
FAIL at 546476.300 ns: flags 0006 on crossing 21658, expected no-data
FAIL at 569004.300 ns: 2 of 16 datagrams flagged no-data, expected 14
FAIL accepts around the first BCR (25 errors)
```

| Run | Old `link_readout.sv` | New `link_readout.sv` |
|---|---|---|
| `make link-tb` with the new testbench | 33 passed, 1 failed | 34 passed, 0 failed |
| `make link-mutant` | not run | 17 passed, 0 failed |
| `make lint` | not run | 3 passed, 0 failed |
| `make link-ooc`, seed 1, `link_readout` clk_core (120 MHz) | 140.19 MHz | 152.30 MHz |
| `make link-ooc`, seed 1, `link_readout` clk_eth (188 MHz) | **170.36 MHz** | 195.24 MHz |
| `make link-ooc`, seed 1, `link_readout` clk_link (180 MHz) | 275.79 MHz | 287.94 MHz |

Both out-of-context runs used the same tree, with only `link_readout.sv` swapped. The change
touches no `clk_eth` logic, so the `clk_eth` miss of the old file (5.87 ns from the staging word
index to the enable of `DISCARD_COUNT`, 4.58 ns of it routing) is placement, and a single seed
does not show that `clk_eth` now has margin. The worst `clk_core` path of the new file is the
pipeline DP16KD into the held entry (6.57 ns). Seed 1 used 3,121 TRELLIS_COMB, 3,402 TRELLIS_FF,
23 DP16KD and 61 TRELLIS_RAMW. Seeds 2 to 4 were not run, and neither was the top-level
`reset_bunch_host` case. The compare of the accepted crossing with the BCR crossing does not
allow for the 16-bit orbit counter wrapping between them. This was left as it was and is not
tested.

## Release 2.1: registered decodes of units 1 and 3, staging empty flag

In the full-device runs of release 2.0 the `clk_eth` limits included the refusal of an unused
unit 1 offset (run 13 seeds 2 and 3, 7.31 and 8.25 ns), the unit 3 refusal (run 14 seed 4,
8.17 ns) and the readout FIFO's empty flag (run 13 seed 1, 7.43 ns). Out of context none of the
two decodes was timed, because each started at an input port.

The changes, in the order of the commits:

| Commit | Change |
|---|---|
| d94c6db | units 1 and 3 register the request with its first decode terms and the status valid flags, and judge the access a cycle later; unit 3 answers on the third edge |
| aa955d6 | the staging ring forms both empty compares from its own registers, and the pop from the port's slice selects one |
| 512432e | `LINK_STATUS` bit 2 carries the link's layout copy |
| fcb8755 | the registered decodes select and judge straight from the page flag and the low offset bits |

With the decode now timed out of context, d94c6db showed how deep it was. `make link-ooc`,
seed 1, routed figures in MHz:

| Module, clock | Constraint | c77796f (record above) | d94c6db to 512432e | fcb8755 |
|---|---|---|---|---|
| timing_control, clk_eth | 188.01 | 216.03 | **172.00** | 196.16 |
| link_readout, clk_eth | 188.01 | 204.42 | **185.12** | 199.56 |
| link_readout, clk_core | 120.00 | 145.99 | 129.50 | 135.52 |
| link_readout, clk_link | 180.02 | 281.93 | 263.92 | 289.02 |

On d94c6db the worst `timing_control` path ran from the registered offset bits through the
encoded select, a 12-bit range compare built as a carry chain and two more LUTs to `foreign_q`
(5.81 ns). A first rewrite without the range compare still took five LUTs to `bunch_read_q`
(170.77 MHz). In `link_readout` the offset was rebuilt as a 12-bit value and compared with carry
chains (5.40 ns to `select_next`). fcb8755 compares the page flag and the low offset bits as bit
patterns and judges the access from constant masks of the known offsets:

```
timing_control  low_seen -> count_value        5.10 ns (1.29 ns logic, 3.81 ns routing)
link_readout    page_in  -> read_refused_q     5.01 ns (1.71 ns logic, 3.30 ns routing)
```

The staging ring's empty flag is not among the worst `clk_eth` paths of `link_readout`. Out of
context the register slice beside the port is not part of the run, so the round trip that limited
run 13 seed 1 is only seen in the full device. Seeds 2 to 4 were not run. Resources of seed 1 on
fcb8755: `timing_control` 2,668 TRELLIS_COMB and 1,783 TRELLIS_FF, `link_readout` 3,109
TRELLIS_COMB, 3,434 TRELLIS_FF and 23 DP16KD.

### Full-device seed 3

`make synth` and `make pnr-only SEED=3` on commit 512432e, one core. Every clock met with hold,
and the routed crossing check gave 133 passed, 0 failed. SA placement took 434 s and the router
1,651 s.

| Clock | Target MHz | Run 13 seed 3 (3bd17be) | 512432e seed 3 |
|---|---|---|---|
| clk_eth | 125 | **121.24** | 138.47 |
| clk_core | 80 | 94.08 | 89.13 |
| clk_link | 120 | 193.31 | 180.86 |
| clk_eth_rx | 125 | 170.39 | 169.41 |
| clk_node[0..7], worst | 80 | 103.31 | 108.67 |
| clk_bunch | 40 | 149.70 | 148.74 |

The `clk_eth` limit is now the port's own reset, `rst_eth_port`, through four LUTs to a reply
register of the protocol block (7.22 ns, 5.37 ns of routing), which is the pattern of design review
row E5 inside the port. The `clk_core` limit is the forward-sum path of known issue 6. The decodes
of fcb8755 were not placed in the full device.

```
Info:   clk-to-q  0.46  0.46 Source ethernet.rst_eth_TRELLIS_FF_Q.Q
Info:    routing  2.44  2.90 Net rst_eth_port (72,87) -> (29,85)
Info: 1.86 ns logic, 5.37 ns routing
```

### Tests

| Command | Commit | Result |
|---|---|---|
| `make link-tb` | fcb8755 | 34 passed, 0 failed, every unit 3 answer on the third edge |
| `make link-lint` | fcb8755 | clean |
| `make copies-check` | 512432e | 3 passed, 0 failed: 25 request and 25 offset copies apart, 155 reset synchronizers with 310 flip-flops |
| link-mutant rows `answer_one_cycle_early` and `other_unit_answered`, run alone with the loop of `make link-mutant` | fcb8755 | both caught: 24 passed, 10 failed and 33 passed, 1 failed |

Top-level cases, development runs with `tb/top/run_cases.py` on cases of `tests/cases/full.list` and
`tests/cases/smoke.list`:

| Commit | Cases | Result |
|---|---|---|
| 512432e | `reset_node0`, `reset_node7`, `reset_access`, `reset_bunch`, `reset_core`, `reset_link`, `reset_eth_rx`, `reset_held`, `reset_core_l2`, `reset_link_l2`, `latency_0` (node 0 221,750 ps), `registers`, `readout` | passed |
| 512432e | `reset_eth` | failed: unit 8 read in the first cycle after its Ethernet reset answered status 0 and the value, fixed in 8e3704a |
| 8e3704a | `reset_eth`, `reset_node0`, `reset_node7`, `reset_access`, `settings_eth`, `no_board_reset` (242 settings, node 0 221,750 ps), `reset_eth_host`, `latency_0_l2` | passed |
| fcb8755 | `reset_eth`, `reset_eth_host`, `reset_node0`, `reset_bunch`, `reset_core`, `reset_link`, `smoke`, `registers`, `calibration`, `smoke_l2` | passed |

`make tb-full`, `make tb-netlist` and the rest of `make link-mutant` were not run.

The other 15 rows of `make link-mutant` were not run on fcb8755. `other_unit_answered` follows the
renamed request register (`request_in`), and `answer_one_cycle_early` now moves the answer two
cycles early.

`make copies-check` was seen to fail on a copy of the netlist in which `core_bus_req` was made to
share the flip-flop of `timing_bus_req` and one reset synchronizer flip-flop was removed: "merged
into one flip-flop: timing_bus_req, core_bus_req", "309 flip-flops for 155 instances, expected
310", 1 passed, 2 failed, status 1. A name that no longer has a flip-flop of its own also fails.

## Capture plan per crossing

`make link-ooc` on the link RTL of e88265f (the plan before the core-reset mend of 1f3b8a9, which
changes two terms of the filler plan), seed 1, every clock a third above its frequency:

| Module | clk_core (120) | clk_link (180) | clk_eth (188) |
|---|---|---|---|
| `timing_control` | 270.12 | 402.25 | 196.19 |
| `link_readout` | 135.94 | 196.54 | 197.59 |

Both modules meet every out-of-context target. The run was not repeated on 1f3b8a9.

| Command | Commit | Result |
|---|---|---|
| `make link-tb` | a488ab1 | 38 passed, 0 failed (20 in `link_readout_tb`, 18 in `timing_control_tb`), 51 core resets each with its first filler 12 bits after the last record |
| `make link-tb` with the unit testbench on the RTL of e88265f | scratch copy | 11 passed, 9 failed in `link_readout_tb`: 404 records made, 331 sent, second copies, fillers while the core ran, the first record after every core reset lost |
| `link_readout_tb` with its idle-crossing check on the RTL of e88265f | scratch copy | failed: "first filler of a core reset ... 24 bits after the last record" in 24 of 51 core resets |
| `make link-mutant` | 59fe018 | 29 passed, 0 failed |
| `make link-lint` | a488ab1 | clean |
