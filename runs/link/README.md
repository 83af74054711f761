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

## Open

The Ethernet constraint of `link_readout` fails at the common `async_fifo`. On every
seed the worst path is the unregistered DP16KD output of the FIFO (5.05 ns clock to
output) into the first fabric register, 6.08 to 6.31 ns in all. Earlier runs also
showed the empty compare of the Gray pointers through `rd_ptr_next` into the RAM read
address at up to 6.92 ns. Both fit the 8 ns of 125 MHz but not the 5.3 ns target. They
need the DP16KD output register and a registered read address in the common modules.

Not checked here: the ODDRX2F input timing, hold and minimum delays of the
cross-domain paths, and the skew between the clock networks.

## Unit tests

`make link-tb` (Verilator, ODDRX2F cell model): `link_readout_tb` 9 passed, 0 failed,
`timing_control_tb` 11 passed, 0 failed. The first-bit time measured at the ODDRX2F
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
