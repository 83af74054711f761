# Core out-of-context timing

The core is timed alone with `make core-ooc`: yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1`. The targets, set in `mk/core.mk`, are a third above the operating clocks, 120 MHz for `clk_core` and 166.7 MHz for `clk_eth`. The target fails when either clock misses its target. Runs 1 to 4 used the first CORDIC (twelve steps, gain applied to the magnitude) and the block RAM table, and runs 5 on use the eight-step CORDIC on gain-scaled inputs and the distributed table.

## Runs

| Run | Change | clk_core | clk_eth | Critical path |
|---|---|---|---|---|
| 1 | first complete core | 36.61 MHz | 116.36 MHz | record CRC, 27 LUT levels |
| 2 | CRC as an XOR matrix, reload word registered | 70.66 MHz | 123.05 MHz | CORDIC stage 0, fold and three steps |
| 3 | CORDIC rebalanced, step 11 merged into the output | 77.67 MHz | 123.89 MHz | gain product, two adders, CRC |
| 4 | one rounding constant, reload word read in two steps | 81.73 MHz | 131.58 MHz | table block RAM into calibration multiplier |
| 5 | eight-step CORDIC, distributed table, all 24 calibration products in one cycle | 95.64 MHz | 114.97 MHz | twelve-term jet vector sum in one cycle |
| 6 | jet sum over two cycles as carry-save trees, X0 selected by the sign of S | 99.67 MHz | 128.11 MHz | saturation clamp in front of the vector multiplier |
| 7 | saturated product taken from a register behind the multiplier, host request registered | 74.57 MHz | 132.03 MHz | product of 1023 mapped to a multiplier |
| 8 | products of 1023 as constant tables | 102.92 MHz | 125.71 MHz | HT, twelve terms and saturation in one cycle |
| 9 | HT over two cycles | 108.50 MHz | 137.27 MHz | calibration multiplier into its rounding adder |
| 10 | host word read from the master copy in two steps | 107.68 MHz | 149.54 MHz | rounded product into the vector multiplier |
| 10, seed 2 | as run 10 | 109.54 MHz | 162.10 MHz | zero test of the jet sum into the phase register |
| 10, seed 3 | as run 10 | 114.90 MHz | 136.87 MHz | rounded product into the vector multiplier |
| 11 | a register copy of the rounded product for each vector multiplier | 108.98 MHz | 152.16 MHz | rounded product into the vector multiplier |
| 12 | host address decoded before it is registered | 118.95 MHz | 184.26 MHz | CORDIC steps 2 and 3 |
| 13 | phase register loaded one stage later from the registered quadrant | 113.05 MHz | 174.40 MHz | calibration multiplier into its rounding adder |
| 13, seed 2 | as run 13 | 118.41 MHz | 157.80 MHz | calibration multiplier into its rounding adder |
| 13, seed 3 | as run 13 | 108.98 MHz | 173.49 MHz | calibration multiplier into its rounding adder |
| 13, seed 4 | as run 13 | 108.54 MHz | 159.01 MHz | rounded product into the vector multiplier |
| 14 | run 13 without the merged register copies, the delivered design | 108.38 MHz | 176.65 MHz | rounded product into the vector multiplier |

Run 1. The record CRC was written as the bit-serial loop of the package function. Synthesis kept it as a chain, from the verdict register through 27 LUTs to `early_crc_q` (27.32 ns, 21.03 ns of it routing). The CRC is now formed from a constant matrix, so each CRC bit is a balanced XOR tree, and the CRC is split into the part known at J+8 and the 37 bits that arrive at J+9.

Run 2. With the CRC fixed, the fold into the first quadrant and three CORDIC steps in one cycle became the longest path (14.15 ns from `jet_x` to `stage_q[0]`). Stage 0 then did the fold and two steps, the next three stages three steps each, and step 11 was merged into the output cycle, where it adds 0 or 1 to X over the whole input range.

Run 3. The output cycle then limited (12.88 ns): the gain multiplier, two chained adders for the step-11 correction and the rounding constant, and the CRC of the magnitude. The two constants were then merged into one. On the Ethernet side the 64-word reload multiplexer was split over two cycles.

Run 4 is limited by the path from a table block RAM into a calibration multiplier:

```
clk-to-q 5.05  u_calib.g_table[1].u_ram.words.0.0
logic    3.50  u_calib.g_multiply[1].et2_a_MULT18X18D_A9
total   12.24  (3.69 routing)
```

Run 5 is the first run of the new arithmetic. Moving the table into distributed RAM removed the block RAM path of run 4, and the longest path became the sum of the twelve vector products in one cycle (10.46 ns, 7.27 ns of it routing):

```
clk-to-q  0.46  u_sums.product_y_TRELLIS_FF_Q_12
routing   2.34  to the first carry-save row
logic     ...   six LUT levels, then the carry chain of sum_y
total    10.46  (3.19 logic, 7.27 routing)
```

The sum now takes two cycles. At J+3 three carry-save trees reduce the products to four terms for S, S + 1024 and 1024 - S, and at J+4 each tree is finished and the sign of S selects the folded value. Step 0 of the CORDIC moved into the next stage, and the magnitude saturation moved into the record stage, so that the CORDIC still ends at J+9.

Run 6 was limited by the saturation clamp in front of the vector multipliers. The clamp LUT drove both multipliers of a jet and was placed 3.13 ns of routing away from them:

```
clk-to-q  0.46  u_calib.et2_rounded_TRELLIS_FF_Q_71
logic     0.21  u_calib.et2_saturated_LUT4_Z_10
logic     0.21  u_sums.g_product[2].energy_LUT4_Z_2
routing   3.13
logic     3.50  u_sums.g_product[2].energy_MULT18X18D_B9_1
total    10.03  (4.37 logic, 5.66 routing)
```

The multipliers now take the rounded product straight from its register, and a saturated energy's product is replaced behind the multiplier by the product of 1023, held in a register. On the Ethernet side the register request is now registered before it is decoded, and an accepted word is stored in the master copy one cycle later.

Run 7 mapped the product of 1023 (the cosine factor times a constant) to 24 more multipliers fed straight from the table LUTs, which gave a 13.41 ns path and 74 multipliers. The products of 1023 are now constant tables.

Run 8 brought the multiplier count back to 50 and was limited by HT (9.72 ns), a twelve-term sum with its saturation in one cycle although HT is not needed before J+8. HT is now summed over two cycles.

Runs 9 and 10 are limited by the route between the calibration multiplier of a jet and its two vector multipliers. In run 9 the route from the calibration DSP to the rounding adder took 3.09 ns of a 9.22 ns path, and in run 10 the route from the rounded product to the vector DSP took 3.93 ns of 9.29 ns:

```
run 9   clk-to-q 0.46  u_sums.jets_q1_TRELLIS_FF_Q_203
        routing  1.14
        logic    3.50  u_calib...MULT18X18D_P9
        routing  3.09
        logic    0.90  carry chain into et2_rounded
        total    9.22  (4.87 logic, 4.35 routing)
run 10  clk-to-q 0.46  u_calib.et2_rounded_TRELLIS_FF_Q_37
        routing  3.93
        logic    3.50  u_sums.product_y..._MULT18X18D_P9
        routing  1.07
        logic    0.21  saturation multiplexer
        total    9.29  (4.16 logic, 5.13 routing)
```

On the Ethernet side, run 8 and run 9 were limited by the 64-word read multiplexer of the master copy into ``reg_rdata`` (seven LUT levels). A word is now read in two steps, as the reload word already was, and the answer comes one cycle later. Run 10 is limited by the acceptance logic of a host write into the store strobe (6.69 ns, six LUT levels).

Run 11 gave each vector multiplier its own copy of the rounded product. Synthesis merged the copies again (8,691 FFs, as in run 10), so run 11 is the netlist of run 10 with another placement, and the copies were taken out again. Run 12 moved the decode of the host address in front of the request register, which brought ``clk_eth`` to 184.26 MHz, and seed 2 of run 10 had shown a path from the zero test of the jet sum into the phase register of the CORDIC. Run 13 registers the quadrant first and loads the phase register in stage 2.

```
run 12  clk-to-q 0.46  u_jet_cordic.stage_q[0]
        two LUT levels and two carry chains, steps 2 and 3
        total    8.41  (2.81 logic, 5.60 routing)
run 13  clk-to-q 0.46  u_calib.factors_q_TRELLIS_FF_Q_96
        routing  1.28
        logic    3.50  u_calib.g_multiply[7]...MULT18X18D_P9
        routing  2.44
        logic    1.03  rounding carry chain
        total    8.85  (4.99 logic, 3.85 routing)
```

## Resources (run 14)

| Resource | Core | Estimate (calibration and sort, sums, two missing-sum units) |
|---|---|---|
| LUT4 (TRELLIS_COMB) | 14,176 | 15,200 |
| distributed RAM (TRELLIS_DPR16X4) | 240 | |
| FF | 8,680 | |
| DP16KD | 0 | 4 |
| MULT18X18D | 50 | 28 |

The core figures include the register unit and its two crossings. The TRELLIS_COMB figure includes the LUTs used as distributed RAM. The multipliers are 24 for calibration (both energies of all twelve jets in cycle J+1, estimate 12), 24 for the jet vector (estimate 16) and 2 for the gain compensation of the tower vector, which the estimate does not list. The block RAMs of the estimate are not used, because the table is in distributed RAM.

## Not met

The `clk_core` target of 120 MHz is not met. The delivered design gives 108.38 MHz with the committed seed 1 (run 14). The same netlist under other names and seeds gave 108.54 to 118.41 MHz (run 13), and run 12, one change earlier, reached 118.95 MHz. The latency of J+10 is kept in every run, and the test against the reference model passes on the delivered design.

Three kinds of stage remain between 8.4 and 9.3 ns, and the limiting path moves between them from seed to seed: the calibration multiplier into its rounding adder (J+1), the rounded product into the vector multipliers (J+2) and the CORDIC stages of two steps. The first two are set by the distance between the calibration DSP of a jet and its two vector DSPs, 2.4 to 3.9 ns of routing across the two cycles, which placement alone has not shortened. Every cycle up to J+10 is used, so a fix must shorten a stage rather than add one. Candidates not yet tried are a floorplan region that keeps the three DSPs of a jet together, and a vector product on the unrounded product with the rounding bit added as a correction term in the carry-save tree.

`clk_eth` meets 166.7 MHz with seed 1 (176.65 MHz in run 14) and seed 3, but not with seeds 2 and 4 (157.80 and 159.01 MHz), where the reload and item tracking logic of the register unit is the longest path (from `reload_index` and from the valid flag of the status crossing).

Not checked here: paths that start at ports (the table lookups in cycle J and the tower fold in cycle J+2 start at the aligner's registers) are not timed out of context, hold time is not reported by these runs, and only the seeds listed above were run.
