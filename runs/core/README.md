# Core out-of-context timing

The core is timed alone with `make core-ooc`: yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1`. The targets, set in `mk/core.mk`, are a third above the operating clocks, 120 MHz for `clk_core` and 166.7 MHz for `clk_eth`. The target fails when either clock misses its target. Runs 1 to 4 used the first CORDIC (twelve steps, gain applied to the magnitude) and the block RAM table, and runs 5 on use the eight-step CORDIC on gain-scaled inputs and the distributed table. From run 16 on, nextpnr loads `constraints/core_dsp.py` with `--pre-place`, and `make core-ooc` does the same.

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
| 14 | run 13 without the merged register copies | 108.38 MHz | 176.65 MHz | rounded product into the vector multiplier |
| 15 | unrounded product registered at J+1, rounding bit as a correction term in the sum tree | 114.21 MHz | 162.07 MHz | unrounded product into the vector multiplier |
| 16 | run 15 with each jet's three multipliers pinned to one DSP block, rows 34 and 58 | 107.70 MHz | 155.21 MHz | table write strobe into 240 RAM cells |
| 16, row 34 only | as run 16 | 117.44 MHz | 166.31 MHz | sum tree at J+3 |
| 17 | table write registered | 118.82 MHz | 170.39 MHz | tower gain product to its register, 64 columns |
| 17, seed 2 | as run 17 | 120.60 MHz | 162.65 MHz | CORDIC stage 4, steps 6 and 7 |
| 18 | flags combined at J+3, step 7 moved to the record cycle, one sum tree, other multipliers in a region | 120.57 MHz | 179.34 MHz | S + 1024 finished at J+4 |
| 18, seeds 2 to 4 | as run 18 | 119.95 to 123.52 MHz | 167.67 to 185.84 MHz | tower gain product, S + 1024 |
| 19 | constants back in the J+3 tree, tower path and CORDIC units in a region | 120.08 MHz | 178.95 MHz | step 7 into the record CRC |
| 19, seeds 2 to 4 | as run 19 | 114.52 to 119.59 MHz | 152.16 to 168.98 MHz | step 7 into the record CRC |
| 20 | both outcomes of step 7 formed in stage 4, reload end flag in the register unit | 122.91 MHz | 187.62 MHz | CORDIC stage of two steps |
| 20, seeds 2 to 6 | as run 20 | 118.79 to 123.12 MHz | 165.62 to 183.79 MHz | vector product, register-unit decode |
| 21 | second step of every CORDIC stage by carry select, active-half test decoded with the request | 121.30 MHz | 185.74 MHz | vector product, 17 rows from its registers |
| 21, seeds 2 to 6 | as run 21 | 117.45 to 123.41 MHz | 172.24 to 186.22 MHz | phase load in stage 2, Et1 product |
| 22 | Et1 multipliers pinned beside their jets, seeds 1 to 6 | | | placer did not finish |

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

Run 15 starts the third attempt on the two stages around the calibration multiplier. The rounding adder of J+1 was removed. The unrounded product P2 is registered straight from the multiplier, and the vector multipliers take P2[16:7] with P2[6] x CK added as a correction term in the J+3 tree, which then sums 25 terms in five carry-save rows. J+1 left the list of long paths, but without a placement constraint the route into the vector multiplier grew:

```
clk-to-q  0.46  u_calib.et2_product_TRELLIS_FF_Q_16
routing   3.25  (45,35) -> (18,58)
logic     3.50  u_sums.product_x..._MULT18X18D_P9
routing   1.22
logic     0.21  saturation multiplexer
total     8.76  (4.16 logic, 4.59 routing)
```

Run 16 pins each jet's calibration multiplier and its two vector multipliers to one DSP block, with `constraints/core_dsp.py`. The script finds the jets by connectivity and stops nextpnr when it does not find twelve. The DSP paths became short, and the write strobe of the calibration table became the longest path (9.28 ns, five LUT levels from the item comparison into the write enables of 240 RAM cells that are now spread over twelve blocks). Run 17 registers the table write, which is harmless because the next item arrives a crossing round trip later.

Runs 17 and 18 then showed three new limits, each fixed in the cause. The 24 saturation flags were ORed in the cycle that forms them, across every block, so they are now registered first and combined at J+3 (the record pipeline is one register shorter). The tower gain product was placed 64 columns from its register, so the Et1 and tower multipliers were kept in a region over the jets' blocks, and from run 19 the tower path and both CORDIC units are kept in a region 33 columns wide between the two rows. The CORDIC stage 4 (step 6, the sign of Y into the X adder of step 7, 8.62 ns) moved step 7 into the record cycle in run 18.

Run 18 also reduced the sum to one tree at J+3 and added the constants 1024 and 1028 at J+4, which put three carry-save rows in front of the J+4 carry chain (8.10 to 8.34 ns). Run 19 moved the constants back into the J+3 tree, where they enter in the last rows, so the three trees share all but two rows. The third constant is -1025, because 1024 - S is the bit inverse of S - 1025 and the inversion costs nothing in the select. With step 7 in the record cycle, the step-7 carry chain then fed the record CRC trees:

```
clk-to-q  0.46  u_tower_cordic.last_q_TRELLIS_FF_Q_3
routing   1.06
logic     0.78  step 7 carry chain
routing   1.30
logic     1.05  five LUT levels of the record CRC
total     8.33  (2.56 logic, 5.77 routing)
```

Run 20 forms both outcomes of step 7 in stage 4 and lets the registered sign of Y select them in the record cycle, so that the sign never drives a carry input. Run 21 does the same for the second step of every CORDIC stage, where the sign of Y after the first step used to drive the operand inversion of the second adder through a route of 1 to 1.3 ns. On the Ethernet side the register unit now keeps the end of the reload as a flag (run 20) and decodes the active-half test with the request (run 21), which removed the limits of seeds 3 and 4 (6.04 and 6.57 ns).

Run 21 leaves three kinds of path between 8.1 and 8.5 ns. In the first, the factor register of a vector multiplier is placed 17 rows away from the pinned multiplier, towards the sum tree, and the product register as far back:

```
clk-to-q  0.46  u_sums.sin_q_TRELLIS_FF_Q_133
routing   1.94  (33,51) -> (35,34)
logic     3.50  u_sums.product_y..._MULT18X18D_P9
routing   2.02  (35,34) -> (35,53)
logic     0.21  saturation multiplexer
total     8.24  (4.16 logic, 4.08 routing)
```

The second is a CORDIC stage of two steps (5.3 to 5.6 ns of routing, and in seed 2 the phase load of stage 2 from the quadrant register), and the third an Et1 multiplier that the region let the placer put 51 columns from its factor register (seed 3, 3.38 ns of routing).

Run 22 pinned each Et1 multiplier to the fourth site of its jet's block, found from the table replica that it reads, and left only the two tower multipliers in the region. The static placer then stopped at `Strict legalising 2 cells...` on all six seeds and did not finish within six minutes, so the runs were stopped and the script went back to the region of run 21. Pinning the tower multipliers as well was not tried.

## Resources (run 21)

| Resource | Core | Estimate (calibration and sort, sums, two missing-sum units) |
|---|---|---|
| LUT4 (TRELLIS_COMB) | 15,149 | 15,200 |
| distributed RAM (TRELLIS_DPR16X4) | 240 | |
| FF | 9,070 | |
| DP16KD | 0 | 4 |
| MULT18X18D | 50 | 28 |

The core figures include the register unit and its two crossings. The TRELLIS_COMB figure includes the LUTs used as distributed RAM. Against run 14 the core has 973 more LUTs and 390 more FFs. They go to the correction terms, the duplicated rows of the sum trees and the carry-select steps of the CORDIC units, in shares that were not measured. The multipliers are 24 for calibration, 24 for the jet vector and 2 for the gain compensation of the tower vector.

## Result

The out-of-context targets are met with the committed seed 1. `make core-ooc` gives 121.30 MHz for `clk_core` and 185.74 MHz for `clk_eth` (the design of run 21):

```
Info: Max frequency for clock  'clk_eth': 185.74 MHz (PASS at 166.72 MHz)
Info: Max frequency for clock 'clk_core': 121.30 MHz (PASS at 120.00 MHz)
```

| Seed | clk_core, run 14 | clk_core, run 21 | clk_eth, run 21 |
|---|---|---|---|
| 1 | 108.38 MHz | 121.30 MHz | 185.74 MHz |
| 2 | 118.41 MHz (run 13) | 117.45 MHz | 178.48 MHz |
| 3 | 108.98 MHz (run 13) | 120.54 MHz | 180.47 MHz |
| 4 | 108.54 MHz (run 13) | 122.29 MHz | 178.83 MHz |
| 5 | | 120.58 MHz | 186.22 MHz |
| 6 | | 123.41 MHz | 172.24 MHz |

The margin is small. Seed 2 misses `clk_core` by 2 %, and four of the five passing seeds are less than 2 % above the target. The limit is now routing inside the floorplan rather than logic depth: a vector multiplier whose factor and product registers the placer pulls towards the sum tree, the two-step CORDIC stages, and the Et1 multipliers, which the region does not keep beside their jets.

The latency of J+10 is kept in every run, and `make core-test` (6808 passed, 0 failed) and `make core-model-test` (24673 passed, 0 failed) pass on the RTL of every run from 15 on. The placement script was run once on the netlist of run 14, where a carry chain sits between the calibration multiplier and its register, and it stopped nextpnr as intended (`expected 12 jets, found 0`). A copy of the core with the rounding bit taken from P2[5] fails `make core-model-test` (1585 failed), but a copy with the constant -1024 in place of -1025 passes it. That constant only matters when S is negative and exactly half way between two values of X0, which the random events reach too rarely to show in a record.

Not checked here: paths that start at ports (the table lookups in cycle J and the tower fold in cycle J+2 start at the aligner's registers) are not timed out of context, hold time is not reported by these runs, and the placement constraint has not been tried in the full-device flow, which must add `--pre-place constraints/core_dsp.py` to its nextpnr command. In the full device the DSP rows 34 and 58 must stay free for the core, because the script fixes the core's multipliers there.

## Final RTL, seed 1

After the core's register answer gained the status codes (1 unit in reset, 2 refused), `make
core-ooc` on seed 1 with the Ethernet target corrected to 187.5 MHz gave:

| Clock | Target | Run 21 | Final RTL |
|---|---|---|---|
| clk_core | 120 MHz | 121.30 MHz | 117.08 MHz |
| clk_eth | 187.5 MHz (166.7 MHz in run 21) | 185.74 MHz | 174.76 MHz |

The clk_core path is again an Et1 calibration multiplier fed from a factor register placed away
from it (8.54 ns, `u_calib.factors_q` to `u_calib.et1_product`), the one that run 22 tried and
failed to pin. The clk_eth path runs from the status crossing to the register acknowledge
(5.72 ns). Neither was worked on further.

## Runs 23 to 31: Et1 multipliers, factor registers and the register answer

Runs 23 to 31 were made with `make core-ooc CORE_SEED=N` on the design of each row, three seeds
side by side. The flow placed them with a copy of `constraints/core_dsp.py` taken at each step,
because the full-device floorplan was being added to the end of that file at the same time, and
the new floorplan part stops nextpnr out of context (it finds no Ethernet or node cells). Run 23
is the final RTL of the section above, and it reproduces its seed 1 figures to the last digit.

| Run | Change | clk_core, seeds 1 / 2 / 3 | clk_eth, seeds 1 / 2 / 3 |
|---|---|---|---|
| 23 | final RTL as committed | 117.08 / 123.12 / 119.85 MHz | 174.76 / 173.97 / 170.01 MHz |
| 24 | Et1 multipliers pinned, status match registered, settings kept through an Ethernet reset | 120.83 / 124.70 / 120.05 MHz | 162.21 / 152.14 / 158.91 MHz |
| 25 | write time-out decoded a cycle ahead | 124.01 / 120.06 / 121.26 MHz | 158.48 / 158.55 / 171.88 MHz |
| 26 | register answer as an OR of one-hot sources | 119.33 / 123.62 / 118.92 MHz | 174.25 / 172.50 / 207.04 MHz |
| 27 | write acceptance decoded with the request, tower registers out of the vector region | 117.07 / 117.21 / 123.26 MHz | 198.93 / 182.82 / 173.64 MHz |
| 28 | a separate factor copy for the vector multipliers (synthesis merged part of it again) | 118.88 / 119.35 MHz, seed 3 stopped | 192.34 / 197.82 MHz |
| 29 | run 27 with the factor registers of each vector multiplier kept beside its block | 121.80 / 121.79 / 123.44 MHz | 200.04 / 188.32 / 196.16 MHz |
| 29, seeds 4 / 5 / 6 | as run 29 | 124.61 / 123.89 / 123.33 MHz | 184.67 / 183.42 / 167.14 MHz |
| 30, seeds 4 / 5 / 6 | accepted host write forwarded one cycle later | 123.98 / 123.33 / 123.20 MHz | 175.65 / 173.19 / 188.39 MHz |
| 31, seeds 4 / 5 / 6 | item of the host write formed in every cycle, without an enable | 121.62 / 123.09 / 123.29 MHz | 187.62 / 210.48 / 201.01 MHz |
| 31 | as above | 124.21 / 122.74 / 120.15 MHz | 196.54 / 201.21 / 205.47 MHz |

Run 22 most likely stopped in the placer's legaliser because of a region rather than the pins.
The tower gain multipliers were also kept in the 33-column region of the tower path, and with the
Et1 multipliers on the fourth site of every jet block that region holds no free DSP site. This
was not tried again in the form of run 22, but with the tower multipliers outside that region the
legaliser finished on every seed of runs 24 to 29. Run 24 pins the Et1
multipliers again, each to the fourth site of its own jet's block, and leaves the tower
multipliers to the wider region over both rows. The script finds each Et1 multiplier from the
table replica behind its factor register, because the replicas keep their generate-block names
(`u_calib.g_table[j].u_ram`) while the multipliers are named after nets. The Et1 path of run 23
went away on every seed:

```
run 23  clk-to-q 0.46  u_calib.factors_q_TRELLIS_FF_Q_194
        routing  3.59  (42,39) -> (83,58)
        logic    3.50  u_calib.et1_product_..._MULT18X18D_P9
        routing  1.00
        total    8.54  (3.96 logic, 4.58 routing)
```

On the Ethernet side each fix uncovered the next stage of the same answer logic. The status
crossing drove the applied test and then a chain of priorities into `reg_ack` (run 23, 5.72 ns,
five LUT levels). Run 24 compares the status with the item in flight one cycle late, which moves
the write acknowledge and each reload step one Ethernet cycle later. The 10-bit time-out compare
then led (6.16 ns), and run 25 decodes it a cycle ahead. The answer itself was the next limit
(6.31 ns): read answer, write answer and host request were written as overriding assignments.
The bus keeps one request outstanding, so run 26 forms `reg_ack`, `reg_error` and `reg_rdata`
as the OR of the three sources. The write acceptance then fed about 70 enables through five
levels (5.74 to 5.80 ns), and run 27 decodes whether the address is writable (a word of the
inactive half, or the half) when the request is registered, which leaves two levels.

Run 26 seed 3 showed the cost of moving the tower multipliers out of the vector region: the
multiplier sat at (87,58) with its output register at (56,44), 8.41 ns. Run 27 lets the tower
multipliers' input and output registers follow them. Runs 27 and 28 were then limited on every
seed by the same vector multiplier in the westmost block of row 34, whose factor register the
placer put 13 to 17 rows away:

```
run 27  clk-to-q 0.46  u_sums.sin_q_TRELLIS_FF_Q_120   (33,51)
        routing  2.06  -> (35,34)
        logic    3.50  u_sums.product_y_..._MULT18X18D_P9
        routing  2.19  (35,34) -> (35,54)
        logic    0.21  saturation multiplexer
        total    8.54  (4.16 logic, 4.38 routing)
```

The register also feeds the correction term and, merged by synthesis, the product of 1023, so
the placer pulls it towards the sum tree. A separate copy for the multiplier (run 28) was merged
back in part and placed the same way, so it was taken out again. Run 29 keeps the registers that
feed each vector multiplier, other than the calibration product, within four rows and two
columns of its block (384 registers). Seeds 1 to 3 then met both targets, and seeds 4 to 6 met
`clk_core` but not `clk_eth`. All three Ethernet paths ran from the write acceptance through the
priority chain of the item tracking into the enable of `in_flight` and the item (5.41 to 5.98 ns,
five LUT levels). Run 30 forwards an accepted write one cycle later, from a register, which is
safe because nothing else can issue an item while a write is accepted (the table is loaded and
nothing is in flight). Synthesis then turned the half-or-word choice of the registered item into
a synchronous reset gated by the acceptance (5.69 and 5.77 ns into the `forward_item` LSR on
seeds 4 and 5). Run 31
forms that item in every cycle without an enable, and the acceptance drives a single register.

| Clock | Target | Run 23, seeds 1 / 2 / 3 | Run 31, seeds 1 / 2 / 3 | Run 31, seeds 4 / 5 / 6 |
|---|---|---|---|---|
| clk_core | 120 MHz | 117.08 / 123.12 / 119.85 MHz | 124.21 / 122.74 / 120.15 MHz | 121.62 / 123.09 / 123.29 MHz |
| clk_eth | 187.5 MHz | 174.76 / 173.97 / 170.01 MHz | 196.54 / 201.21 / 205.47 MHz | 187.62 / 210.48 / 201.01 MHz |

Run 31 meets both targets on all six seeds. Its longest `clk_core` paths are the two-step CORDIC
stages and, on seed 1, a calibrated jet into the sort compare (8.05 to 8.32 ns, 5.0 to 6.1 ns of
routing). On `clk_eth` they are the decode of a registered request and, on seed 4, the write
strobe of the master copy into its 64 word enables (4.75 to 5.33 ns):

```
run 31 seed 3  clk-to-q 0.46  u_tower_cordic.stage_q[0]_TRELLIS_FF_Q_87
               a CORDIC stage of two steps
               total    8.32  (2.76 logic, 5.56 routing)
run 31 seed 4  clk-to-q 0.46  u_regs.store_TRELLIS_FF_Q
               total    5.33  (0.88 logic, 4.45 routing)
```

Resources of run 31 seed 1 against run 23: 15,074 TRELLIS_COMB (15,184), 9,108 TRELLIS_FF
(9,088), 240 TRELLIS_RAMW, 50 MULT18X18D, no DP16KD.

The placement script was seen to stop nextpnr on a bad input twice, on the netlist of run 31: with
the replica names not found (`no table replica of its own for u_calib.et2_product_..._MULT18X18D_P9`)
and with the factor registers not found (`found 0 factor registers of the vector multipliers`).

The latency is unchanged (J+10). Run 24 moves each reload step and the write acknowledge one
Ethernet cycle later, and run 30 one more for the acknowledge. `make core-test` (10709 passed,
0 failed) and `make core-model-test` (24789 passed, 0 failed) pass on the RTL of run 31.

Not checked: the new placement has not been run in the full device, where the script now pins
twelve more multipliers and keeps 384 more registers in regions, and hold is not reported by these
runs. The margin is small: seed 3 is 0.1 % above the `clk_core` target and seed 4 0.1 % above the
`clk_eth` target, so another seed or a small change can fall below them again. `make core-ooc`
with the committed `constraints/core_dsp.py` as it stands in the working tree stops in the
floorplan part that was added for the full device (`region ethernet: no cells match ethernet.`),
so the figures above come from the copy of the script without that part.

## Runs 32 to 41: forward-excluded sums and record layout 2

Runs 32 on contain the forward-excluded missing sums, record layout 2, the settings
RECORD_LAYOUT and FORWARD_ETA and the record at J+11. Each run is `make core-ooc-seeds`, which
synthesizes once and places seeds 1 to 4 side by side with `--placer static`. Runs 32 to 40
used the release 1.0 targets, 120 MHz for `clk_core` and 187.5 MHz for `clk_eth`. The
requirement for `clk_core` is a third over 80 MHz, 106.7 MHz, and run 41 places the netlist of
run 40 with that target, which `mk/core.mk` now sets. Before run 32, `constraints/core_dsp.py`
stopped every out-of-context run in its Ethernet floorplan part (`region ethernet: no cells
match ethernet.`). It now skips that part when the core is the top level.

| Run | Change | clk_core, seeds 1 / 2 / 3 / 4 | clk_eth, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| 32 | first RTL, CRC added in three stages (J+9, J+10, J+11) | 119.88 / 120.28 / 122.62 / 116.21 | 178.92 / 189.18 / 174.92 / 177.09 |
| 33 | full sums held in the CORDIC units and added with the variants at J+10, reload item split into word and setting | 110.75 / 122.59 / 120.06 / 115.45 | 190.84 / 187.16 / 194.55 / 181.26 |
| 34 | run 33 with one-hot reload selects | 120.73 / 120.73 / 121.97 / 122.88 | 184.23 / 195.31 / 193.20 / 195.50 |
| 35 | three CRC stages again, early record held for two cycles, one-hot reload selects | 116.08 / 125.06 / 124.13 / 118.64 | 188.79 / 180.51 / 177.97 / 196.97 |
| 36 | read value of the settings chosen with the request, refusal split by status code | 121.83 / 119.42 / 122.32 / 119.88 | 176.24 / 181.59 / 199.12 / 199.04 |
| 37 | run 36 with the jets placed in the order of their replicas (not kept) | 117.25 / 121.33 / 121.74 / 114.44 | 186.12 / 177.59 / 186.12 / 187.13 |
| 38 | host word selected with a one-hot column | 122.79 / 120.83 / 119.55 / 119.43 | 205.76 / 202.27 / 187.16 / 209.73 |
| 39 | run 38 with the jet sum trees in the vector region (not kept) | 121.48 / 117.83 / 108.05 / 107.00 | 208.03 / 182.72 / 202.76 / 203.29 |
| 40 | host word registered before the answer | 117.15 / 119.86 / 121.20 / 122.52 | 209.03 / 215.56 / 219.11 / 201.69 |
| 41 | run 40 with the `clk_core` target at 106.67 MHz | 117.15 / 119.86 / 121.20 / 122.52 | 209.03 / 215.56 / 219.11 / 201.69 |

Run 40 is the RTL as it stands. It meets 187.5 MHz on `clk_eth` and 106.7 MHz on `clk_core` on all
four seeds, and run 41 gives the same placement and figures with the lower target
(`4 passed, 0 failed`). Against the release 1.0 target of 120 MHz, seeds 1 and 2 fall short by
2.4 % and 0.1 %.

### Ethernet clock

The new settings lengthened the register unit's paths. In run 32 the reload item chose between a
table word and the three settings behind the 8:1 word select, five LUT levels from the reload
index:

```
run 32 seed 1  clk-to-q 0.46  u_regs.reload_group_TRELLIS_FF_Q_128
               routing  1.32  (114,71) -> (111,67)
               5 x LUT4 1.05
               total    5.59  (1.50 logic, 4.09 routing)
```

Run 33 registers the word and the setting separately and lets bit 6 of the index choose between
them when the item is formed, as release 1.0 did with the half. The word select was then the
limit (5.24 to 5.52 ns, reload index into `reload_group` and `reload_word`), and run 34 selects
both steps with one-hot copies of the index (`reload_row`, `reload_column`), two LUT levels each.

The host answer came next. A refused write took its status code from a chain through the
acceptance logic, six LUT levels from `status_valid` or `in_flight` into `reg_rdata[1]` (5.30 to
5.62 ns, run 35). Run 36 forms the two codes as separate terms and selects the read value of
CAL_HALF, CAL_STATUS, RECORD_LAYOUT and FORWARD_ETA with the registered request, which is safe
because the bus keeps one request outstanding. The host word read then limited, its 8:1 select
at the answer (5.51 ns, run 36) and, with a one-hot select in run 38, the route from the select
to the 18 answer bits:

```
run 38 seed 3  clk-to-q 0.46  u_regs.read_column_TRELLIS_FF_Q_6
               routing  2.21  (91,36) -> (106,33)
               3 x LUT4 0.63
               total    5.34  (1.08 logic, 4.26 routing)
```

Run 40 registers the selected word before the answer. A table word read is now answered four
Ethernet cycles after `reg_req` instead of three. The longest `clk_eth` paths of run 40 are the
reload word select and the status match into the answer (4.64 to 4.96 ns).

### Core clock

Run 40 reaches 117.2 to 122.5 MHz on `clk_core`, against 120.2 to 124.2 MHz for release 1.0
(run 31). The limits are routing between the DSP rows and the middle of the core:

```
run 40 seed 1  clk-to-q 0.46  u_sums.slot_q_TRELLIS_FF_Q          (88,49)
               routing  1.78  -> (85,33)  operand select of the gain multiplier
               logic    3.71  LUT4 and u_sums.gain_product_x_MULT18X18D_P9
               routing  1.73  (87,34) -> (87,47)  u_sums.tower_scaled_x
               total    8.54  (4.16 logic, 4.37 routing)
run 40 seed 2  u_tower_cordic.stage_q[0] to stage_q[0], two CORDIC steps of 21 bits
               total    8.34  (2.95 logic, 5.39 routing)
run 35 seed 1  u_sums.product_x_TRELLIS_FF_Q_306 (57,36) -> partial_x (29,38), J+3 sum tree
               total    8.62  (1.92 logic, 6.69 routing)
```

The first is new. The gain multipliers take the tower component at J+3 and the forward sum at
J+4, so a multiplexer now sits in front of them, and their product register also feeds the
excluded tower sum at J+5 in the vector region, which pulls it 13 rows from the multiplier. The
second is the two-step CORDIC stage of release 1.0, one bit wider in the tower unit. The third
also limited release 1.0 runs. The product registers now hold their value in the event's second
cycle and are cleared for forward jets, which adds an enable and a synchronous reset to 1,032
registers but no logic in front of the tree.

In run 33 the full sums were held in the CORDIC units and added to the CRC with the variants in
the last stage. That put both on one XOR tree and limited seed 1 at 9.03 ns, with 7.32 ns of
routing from the tower unit to the record CRC. Run 35 returned to three stages, in which the
full sums are added at J+10 and the variants at J+11, and kept only the 37 late bits of the
record in the J+10 register. Two placement changes were tried and dropped. Placing the jets in
the order of their table replicas (run 37), so that the first carry-save row adds three
neighbouring jets, and keeping the jet sum trees in the vector region (run 39) both made
`clk_core` worse on two seeds.

### Resources

| Resource | Release 1.0 (run 31, seed 1) | Run 40, seed 1 |
|---|---|---|
| TRELLIS_COMB | 15,074 | 16,239 |
| TRELLIS_FF | 9,108 | 9,589 |
| TRELLIS_RAMW | 240 | 240 |
| MULT18X18D | 50 | 50 |
| DP16KD | 0 | 0 |

Yosys counts 50 MULT18X18D for the core out of context before and after the change (release
checkout and run 40 netlist). No CORDIC unit, multiplier or sum tree was added.

### Checks and what was not checked

`make core-test` passes on the RTL of run 40 (16278 passed, 0 failed), with records at J+11 and
the new layout 2 cases. A private copy of the release 1.0 model testbench, changed only for
J+11, the forward fields at J+4 and the new ports, compares 6,000 records per run with the model
and passes in layout 1 with the forward fields zero and with random forward fields (24808
passed, 0 failed each), and in layout 2 with random forward fields over their whole range and
17 setting writes during the stream, 14 random masks and three layout writes (24910 passed,
0 failed). That copy is not part of the repository. Three planted
faults fail that layout 2 run: forward jets not cleared (3135 failed), 2047 in place of 2048
in the tower variant's rounding (1 failed) and the forward-field overflow left out (11 failed).
The directed testbench fails with the forward-field overflow left out (1 failed) and with the
layout cleared by `rst_core` (2 failed).

Not checked here: hold, the full device, and the paths that start at ports. The forward sums
are added in front of the gain multipliers from the aligner's registers in cycle J+4, so that
path is only timed in the top-level run.

## Runs 42 and 43: forward sums from the aligner, stand-in input registers

In the release 2.0 run the J+4 path limited `clk_core` on three of the four full-device seeds
(12.09 ns on the committed seed, 3.4 % of margin). It started at the aligner's frame register,
crossed the die into the core, and there went through the 14-bit forward adder and the gain
operand select into a tower gain multiplier. Out of context that path started at a port and was
never timed, so runs 40 and 41 said nothing about it. Two changes address this.

The aligner now adds the forward fields and tests them for saturation as word 15 enters its frame
register (fe3443e), and the core takes Fx, Fy and the flag from registers. The record stays at
J+11. `make core-ooc` now synthesizes `core_ooc`, the core behind a stand-in register at every
core-clock input: the event stream, the delayed BCN, busy, `rst_core` and `rst_core_board`
(a2a3da3). The paths that start at the aligner (lookups at J, tower fold at J+2, forward sums at
J+4) are timed in every run from run 42 on. The register bus and the Ethernet resets stay ports.

Run 42 is `make core-ooc-seeds` on a2a3da3, seeds 1 and 2 in one invocation and seeds 3 and 4 in a
second, each printing `2 passed, 0 failed`:

| Clock | Target | Run 40, seeds 1 / 2 / 3 / 4 | Run 42, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| clk_core | 106.7 MHz | 117.15 / 119.86 / 121.20 / 122.52 | 121.09 / 123.11 / 120.53 / 121.36 |
| clk_eth | 187.5 MHz | 209.03 / 215.56 / 219.11 / 201.69 | 220.56 / 205.04 / 212.81 / 213.63 |

No path from a stand-in register limits any seed. Seeds 1, 2 and 4 are limited by a two-step
CORDIC stage (8.12 to 8.26 ns), seed 3 by the registered verdict into the early record's CRC, which
also takes busy:

```
run 42 seed 3  clk-to-q 0.46  core_unit.good_q2_TRELLIS_FF_Q
               five LUT4 levels, busy and the status bits into the CRC matrix
               total    8.30  (1.71 logic, 6.59 routing)
```

The operand select of the gain multiplier, which limited seed 1 of run 40 at 8.54 ns, is no
longer among the limits. Resources of seed 1: 16,193 TRELLIS_COMB, 10,579 TRELLIS_FF (990 of them
stand-ins, so 9,589 in the core as in run 40), 240 TRELLIS_RAMW, 50 MULT18X18D, no DP16KD.

Out of context the placer puts each stand-in beside its loads, which the aligner's registers are
not in the full device. Run 43 is a trial on seed 1 that pins the forward stand-ins in columns 10
to 14, rows 20 to 24, 73 columns from the gain multipliers, once with the release 2.0 core (52
field stand-ins, adder in the core) and once with a2a3da3 (29 stand-ins). The pinning script
loads `constraints/core_dsp.py` and adds one region. It was not committed.

| Core | clk_core | J+4 path | Longest route |
|---|---|---|---|
| release 2.0, adder in the core | 78.72 MHz | 12.70 ns (5.20 logic, 7.50 routing) | 4.60 ns, after the adder's first LUT |
| a2a3da3, sums from registers | 84.36 MHz | 11.85 ns (4.16 logic, 7.69 routing) | 5.61 ns, stand-in to operand select |

```
run 43, a2a3da3  clk-to-q 0.46  forward_x_q_TRELLIS_FF_Q_13     (14,24)
                 routing  5.61  -> (87,57)  operand select of the gain multiplier
                 logic    3.71  LUT4 and u_sums.gain_product_x_MULT18X18D_P9
                 routing  1.22  -> (87,60)  u_sums.tower_scaled_x
                 total   11.85
```

Moving the adder saves 0.85 ns at the same distance. The rest of the path is the distance from
the register to the multiplier, which out of context only a pinned stand-in shows. In the full
device the sum register is no longer anchored in the aligner by the 512-bit frame, so the placer
can put it between the word crossbar and the multiplier.

The planted-fault row F9 (the saturation test in `core.sv`) lost its line, because the test moved
to the aligner. Its state is now `gone`, and F18 was drawn with the table's script from the lines
changed since 45ec84a (`--pools core-model --seed 21`): the y operand select of the gain
multiplier with its zero-extension bit set to one.

### Checks

`make core-model-test` (38328 passed, 0 failed, both layouts) and `make core-test` (16278
passed, 0 failed) pass on fe3443e, where the testbenches form the forward sums and the flag from
the fields and drive the new ports. `make input-tb` passes (41 passed, 0 failed). Three checks
were seen to fail on a planted fault:

| Fault | Check | Result |
|---|---|---|
| F18, the y operand select with its zero-extension bit set to one | `scripts/plant_faults.py run F18` (`make core-model-test` on the copy) | caught, 33438 passed, 4890 failed |
| the aligner's Fy adding EyA and ExB instead of EyA and EyB | top-level case `latency_0_l2` on a copy | FAIL, 2071 of 5975 records wrong, none in the unplanted run |
| the release 2.0 core, adder in front of the operand select, stand-ins pinned far (run 43) | `nextpnr-ecp5` timing of `core_ooc` | `clk_core` 78.72 MHz, FAIL at 106.68 MHz |

The input subsystem alone (`make input-ooc`, seed 1, on 34906c4) gave `clk_core` 133.90 MHz
against its 120 MHz target, limited inside the aligner by the playback claim into `desc_claims`
(7.47 ns). It missed `clk_eth` at 180.64 MHz against 187.5 MHz on a plain 5.08 ns route from node
3's answer to the boundary register, the path of the input subsystem's known issue.

Every case of `tests/cases/full.list` passed on 34906c4 under Verilator without line coverage,
54 passed and 0 failed, run as two lists side by side on one build. `latency_0` and
`latency_0_l2` give 221,750 ps for the earliest frame, as in release 2.0, and every
`latency_N` case equals its layout 2 twin. Line coverage was not measured (`make tb-full` was not
run as such).

### Full device, seed 2

`make synth` and `make pnr-only SEED=2` on a2a3da3, one seed only, as a development run. Seed 2 is
the seed on which the core reset limited `clk_core` in the release 2.0 run. Every clock is met
with hold and the routed crossing check passes (133 passed, 0 failed). Placement took about 16
minutes and the router 1,255 s.

| Clock | Target | Release 2.0 run, seed 2 (3bd17be) | a2a3da3, seed 2 |
|---|---|---|---|
| clk_core | 80 MHz | 85.59 MHz | 101.22 MHz |
| clk_eth | 125 MHz | 136.80 MHz | 133.00 MHz |
| hold violations | 0 | 0 | 0 |

Neither the forward sums into the gain multipliers nor the core reset is the `clk_core` limit any
more. The limit is now inside the aligner, from the transport register of node 0's words through
three LUTs of the word crossbar and four of the saturation test of the forward fields:

```
Info:   clk-to-q  0.46  0.46 Source inputs.u_aligner.carry_data[0]_TRELLIS_FF_Q_39.Q
Info:    routing  3.89  4.35 Net inputs.u_aligner.carry_data[0][39] (24,59) -> (64,28)
...
Info:      setup  0.00  9.88 Source inputs.u_aligner.ev_forward_saturated_TRELLIS_FF_Q.DI
Info: 1.92 ns logic, 7.96 ns routing
```

The `clk_eth` limit is the unit 1 decode, `timing_bus_addr` to `timing.master_read_q` (7.52 ns).
Utilization: 43,675 TRELLIS_COMB, 40,911 TRELLIS_FF, 89 DP16KD, 50 MULT18X18D, 14 DCCA. Seeds 1, 3
and 4 were not run, so this says nothing yet about closure on every seed.

Not checked here: hold out of context, the register bus and Ethernet reset inputs (with
stand-ins on them too, a first run on seed 1 gave `clk_eth` 166.42 MHz, limited by the unit 2
decode from the registered bus address, six LUT levels into the `setting` register, 6.01 ns),
and seeds 1, 3 and 4 of the full device.

## Run 44: four gain multipliers, each from a register to a register

c03bc38 gives the tower fold and the forward sums gain multipliers of their own, with no logic
between register, multiplier and register, and `constraints/core_dsp.py` pins the four to the DSP
block right of the jets on row 34 with their result registers and the tower fold registers beside
it. The forward stand-ins are not constrained, as the aligner's registers are not in the full
device. `make core-ooc-seeds` on that RTL and script, four seeds in one invocation, `4 passed,
0 failed`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 106.7 MHz | 123.32 | 121.65 | 120.06 | 121.88 |
| clk_eth | 187.5 MHz | 208.99 | 195.96 | 213.08 | 207.43 |

No gain path limits a seed. The limits, each 8.11 to 8.33 ns: a vector product into the jet sum
tree (seed 1), a tower CORDIC stage (seed 2), the CORDIC's last stage into the record register
(seed 3) and a calibrated energy into the HT sum (seed 4). Resources of seed 1: 16,178
TRELLIS_COMB, 10,641 TRELLIS_FF, 240 TRELLIS_RAMW, 52 MULT18X18D, no DP16KD.
