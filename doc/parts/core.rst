Core
====

The core turns each event of the aligner into one 192-bit record. It calibrates the twelve jets, sorts them, forms the scalar and vector sums, the tower and jet missing sums and their forward-excluded variants, and assembles the record in the layout set by the host, with its status bits and CRC. It runs in the core clock (80 MHz), where one crossing is an event slot of two cycles. Each stage of the vector path carries the full vector in one cycle of the slot and its forward-excluded variant in the other, so the variants need no unit of their own. The calibration table, the record layout and the forward mask are held in the Ethernet domain and copied into the core, and the host reaches them through register unit 2.

In this section J is the cycle in which the aligner presents the jets of an event (``ev_jets_valid``). The tower sums follow at J+2, the forward sums and their saturation flag (``ev_forward_x``, ``ev_forward_y``, ``ev_forward_saturated``) at J+4, and the verdict and frame at J+6. The core asserts ``rec_valid`` in cycle J+11 for every event, in both layouts, and holds ``rec_data``, ``rec_bcn``, ``rec_frame`` and ``rec_layout`` for two cycles. ``rec_layout`` is 1 when the record is in layout 2. Release 1.0 asserted ``rec_valid`` at J+10. The extra cycle is the spare cycle that the latency budget kept for the forward-excluded sums, and a record stage after J+11 would exceed the latency target.

Every event takes the record layout and the forward mask in force in its cycle J and carries them to its record, so an event is never computed with a mix of two settings. A layout change therefore never moves a record in time.

Calibration table
-----------------

The table has 64 words of 18 bits, addressed by {half, eta}, with factor1 in bits 8:0 and factor2 in bits 17:9. The core keeps twelve identical replicas in distributed RAM, one per jet, each 64 x 18 with an asynchronous read port and a write port on the core clock. All twelve lookups of an event are made in cycle J with the active half of that cycle, and the words are registered at J+1.

This departs from the plan, which placed the table in four DP16KD block RAMs with both ports on the core clock and shared the sixteen port slots of an event between the twelve lookups and the host (design review R1). The reason is timing. The block RAM has a clock-to-output delay of 5.05 ns without its output register, and with the calibration multiplier behind it the path took 12.24 ns against the 8.33 ns target. The output register would cost a cycle that the latency budget does not have. The replicas take 240 TRELLIS_DPR16X4 cells and their read multiplexers, and they remove the port-slot schedule.

The replicas keep the property that the plan's table was built for:

* Every event gets its twelve lookups, in one cycle.
* Host writes use the separate write port, so they never stall or delay an event. A forwarded word is written one cycle after it arrives, to all twelve replicas at once. The write is registered because its strobe reaches 240 RAM cells spread over the twelve DSP blocks, and the next item can only arrive after a round trip of both crossings.
* A change of the active half is applied in the cycle it arrives and takes effect with the next cycle J. It can never split an event, because all lookups of an event are made in one cycle.
* The master copy and the active half are held in the Ethernet domain. They are reloaded into the core after every core reset and kept through an Ethernet reset alone.

You change factors by writing the inactive half and then switching halves. The register unit refuses a write to a word of the active half with ``reg_error`` and acknowledges a write only after the core has applied it. A write and a lookup can meet on one word only while the table is reloaded after a reset, because the reload also rewrites the active half. Every event that starts before the reload has finished gives a flagged empty record, so such a lookup never reaches a record.

Calibration
-----------

Calibration follows the fixed arithmetic (round half up, saturate at 511 and 1023). Twenty-four multipliers form both products of all twelve jets in cycle J+1, and the unrounded products P1 = Et1 x factor1 and P2 = Et2 x factor2 are registered straight from the multipliers. The rounding constant and the saturation are applied at J+2 for the sort, HT and the record. The 24 saturation flags are combined at J+3, because they come from every DSP block.

Sort
----

The compare stage forms the 66 comparisons ``Et2[i] >= Et2[j]`` for i < j. Jet j is ranked ahead of jet i when its calibrated Et2 is larger, or when the two are equal and j < i. The rank stage counts, for every jet, the jets ranked ahead of it, and the select stage copies the jets of rank 0 to 3 into record positions 0 to 3. Jets with a calibrated Et2 of zero take part like any other.

Sums
----

HT is the sum of the twelve calibrated Et2 values and ET is ET_A + ET_B, each saturated at 4095.

The jet vector is formed from the gain-scaled table CK and SK (15 fraction bits), so the CORDIC gain compensation is already in the sum. Twenty-four multipliers form the vector products at J+2 from the unrounded P2, with no adder in front of them. For a calibrated Et2 that is not saturated, P2 is below 131,008 and::

    Et2cal = (P2 + 64) >> 7 = P2[16:7] + P2[6]
    Et2cal x CK = P2[16:7] x CK + P2[6] x CK

The multiplier takes P2[16:7], and the second product is a correction term, CK or zero, registered beside it. A saturated energy (P2 of 131,008 or more) is not clamped in front of the multiplier. Its product is replaced behind the multiplier by ``1023 x CK[phi]``, which is taken from a constant table into a register one cycle earlier, and its correction term is zero. The result is bit-exact with the fixed arithmetic.

The twelve products and twelve correction terms of each axis are summed over two cycles. At J+3 a carry-save tree of five rows reduces the 24 terms and a constant to four terms. Three constants are needed, 0 for S, 1024 for S + 1024 and -1025 for S - 1025. The constant enters the tree in its last rows, so the three trees share all but two rows. At J+4 each tree is finished with two more carry-save rows and one carry chain, and the sign of S selects the folded start value::

    X0 = S < 0 ? ~(S - 1025) >> 11 : (S + 1024) >> 11

which equals ``(|S| + 1024) >> 11`` without an adder after the sum, because ~(S - 1025) = 1024 - S. The missing vector is (-S_x, -S_y), so its x component is negative when S_x is positive and not zero.

The tower vector is summed and folded as it arrives at J+2, multiplied by K = 39797 at J+3 and rounded at J+4, ``X0 = (|M| x 39797 + 2048) >> 12``.

Forward-excluded sums
---------------------

The forward-excluded tower vector leaves out the forward towers of both halves, ``Ex_f = (ExA - fExA) + (ExB - fExB)`` and the same for y, and the forward-excluded jet vector leaves out the forward jets. The model's arithmetic is the same as for the full vectors, without saturation before the CORDIC. The format chapter gives the fields and the rounding.

The forward fields reach the core with word 15 at J+4, two cycles after the tower sums, so the tower variant cannot follow the full tower vector through the fold and the gain multipliers one cycle behind it. Instead, the core relies on K being exact. With the forward sums ``Fx = fExA + fExB`` and ``Fy = fEyA + fEyB``, the excluded missing vector is ``Mx_f = Mx + Fx``, so ``K x Mx_f = K x Mx + K x Fx``. In cycle J+4 two gain multipliers of their own scale Fx and Fy by K. The core adds these products to the signed scaled tower vector, which it keeps from J+4, and only then folds and rounds, ``X0_f = (|K x Mx + K x Fx| + 2048) >> 12``, with x negative when the sum is negative. The result equals the model's bit for bit, and X0_f and Y0_f are in the tower CORDIC input register at J+6, one cycle after the full vector.

The core has four gain multipliers, each with a signed 16-bit operand: two scale the folded tower components (0 to 16,384) from the fold registers in cycle J+3, and two scale the forward sums Fx and Fy (-8,192 to 8,190) in cycle J+4. The aligner adds the two halves' fields as word 15 arrives and delivers Fx and Fy from registers. Each multiplier takes its operand straight from a register and writes its own result register in every cycle, with no logic on either side. The plan shared two multipliers between the tower and forward vectors through an operand select. That put the select and the event's cycle flag between a register and the multiplier, and the path then limited ``clk_core`` below the 95 MHz margin target on one layout. Two more multipliers take the select out of the path; the design uses 52 of the device's 156.

The variant is folded and rounded without an adder behind the sum, as the jet sum is. With ``P = K x |M|`` kept from J+4 and ``F = K x Fx``, the core forms ``P' = P``, or its inverse plus one when the missing component M is negative, and three sums of three terms, each one carry-save row and one carry chain: ``S = F + P'``, ``S + 2048`` and ``S - 2049``. Then::

    X0_f = S < 0 ? ~(S - 2049) >> 12 : (S + 2048) >> 12

because ~(S - 2049) = 2048 - S. The sums are 31 bits wide, which holds ``|K x Mx_f| + 2049`` for ``|Mx_f|`` up to 24,574.

The jet vector products and correction terms of an event stay in their registers for both cycles of the event. In the first cycle the sum trees take every jet's terms, as above. In the second they take the same registers with the terms of every forward jet zero, so the trees deliver the forward-excluded sum S_f one cycle after S. Jet j is forward when bit eta[j] of the event's ``FORWARD_ETA`` is set. S_f is folded exactly like S and is in the jet CORDIC input register at J+6.

The product and correction-term registers load in every cycle except the event's second cycle (J+3), in which they keep their value and the registers of a forward jet are cleared. The forward flag of each jet is looked up at J+1 from the jet's eta and the mask of cycle J, and registered at J+2 and J+3. The mask applies to this variant only. HT, the sort, the leading four jets and the full jet vector use all twelve jets in both layouts.

No CORDIC unit or sum tree is added, and the forward sums have the two gain multipliers of their own described above. In layout 1 the variants are computed too, but they do not reach the record.

Missing-sum units
-----------------

Each unit (tower and jet) is an eight-step CORDIC in vectoring mode on the folded and scaled vector. It accepts a new vector every cycle. Each unit takes the full vector at J+5 and its forward-excluded variant at J+6, so the two results leave one cycle apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Full vector
     - Variant
   * - input
     - X0, Y0 and the quadrant
     - J+5
     - J+6
   * - 1
     - zero test, quadrant, steps 0 and 1
     - J+6
     - J+7
   * - 2
     - phase register loaded, steps 2 and 3
     - J+7
     - J+8
   * - 3
     - steps 4 and 5
     - J+8
     - J+9
   * - 4
     - step 6, both outcomes of step 7, magnitude rounding constant
     - J+9
     - J+10
   * - output
     - selection of step 7, saturation of the magnitude, angle, CRC term
     - J+10
     - J+11

Step 0 needs no decision, because a folded Y0 is never negative. In every stage the second step is formed for both directions, and the sign of Y after the first step selects the result after the carry chains, so that the sign never drives the operand inversion of a carry chain.

The width of X and Y is a parameter of the unit, 21 bits in the tower unit and 20 bits in the jet unit. The tower width is set by the tower variant. Each of ``ExA - fExA`` and ``ExB - fExB`` reaches 12,287 in magnitude, because the node's fields are independent and a frame with a good CRC can carry any value, so ``|Mx_f|`` reaches 24,574. Then X0 reaches (24,574 x 39,797 + 2048) >> 12 = 238,763, and X stays below the CORDIC gain times √2 times X0, 1.6467 x 1.4142 x 238,763 (about 556,000), which is above 2^19 (524,288). X and Y are therefore 21-bit signed registers in the tower unit, where release 1.0 used 20 bits for X0 of at most 159,188 (X below about 371,000). The jet variant sums a subset of the jets, so its X0 stays within the range of the full jet sum (at most 159,188), and 20 bits are enough in the jet unit. The 22 bits of the fixed algorithm cover inputs up to 2^16 that the frame formats cannot produce, and the extra bit would only lengthen the carry chains.

The angle needs no adder after the last step. A 16-bit phase register W holds the quadrant base plus 512 plus or minus the CORDIC phase Z, with minus in the two quadrants where the phase is the base minus Z (x negative and y positive, x positive and y negative). Every step then adds or subtracts its angle with that sign, and the angle is W[15:10]. W is loaded in stage 2 from the registered quadrant and the decision of step 1 (Z = 13028 or 3356 after steps 0 and 1), because the quadrant of the jet vector comes from a zero test on the 29-bit sum and has no time left in stage 1. The magnitude rounding constant 8 is added in step 7, so that it delivers X + 8 directly. Stage 4 forms both outcomes of step 7 for X (with the constant 8, as one carry-save row and one carry chain) and for the angle bits W[15:10], and the registered sign of Y after step 6 selects them in the output stage. The output stage takes bits 15:4 of the selected X and saturates to 4095 when any higher bit is set (bits 20:16 in the tower unit, 19:16 in the jet unit). It has no register of its own. The record registers take the full results at the end of J+9 and the variants at the end of J+10, which is why the table gives J+10 and J+11 for the output. A zero vector (X0 = Y0 = 0) gives magnitude 0 and angle 0.

Record
------

The verdict gates the record. The record is a normal record when ``ev_good`` was set and the table was loaded in cycle J, and a flagged empty record otherwise. A flagged empty record has every field below R[176] zero in both layouts.

The layout of the event decides what R[115:0] carry. In layout 1 they carry the four leading jets as 29-bit objects. In layout 2 they carry the same jets in the same order as 20-bit objects (calibrated Et2, eta and phi, without Et1), followed by the forward-excluded tower and jet missing sums in R[115:80]. The fields from R[116] upwards are the same in both layouts. The format chapter gives every field.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Source
   * - 0 frame missing or failed
     - not (``ev_good`` and table loaded at J)
   * - 1 overflow
     - layout 1: saturation of any of the 24 calibrated energies, HT, ET or either full magnitude. Layout 2: the same, or saturation of either forward-excluded magnitude, or any of the four forward fields at -4096 or 4095. 0 in a flagged empty record in both layouts.
   * - 2 readout busy
     - ``ro_busy`` as sampled in cycle J+8, three cycles before the record leaves at J+11
   * - 3 test pattern
     - ``ev_test`` of cycle J

A forward field at either end of its range was saturated by the node, and an excluded sum built from it is wrong. Such a field sets the overflow bit of a layout 2 record. The aligner tests the four fields with the sums and hands the core the result as ``ev_forward_saturated``.

The saturation of the forward-excluded jet magnitude never sets the overflow bit alone, because HT saturates first. Every jet term of the sum has the length ``Et2' x |(CK[phi], SK[phi])|``, and the longest table entry is 19,898.8 (phi bins 0, 7, 8, 15, 16, 23, 24 and 31), so the excluded jet sum S is at most 19,898.8 times the sum of the non-forward jets' Et2', which is at most HT. With ``X0 = (|Sx| + 1024) >> 11`` and the same for Y0, the CORDIC input for HT up to 4095 lies in the quarter disk of radius (19,898.8 x 4095 + 1448) / 2048 = 39,788.5, where 1448 is 1024 x 1.4142 from the rounding of both components. The magnitude grows with the radius at 1.646743 / 16 per unit, so it reaches 4095 only near that radius. Every integer input (X0, Y0) in the outer 400 units of the disk, 24.9 million points, gives a magnitude of at most 4095 through the eight steps of the format chapter, so the magnitude does not saturate while HT is 4095 or less. A saturated jet magnitude therefore comes with HT above 4095, which sets the overflow bit by itself, and the same holds for the full jet magnitude. No test can show the excluded jet magnitude's saturation term on its own.

The CRC-8 is linear apart from its preset, so the core splits it and adds the parts through the CRC's linear part in successive stages. At J+9 it registers the CRC of the record with the missing sums, their angles and the late part of the overflow bit set to zero. At J+10 it adds the contribution of the full magnitudes and angles, and at J+11 that of the forward-excluded magnitudes and angles and the rest of the overflow bit. In layout 1 the last part adds nothing. The preset enters as a constant selected by the event's layout (0xFF for layout 1, 0x5A for layout 2), so both layouts share every XOR tree, and a record of one layout fails the CRC check of the other. A saturated magnitude contributes the CRC term of 4095 as a constant, selected after the XOR tree of the unsaturated bits, so that the saturation test is not in series with the tree. ``rec_frame`` is the ``ev_frame`` of the event as the aligner delivered it.

.. list-table::
   :header-rows: 1

   * - Register
     - Cycle
     - Contents
   * - early record and its CRC
     - J+9, held in J+10
     - jets in the layout's format, HT, ET, BCN, the status bits with the early part of the overflow bit (24 energies, HT, ET and, in layout 2, a forward field at a limit), CRC with the layout's preset
   * - full sums
     - J+10
     - full magnitudes and angles, the overflow bit when a full magnitude saturates, CRC of the early record with these added
   * - record
     - J+11
     - in layout 2 the forward-excluded magnitudes, angles and their overflow added, and the CRC with them

The early record and its CRC are loaded once per event and held in J+9 and J+10, because the last stage reads them in J+10. Only the 37 late bits of the full sums are registered at J+10.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Held in registers
   * - J
     - jets from the aligner, twelve table lookups, the record layout and the forward mask of the event
   * - J+1
     - table words of all twelve jets
   * - J+2
     - unrounded Et1 and Et2 products, cosine and sine factors and their products with 1023, towers from the aligner
   * - J+3
     - calibrated jets, jet vector products and correction terms, folded tower vector, ET
   * - J+4
     - carry-save sums of S, S + 1024 and S - 1025, jet vector products and correction terms held with the forward jets' terms zero, scaled tower vector, forward sums and their saturation flag from the aligner (held in J+5), pair comparisons, combined saturation flag, HT of jets 0 to 5 and of jets 6 to 11
   * - J+5
     - X0, Y0 and quadrant of both full vectors, carry-save sums of the excluded jet sum, forward sums scaled by K and the scaled tower vector kept from J+4, ranks, HT
   * - J+6
     - CORDIC steps 0 and 1 of the full vectors, X0, Y0 and quadrant of both variants, leading four jets
   * - J+7
     - CORDIC steps 2 and 3 (full) and 0 and 1 (variants), verdict and frame from the aligner
   * - J+8
     - CORDIC steps 4 and 5 (full) and 2 and 3 (variants)
   * - J+9
     - CORDIC step 6 and both outcomes of step 7 (full), steps 4 and 5 (variants), record without the missing sums and its CRC
   * - J+10
     - full magnitudes and angles added to the record and its CRC, CORDIC step 6 and both outcomes of step 7 (variants)
   * - J+11
     - ``rec_valid``, ``rec_layout`` and the complete record

Paths that start at the aligner's registers (the lookups in cycle J, the tower fold in cycle J+2 and the forward sums into the gain multipliers in cycle J+4) start at ports when the core is placed alone, and nextpnr does not time a path from a port. ``make core-ooc`` therefore places ``core_ooc``, which puts a stand-in register in front of every core-clock input: the event stream, the delayed BCN, busy and the two core resets. The register bus and the Ethernet resets stay ports. The placer puts a stand-in near its loads, so out of context these paths are timed but shorter than in the full device, where the aligner's registers sit where the aligner is placed.

Placement
---------

The core needs a placement constraint for its multipliers. Without it the placer puts the calibration multiplier of a jet and its two vector multipliers up to 55 columns apart, and the route between them decides cycles J+1 and J+2. The nextpnr script ``constraints/core_dsp.py`` places them, and every nextpnr run that contains the core must load it with ``--pre-place constraints/core_dsp.py``.

The script finds the jets by connectivity, because synthesis names the multiplier cells after nets that change with every edit. A calibration multiplier for Et2 is the multiplier that feeds, through one register, the inputs of exactly two other multipliers. The script expects exactly twelve of them and stops nextpnr with an error otherwise. Each jet gets one DSP block of four multipliers, in the six blocks nearest the centre of DSP rows 34 and 58, with the vector x product, the calibration product and the vector y product on its first three sites. The Et1 multiplier of the jet takes the fourth site. The script finds it from the table replica that feeds its factor register, because the replicas keep the names of their generate blocks (``g_table[j]``). The factor registers of the two vector multipliers are kept within four rows and two columns of the block. Without that region the placer put them up to 17 rows away, towards the sum tree, because they also feed the correction terms. The four gain multipliers are pinned to the first DSP block right of the jets on row 34, the row nearer the aligner that sends the tower and forward sums. Their result registers and the core's registers that feed them (the tower fold) are kept within two columns and four rows of that block. The forward sums' registers stay in the aligner, whose other logic they are part of. The script expects exactly four multipliers besides the jets' 48, all in ``u_sums``, and stops nextpnr otherwise. The rest of the tower path and both CORDIC units are kept in a region 33 columns wide around the middle of the jets, between the two rows. The gain multipliers and their registers stay out of that region, because the jets fill every DSP site inside it and the placer cannot legalise a multiplier there. The cells are found under the instance path of the core, ``core_unit`` in both ``merger_top`` and ``core_ooc``, so the script works both out of context and in the full device. Out of context the netlist has no I/O cells, and the script stops after the core's constraints and prints ``core_dsp: out of context, no aligner and no Ethernet port floorplan``. In the full device it goes on to the region of the aligner's timing input stage and the Ethernet port floorplan (floorplan chapter). If you add multipliers elsewhere in the device, keep them out of DSP rows 34 and 58.

Register unit 2
---------------

The master copies of the table, the active half, the record layout and the forward mask are held in the Ethernet domain. The unit registers every request before it decodes it. A read of any register other than a table word is answered two cycles after ``reg_req``, and a read of a table word four cycles after it, because the word is selected from the master copy in two steps and registered before the answer. The read value of CAL_HALF, CAL_STATUS, RECORD_LAYOUT and FORWARD_ETA is taken when the request is registered, so CAL_STATUS shows the state of that cycle. Reads are answered also while the core is in reset, and they show the master copy. A write is acknowledged once the core has applied it, which takes a few tens of Ethernet cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Description
   * - 0x000 to 0x03F
     - CAL_WORD
     - RW
     - 0x00010080
     - table word at address {half, eta} (offset bit 5 is the half), factor1 in bits 8:0, factor2 in bits 17:9, bits 31:18 are ignored on write and read as 0
   * - 0x040
     - CAL_HALF
     - RW
     - 0x00000000
     - bit 0 is the active half
   * - 0x041
     - CAL_STATUS
     - RO
     - 0x00000000
     - bit 0 table loaded into the core, bit 1 a write or reload item is in flight, bit 2 the core marks records good
   * - 0x042
     - RECORD_LAYOUT
     - RW
     - 0x00000000
     - bit 0 is the record layout, 0 for layout 1 and 1 for layout 2. Bits 31:1 are ignored on write and read as 0.
   * - 0x043
     - FORWARD_ETA
     - RW
     - 0xF000000F (assumed)
     - bit n set marks eta bin n as forward

The reset value of FORWARD_ETA (eta bins 0 to 3 and 28 to 31) is an assumption. The mask must describe the same region as the forward towers of the nodes, and you must set it to match them.

The reset values of all four settings are loaded by the board reset only, and they are also the values at configuration. An Ethernet reset alone keeps them, as described under resets.

A write of RECORD_LAYOUT or FORWARD_ETA crosses into the core as an item, like a table word or the half. Its master copy is stored from the item one Ethernet cycle after the write is accepted. The core applies it when it arrives, and the first event whose cycle J follows is computed with the new value. The write is answered with status 0 once the core has applied it, so the answer never comes before the change. Every record carries its layout into the readout datagram (flags bit 3), so you can see the crossing at which a layout change took effect.

An item is 44 bits wide:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 43:40
     - sequence number
   * - 39:38
     - kind: 0 table word, 1 half, 2 layout, 3 forward mask
   * - 37:32
     - table address
   * - 31:0
     - data

A write of any of the four settings is refused and changes nothing in these cases:

* status 1 while the core is in reset or reloading, including the few Ethernet cycles after an Ethernet reset in which unit 2 has not yet taken the core's status,
* status 2 when it goes to CAL_STATUS or an unused offset, to a word of the active half, or while an earlier item is still in flight.

A write that is not applied within 899 cycles (for example because the core enters reset) is answered with status 1. The master copy keeps the new value, and the next reload carries it into the core.

The layout and the mask are kept through every reset but the board reset:

.. list-table::
   :header-rows: 1

   * - Reset
     - RECORD_LAYOUT and FORWARD_ETA
   * - core alone
     - The core keeps its copies, so the flagged empty records during the reload are in the layout in force. The reload sends both settings again, before the active half.
   * - Ethernet alone
     - The master copies and the core's copies are kept, and the read-back is unchanged.
   * - link alone
     - The link keeps its own copy of the layout, and its filler records keep the CRC preset of that layout.
   * - board
     - Every copy returns to its reset value (layout 1, mask 0xF000000F). These are also the values at configuration.

Resets
------

The core and register unit 2 take four resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Clears
   * - ``rst_core``
     - ``clk_core``
     - every core reset
     - event pipeline, ``rec_valid``, the core's active half, sequence and loaded flag, both crossings
   * - ``rst_core_board``
     - ``clk_core``
     - the board reset only, synchronized into the core clock
     - the core's copies of the record layout and the forward mask, which start from layout 1 and 0xF000000F at configuration
   * - ``rst_eth``
     - ``clk_eth``
     - Ethernet PLL lock loss and the board reset
     - request, item and status logic of unit 2, both crossings
   * - ``rst_eth_board``
     - ``clk_eth``
     - the board reset only
     - master copies of the table, the active half, the record layout and the forward mask

A core reset clears the event pipeline and ``rec_valid``, sets the active half in the core to 0 and marks the table as not loaded. Both crossings to the Ethernet domain are reset with it. The Ethernet side then withdraws its pending item and refuses writes, and once the core is out of reset it sends the 64 words of the master copy, then the record layout and the forward mask, and then the active half (67 items). Records stay flagged empty until the half arrives. The reload takes about 67 round trips of the two crossings.

The core's copies of the layout and the mask are kept through a core reset, because only ``rst_core_board`` clears them. The flagged empty records of the reload are therefore already in the layout in force, and so are the link's filler records. The reload still sends both settings, before the half, because a write that a core reset cut may have reached the master copy and not the core. Both copies agree again before the first normal record.

An Ethernet reset alone leaves the table of the core untouched. The master copy and the active half are held under ``rst_eth_board``, so they keep the values that the core runs with, and the core keeps its table, its half and its loaded flag, because only ``rst_core`` clears them. While the crossings restart, the core sees item 0, which it never applies. Once the status crossing runs again, unit 2 takes the core's sequence number from it. When the core reports its table loaded, unit 2 marks the table loaded and sends nothing. When it does not, because the Ethernet reset met a reload, the reload starts again from word 0. Records therefore carry on at the same values through an Ethernet reset alone. Register requests are not taken while ``rst_eth`` is asserted, and afterwards reads are answered at once. Writes get status 1 until unit 2 has taken the core's status, which takes a few Ethernet cycles.

The master copy is kept rather than taken back from the core, because the single read port of every replica belongs to the lookups of the events. Reading the table back would need a thirteenth replica and a return crossing for 64 words. The record layout and the forward mask behave like the table through an Ethernet reset alone. Their master copies are held under ``rst_eth_board``, and the core keeps its own copies.

The board reset returns the master copy to the identity table, the active half to 0, the record layout to layout 1 and the forward mask to 0xF000000F, in the master copies and in the core. Since it also resets the core, the identity table is then reloaded. All of these also start from their reset values at configuration, because the board reset pin may stay high from power-up.

A host write that is in flight when the Ethernet reset comes loses its answer. The master copy then holds the new word, half, layout or mask, and the core may not. The host retries an unanswered write, and the retry brings both copies together again, because a word of the inactive half and the three other settings can always be written again with the same value.

Timing
------

The core meets its latency. ``rec_valid`` is asserted in cycle J+11 for every event in both layouts, and the record is held in J+11 and J+12.

Out of context the core is placed with ``make core-ooc-seeds``, which synthesizes ``core_ooc`` once and runs nextpnr with ``--placer static`` and the placement script on seeds 1 to 4 side by side. ``core_ooc`` is the core behind a stand-in register at every core-clock input, as the pipeline section describes. The targets are a third over the 80 MHz core clock (106.7 MHz) for ``clk_core`` and 187.5 MHz for ``clk_eth``. Both are met on all four seeds in run 42 of ``runs/core/README.md``, a development run on the core RTL of commit a2a3da3, in which the aligner delivers the forward sums.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_core``
     - ``clk_eth``
   * - 1
     - 121.09 MHz
     - 220.56 MHz
   * - 2
     - 123.11 MHz
     - 205.04 MHz
   * - 3
     - 120.53 MHz
     - 212.81 MHz
   * - 4
     - 121.36 MHz
     - 213.63 MHz

The longest ``clk_core`` paths are the CORDIC stages of two steps (8.1 to 8.3 ns) and, on seed 3, the registered verdict into the CRC of the record without the missing sums (8.30 ns, 6.59 ns of routing). No path from a stand-in register limits a seed. On the Ethernet side the longest paths are the reload word select, the column select of a table word read and the write strobe of the master copy into its word enables (4.5 to 4.9 ns).

The placer puts each stand-in near its loads, so out of context a path from the aligner is shorter than in the full device. In a trial on seed 1 the forward stand-ins were pinned 73 columns from the gain multipliers. The J+4 path then took 11.85 ns, of which 5.61 ns is one route, against 12.70 ns for the release 2.0 core with its adder in front of the operand select under the same pinning. The adder thus cost less than 1 ns of that path, and the distance from the aligner's register costs the rest.

.. list-table::
   :header-rows: 1

   * - Resource
     - Release 1.0 (run 31, seed 1)
     - Release 2.0 (run 40, seed 1)
     - Run 42, seed 1
   * - TRELLIS_COMB
     - 15,074
     - 16,239
     - 16,193
   * - TRELLIS_FF
     - 9,108
     - 9,589
     - 10,579
   * - TRELLIS_RAMW
     - 240
     - 240
     - 240
   * - MULT18X18D
     - 50
     - 50
     - 50
   * - DP16KD
     - 0
     - 0
     - 0

The figures include register unit 2 and both crossings. Run 42 includes the 990 stand-in registers, so the core itself has the 9,589 flip-flops of run 40 and 46 fewer LUTs, because the forward adders and the saturation test are now in the aligner. The figures of the full device are measured in the release run.

Verification
------------

``make core-model-test`` builds the core with the reference model under Verilator and compares every record with the model's record through DPI-C, in both layouts. Layout 1 records are compared with ``model_process_crossing`` and layout 2 records with ``model_process_layout``. The test streams 6,000 events back to back, one every two cycles, with random frames and these kinds of extremes: largest energies and tower sums, zero jet and tower vectors, ties on Et2, opposite jets that cancel, one jet on each phi bin with tower vectors around a circle, small values, tower and forward corners, all jets on one phi bin, a single jet on a rounding edge with tower vectors on the rounding edge of the gain scaling (``|M| = 2048 + 4096k``), a forward field at -4096 or 4095 as the only overflow term, the widest excluded tower vector, and excluded jet vectors that are zero or differ from the full one under the mask in force. The widest excluded tower vectors have ``|Ex_f|`` and ``|Ey_f|`` up to 24,574, and vectors longer than 32,768 near a diagonal, which need the 21-bit CORDIC. The forward fields are random over their whole range, and the testbench forms the forward sums and the saturation flag from them as the aligner does. One frame in twenty is failed, and busy and test pattern are random. Every record must arrive at J+11 with the BCN and frame of its event, be held for two cycles and carry the ``rec_layout`` of the layout it was computed in, and its CRC must pass the check of that layout.

While the stream runs, the host writes all 32 words of the inactive half four times, with random factors, factors of 511 and 0, and switches halves after each. It also writes RECORD_LAYOUT and FORWARD_ETA many times, apart and back to back: masks of none, all and each single eta bin, random masks and the reset value, and both layouts, with bits 31:1 of RECORD_LAYOUT set in some writes. Every write must be answered with status 0 and read back as written, and both registers must read their reset values after a board reset before any write. An event that starts between a write and its answer may use the old or the new setting (or half) and must equal the model with one of them exactly. An event after the answer must use the new one. No record may match a mix of settings, and once an event has used the new setting no later event may use the old one.

Events 64 to 111 are directed at the two rounding constants of the jet sum. Each has a jet sum S, on x or on y, that is an odd multiple of 1024 (exactly half way between two values of X0), with twelve events for each axis and sign of S. The testbench builds them under the identity table from up to five random jets, solves the energy of the last jet for the half-way sum, and keeps an event only when X0 one unit lower changes the jet magnitude or angle of the record. A copy of the core with -1024 in place of -1025, or with 1023 in place of 1024, on either axis fails the test (rows F5 and F6 of the planted-fault table). The selection uses its own copy of the CORDIC, but the records are still compared with the model.

After the last change the test asserts ``rst_eth`` alone for 64 Ethernet cycles while events flow, and the table, the half, the layout and the mask must read back unchanged. It then asserts ``rst_core`` alone in layout 2 with a mask other than the reset value. Writes are refused during the reset and the reload, and every record after the reset, the flagged empty records of the reload included, must be in layout 2 with the mask in force. A board reset (``rst_eth_board``, ``rst_eth``, ``rst_core`` and ``rst_core_board``) must return layout 1, the mask 0xF000000F and the identity table, with flagged empty records in layout 1 during the reload. Records of the events around a reset may be lost. A block of 48 half-way events is then aimed at the rounding constants of the excluded jet sum in layout 2.

A last block of 96 events in layout 2 is aimed at the rounding of the excluded tower vector, ``X0_f = (|K x Mx + K x Fx| + 2048) >> 12``. On one axis the excluded missing component ``M`` is set so that ``|K x M|`` is exactly half way, ``2048 + 4096k``, or one unit below that, ``2047 + 4096k``. Since K is odd, these are ``|M| = 2048 + 4096k`` and ``|M| = 2851 + 4096k``. The rounding constant of the RTL depends on the sign of the excluded vector and on that of the full tower vector, so the events cover every combination of axis, both signs and both points, six events each. The testbench splits the components over the tower and forward fields of both halves, and keeps an event only when X0_f one unit lower (half way) or higher (one below) changes the excluded magnitude or angle. In practice only k = 0 passes that test (no kept event had a larger ``|M|`` in the development run below), because from ``|M|`` = 6144 the magnitude saturates and one unit of X0_f moves the angle by about a tenth of a phase unit.

A copy of the core with any of the eight rounding constants of the excluded tower vector one unit off (2049, 2048, -2048 or -2049 in ``excluded()`` of ``core_sums.sv``, each one up and one down) fails the test with 9 to 12 wrong records, all of them directed events. Before these events were added, the same eight copies passed it. With the events the test gave 38,405 passed, 0 failed on the unchanged core (development runs of ``make core-model-test`` with seed 1 on commit ca44478, and on the test of commit 6ed30db for the copies without the events).

A development run on commit b3c0ef9 (``make core-model-test`` with ``CORE_MODEL_SEED`` = 1) gave these counts:

.. list-table::
   :header-rows: 1

   * - Result
     - Count
   * - records compared
     - 5,972 (1,845 in layout 1 and 4,127 in layout 2, 758 of them flagged empty during a reload)
   * - records in a write window
     - 470, of which 120 used the new setting
   * - records lost around the resets
     - 28
   * - checks
     - 38,328 passed, 0 failed

The run on commit fe3443e, where the aligner forms the forward sums, gave the same counts, and ``make core-test`` on it ended with 16278 passed, 0 failed.

``make core-test`` runs the directed unit testbench (Icarus). It checks records whose values were taken from the reference model: a good frame before the table is loaded, the identity table with a tie, a failed frame with busy and test pattern, the second half after a switch, saturation of the calibrated energies, ET and the tower magnitude, and after a core reset one frame during the reload and one after it. It also checks the register errors for a write to the active half and to an unused offset.

It then writes RECORD_LAYOUT and FORWARD_ETA and checks layout 2 records taken from the model: the plain event with the reset mask and with mask 0x00000010, an event whose overflow comes only from forward fields at 4095 and -4096, one whose forward-excluded tower magnitude saturates, a saturating event and a failed frame. After a core reset in layout 2 the flagged empty record of the reload must be in layout 2 (CRC preset 0x5A, ``rec_layout`` set). A mask write while the core is in reset must be refused with status 1 and leave the mask unchanged, and an Ethernet reset alone must keep the layout and the mask. A board reset must return layout 1 and the reset mask, and the event with forward fields at their limits must then give the layout 1 record with the overflow bit clear. Every record's CRC is checked with the preset of the ``rec_layout`` it arrives with.

The Ethernet reset case streams 100 events with the second half active and asserts ``rst_eth`` alone for 64 Ethernet cycles from the tenth event on. Every record must match the model's record, the core must write no table word and keep its table marked loaded throughout, and a read in the first Ethernet cycle after the reset must return the word written before it. The case then reads back the active half and all 64 words, writes a word and reads it back. A core reset that follows must reload the kept table, and a board reset (``rst_eth_board``, ``rst_eth``, ``rst_core`` and ``rst_core_board`` together) must give the identity table, half 0 and the identity record again. On commit b3c0ef9, as on the RTL of run 40 in ``runs/core/README.md``, ``make core-test`` ended with 16278 passed, 0 failed.

