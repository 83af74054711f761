# Input subsystem runs

## Out-of-context timing

`make input-ooc` synthesizes `input_subsystem` with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1`. The node and core clocks are constrained to 120 MHz (8.33 ns, a third past 80 MHz) and the Ethernet clock to its own 125 MHz. An out-of-context netlist has no pads, and nextpnr refuses a `DELAYF` that is not driven by a top-level port, so the flow maps `DELAYF` to a wire and `IDDRX1F` to its four fabric flip-flops before place and route. The pad-to-`IDDRX1F` and `IDDRX1F`-to-fabric paths are therefore not timed here and must be checked in the full-chip run.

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

### Summary

| Clock | Target | Run 1 | Run 2 | Run 3 |
|---|---|---|---|---|
| node (worst of 8) | 120 MHz | 88.66 MHz | 115.34 MHz | 115.04 MHz |
| core | 120 MHz | 92.48 MHz | 109.57 MHz | 114.48 MHz |
| Ethernet | 125 MHz | 113.21 MHz (at 166.7 target) | 120.79 MHz | 110.60 MHz |

The 120 MHz target is not met on any run. The targets stay as they are. Hold was not reported separately in these runs, and paths between clocks are not constrained out of context.

## Resources

Figures from `synth_ecp5 -nowidelut`. The per-unit rows come from separate runs on the run 1 source, and the whole-subsystem row from run 3. A `CCU2C` is two LUT4s of carry logic, and a `TRELLIS_DPR16X4` is a 16 x 4 distributed RAM.

| Unit | Estimate | LUT4 | CCU2C | FF | EBR | DPR16X4 |
|---|---|---|---|---|---|---|
| Node receiver (one, without spy and playback) | 1,500 LUTs, 2 EBR | 387 | 112 | 388 | 0 | 20 |
| Node unit (one: capture, receiver, spy, playback, registers and crossings) | 1,950 LUTs, 10 EBR | 1,061 | 138 | 1,590 | 8 | 20 |
| Event aligner | 2,800 LUTs, 0 EBR | 3,648 | 120 | 5,068 | 0 | 0 |
| Aligner registers and crossings | | 157 | 0 | 341 | 0 | 0 |
| Whole subsystem | 18,400 LUTs, 80 EBR | 12,583 | 1,225 | 18,479 | 64 | 160 |

After placement in run 3 the subsystem uses 16,663 of 83,640 `TRELLIS_COMB` (19 %), 18,991 flip-flops and 64 of 208 DP16KD. The alignment buffers (32 x 32 words and two tags per receiver) fit in distributed RAM, so the 16 EBR estimated for them are not used. The spy and playback memories take the estimated 64 EBR. The aligner is about 1,100 LUTs above its estimate, mostly in the eight 32-bit word crossbars between the readers and the assembly stages and in the eight CRC checkers on the read side.

## Unit testbench

`make input-tb` builds `tb/input/` with Verilator (`--timing`) and runs two node models (one at an even and one at an odd half-word offset), the other six nodes held in reset. The last run ended with `23 passed, 0 failed`. The latency printed for node 0 at the read delay chosen by the margin rule (12) was 74.83 ns (5.99 core cycles) from the last sampling edge to the start of J + 4, which agrees with (D + 18) T - C.

To see the checks fail, four copies of the RTL were changed and run against the same testbench:

| Change | Result |
|---|---|
| the hunt never tries the odd offsets | 9 checks failed (node 1 lock, offset, learning, content) |
| jets flagged one cycle early | 3 checks failed (event timing and content) |
| learned orbit offset with the wrong sign | 2 checks failed (good events after the relock) |
| core-side CRC and BCN check disabled | no check failed |

The last change is not caught, because this testbench has no frame that arrives inside the collision window of the buffer, where only the core-side check can flag it. That case (protocol test 2) is left to the top-level testbench. The spy, the playback memory and the Ethernet and core resets are not exercised here.
