Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it and recomputing its budgets. Each row gives a failing case, its severity, the fix now in the design and the test or run that covers it. Rows R1 to R8 come from the review of the plan and rows S1 to S5 from a second reading of the plan against the requirements. Rows M1 to M3 are counterexamples that the protocol models produced while they were written. Rows D1 to D4 are departures from the plan that the tools or the timing forced during the design, and rows D5 to D7 are faults found after the first complete design, each reviewed in the same way. Row D8 is a departure that the timing of release 2.0 forced, and rows D9 to D11 are the changes that release 2.1 makes for the core clock. Rows E1 to E5 are the Ethernet clock limits of the full-device runs of release 2.0, each a single register-to-register route across the die, and rows E7 and E8 those of the full-device runs of release 2.1. Rows C1 to C3 come from the review of release 1.0 after its release run.

The forward-excluded missing sums and record layout 2 changed the architecture after release 1.0, so the plan's section on them was reviewed in the same way. Rows L1 to L5 come from that review, and rows L6 and L7 are faults found while the change was specified. Rows T1 to T8 are gaps in the tests of release 2.0, each closed in release 2.1 or given the bound that makes it untestable. Rows F1 to F3 are faults of the implementation flow and the release run that the release 2.0 run showed, row F4 the change that followed from F1, and row F5 a fault that the release 2.1 run showed.

Release 2.1 adds ICMP echo and puts readout first in the Ethernet transmit order. Rows P1 to P3 come from the review of that plan. Row E6 is the Ethernet port's missed out-of-context target of release 2.0 and the change that met it. Rows G1 to G7 are faults of the release 2.1 design found after its release run, four in the RTL and three in the routed crossing checks. Row H1 is a fault of the release 2.2 design found after its release run. Rows H2 and H3 are the two limits of the first layout of its mend, commit ba1b634. Row H4 is a fault of the release 2.3 design found after its release run, and row H5 a fault of the first version of its mend. Row H6 is the ``clk_core`` margin that the release 2.4 run missed on one seed, and the change that met it.

Every test or run of rows R1 to D7 passed in the runs recorded under ``runs/`` (``runs/tb/README.md`` for the top-level cases, ``runs/model/README.md`` for the model runs), except where a row says otherwise. The tests and runs of rows D8, C1 to C3 and L1 to L7 belong to release 2.0, whose release run is recorded in ``runs/release/README.md``. Where a row names a development run, its figure is not a release figure.

The last column names the top-level cases of ``tests/cases/full.list`` and ``tests/cases/smoke.list``, the ``make`` targets of the unit testbenches and the runs of ``make model``. Where a part of the test has not been run, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Twelve jets need twelve eta lookups in two core cycles. With the host on the second port of each of four table RAMs, only eight lookups fit, so four jets get no factor.
     - serious
     - Every jet has its own read port on the core clock, and host writes never stall the core. The host writes the inactive half, and the half switch takes effect at an event boundary. The core chapter of the specification gives the storage used.
     - ``make core-model-test`` (6,000 back-to-back events with host writes and half switches), top-level case ``calibration``
   * - R2
     - A tag of BCN and verdict alone matches again two orbits later. Because 3564 mod 8 = 4 moves the carrier of a BCN between two nodes, a stopped node's old slot is read as good.
     - serious
     - Tags carry a two-bit orbit count. The aligner learns each receiver's crossings and orbit offset, and accepts a slot only from a locked receiver whose tag matches BCN and orbit.
     - model run ``slot``, top-level cases ``orbit_crc`` and ``orbit_relock``
   * - R3
     - CLKDIVF divides the edge clock from whichever edge follows its release, so the record moves by 4.17 ns between resets.
     - serious
     - After every PLL lock the link clock is compared with the bunch phase and slipped with ALIGNWD, and only then is the link reset released.
     - top-level case ``relock`` (20 relocks with a randomly starting divider model, latency equal to the picosecond)
   * - R4
     - The stages added to 16 cycles plus 4 of alignment depth, exactly the limit, with no spare cycle for the later change.
     - serious
     - The alignment depth is 3 cycles, which leaves one spare cycle.
     - top-level cases ``latency_0`` to ``latency_7`` (latest node at its worst phase, others at full skew, at most 19 core cycles pin to pin)
   * - R5
     - A reset of one side of a FIFO or handshake replays or loses transfers, or hangs the register engine.
     - serious
     - Both ends of every crossing are held in reset together. The register engine answers unit in reset after a time-out.
     - ``make link-tb`` (40 core resets in mid-readout across the FIFO pointer range), ``make eth-tb`` (1024-cycle time-out), top-level cases ``readout`` and ``reset_access`` (node clock stop around a spy command)
   * - R6
     - Accepts during a core reset are lost without a gap, and accepts naming crossings from the reset read stale pipeline entries.
     - serious
     - Busy during resets, a no-data flag for crossings before the refilled pipeline or the first bunch-counter reset, and a restart count in every datagram.
     - ``make link-tb`` (no-data flag and restart count), top-level cases ``bunch_stop`` and ``bunch_stop_bcn`` (records only), top-level case ``readout`` (datagrams)
   * - R7
     - A restarted host that reuses the stored sequence number gets an old cached response.
     - moderate
     - Sessions restart the sequence window.
     - model run ``reg``, ``make eth-tb`` (new host with the last sequence of the old session), top-level case ``registers``
   * - R8
     - The forward partial sums need 56 bits at 14 bits each, and 54 are reserved.
     - moderate
     - Four 13-bit signed forward sums, range -4096 to 4095, LSB 1 GeV.
     - ``make model-test`` (frame packing at every field's extremes, forward sums at 4095 and -4096)
   * - S1
     - The bunch clock stops and returns while the node clocks run. The core learns the nodes' crossings from a BCN that the first bunch-counter reset later corrects, so every read goes to the wrong node and nothing relearns.
     - serious
     - Learned crossings and orbit offsets are cleared at every core reset and at every bunch-counter reset that moves the BCN, and learned again only after a bunch-counter reset.
     - model run ``slot_learn``, top-level cases ``bunch_stop``, ``bunch_stop_bcn`` and ``orbit_move``
   * - S2
     - A late frame makes reads coincide with writes. The RAM returns old, new or mixed words, yet the tag read later matches, so wrong jets leave with good status.
     - serious
     - The core recomputes the CRC and checks the BCN on the words actually read, and gates the record on that as well as on the tag.
     - model run ``slot_recheck``, top-level case ``late_frame`` (RAM collision model)
   * - S3
     - A locked receiver whose node restarts its frames at another boundary, with its clock running, keeps failing forever.
     - serious
     - The receiver drops lock after four consecutive CRC or BCN failures and hunts again, and the aligner relearns it at its next lock.
     - model run ``slot_unlock``, top-level case ``boundary``
   * - S4
     - Host settings held in a domain that resets are lost when its clock stops, so the latency or the calibration changes after an outage.
     - serious
     - Every host setting, the active calibration half and the table included, has its master copy in the Ethernet domain and is applied again after each domain's reset, before that domain accepts traffic.
     - ``make core-test`` (table reload after a core reset), ``make link-tb`` (settings applied again after a lock loss), top-level case ``settings``
   * - S5
     - A delayed datagram of an old host session arrives after the host restarted and is taken as a new session, undoing a write.
     - serious
     - Only the most recently issued session can become current, and every other session is rejected without execution.
     - model run ``reg_sessions``, ``make eth-tb`` (delayed duplicate of session 5 rejected as stale)
   * - M1
     - After a relock, a late first frame is read over a frame with the same BCN from an earlier orbit, and the tag written after it matches.
     - serious
     - The receiver writes both slots while it confirms lock.
     - model run ``slot_confirm``
   * - M2
     - A reply to a delayed request outlives the datagram lifetime and later matches a wrapped sequence number.
     - moderate
     - The stated datagram lifetime covers a request and its reply.
     - model runs ``reg`` and ``reg_lifetime``
   * - M3
     - A restarted host takes an OPEN reply meant for its earlier start.
     - moderate
     - The OPEN reply echoes the sequence field of its OPEN, which the host takes from a millisecond counter.
     - model run ``reg``
   * - D1
     - nextpnr ties an SSTL18_I input to a 1.8 V bank and refuses a referenced input in a 2.5 V bank, and the ECP5 has no 2.5 V referenced standard, so no node beside the LVDS drivers of banks 2 and 3 can be referenced and banks 6 and 7 cannot be both referenced and at 2.5 V.
     - serious
     - The constraints name SSTL18_I for nodes 0 to 4, the board standard. nextpnr places and routes them as LVCMOS25, and ``scripts/vref_config.py`` then sets VCCIO 2.5 V, VREF and the SSTL18_I receiver in the text configuration of banks 2, 3, 6 and 7 before packing, with the words that nextpnr itself writes for a referenced bank. The receiver's support at VCCIO 2.5 V is an assumption to be confirmed from the data sheet. Nodes 5 to 7 in banks 0 and 1, which have no VREF pin, stay LVCMOS25 (known issue).
     - ``make pins`` (``test_vref``: the check passes with the step and fails without it); ``scripts/check_vref.py`` on the unpacked image of the full design (``runs/vref/README.md``)
   * - D2
     - A calibration table in block RAM puts the RAM's 5.05 ns clock-to-output in front of the calibration multiplier, which kept the core at 81.7 MHz out of context against 120 MHz.
     - serious
     - The table is held in twelve distributed-RAM replicas, one read port per jet, written from the Ethernet-domain master copy. The R1 properties are kept.
     - ``make core-ooc`` (``runs/core/README.md``); ``make core-model-test``; case ``calibration``
   * - D3
     - Twelve CORDIC steps and a gain multiply after them do not fit J+10 at 120 MHz out of context, and two guard bits leave short vectors up to two angle units off.
     - serious
     - Eight steps on inputs scaled by K with four fraction bits, K folded into the jet cos and sin table. Model, tests and RTL changed together.
     - ``make model-test``; ``make core-model-test``; ``make model-accuracy``
   * - D4
     - The aligner drives ``ev_bcn`` only with the jets at J, while the core takes it with the verdict at J+6, when it already belongs to the event three crossings later.
     - serious
     - The top level delays ``ev_bcn`` by six core cycles for the core.
     - case ``smoke`` and every top-level case
   * - D5
     - No pin or register resets the bunch, core or link domain alone, and a node domain only through its clock monitor, so no reset can be tested alone in mid-traffic. Once the bunch and core resets are apart, a core reset alone locks the core phase wrongly for one cycle, and a reset that lands between two edges of the other domain lets it capture a half-cleared word.
     - serious
     - ``DOMAIN_RESET`` in unit 1 holds the reset of any node, bunch, core, link or Ethernet receive domain alone for 64 Ethernet cycles. The bunch, core and link holds pass a synchronizer in their own clock, the phase sampler ignores the tick until it has two real samples, ``core_bcn_valid`` waits for a BCR after a core reset, and the RGMII receiver closes a cut frame with an error byte.
     - ``make link-tb``; top-level cases ``reset_node0``, ``reset_node7``, ``reset_bunch``, ``reset_core``, ``reset_link``, ``reset_eth_rx`` and ``reset_eth``, each with a transfer on every port in the last cycle before and the first cycle after the reset
   * - D6
     - An Ethernet reset alone (Ethernet PLL lock loss) returns units 0, 2, 4 and 8 to 15 and the monitor settings of unit 1 to their defaults. The read delay and the calibration table change, so the latency and the records change, and readout stops until the host writes them again.
     - serious
     - The master copies of these settings are cleared by the board reset only and are never written while the Ethernet domain is in reset. Units 1 and 3 still take the BCN offset, accept latency and busy threshold back from their running domains. A node whose clock is stopped has no running copy, which is why the other units hold their copies.
     - top-level case ``settings_eth`` (every setting read back, latency identical to the picosecond); ``make core-test``, ``make input-tb``
   * - D7
     - On the synthesized netlist every OPEN is answered "restarting". The testbench forced the start-up counter in the same time step as a ``clk_eth`` edge, and the netlist's flip-flops overwrote the forced count with their own update.
     - moderate (testbench)
     - The force is made on a falling edge, and the netlist probe stops the run if a forced count does not reach the flip-flops.
     - ``make tb-netlist`` (smoke, registers, readout on the netlist)
   * - D8
     - The register decodes of units 1 and 3 were the ``clk_eth`` limit of seven of the twelve seeds of full-device runs 10 to 12 and missed 125 MHz on three of them (8.49, 8.13 and 8.04 ns against 8.0 ns). Each unit decodes its request from a single copy of the bus, which the placer puts between the port and the unit, so the decode starts with up to 3.4 ns of routing. Registering the decode's terms inside the units (b60eae7, 5fbd32f) only moved the limit to the next term.
     - moderate
     - The top level registers the request of units 1 and 3 twice. The first register spans the distance from the port, and the second has only the unit's decode as its load. Each access to unit 1 or 3 is answered one Ethernet cycle later at the port. The units and their answer cycles at their own ports are unchanged.
     - full-device run 13, the release run of 3bd17be (``runs/pnr/README.md``): the unit 3 decode left the limits of every seed and the unit 1 decode those of seeds 1 and 4, which meet every clock with seed 2; the refusal of an unused unit 1 offset still limits ``clk_eth`` on seeds 2 and 3 and misses 125 MHz on seed 3 (121.24 MHz). Every top-level case that accesses units 1 and 3 passed, on the RTL (``make tb-full``, 54 passed) and on the netlist (``make tb-netlist``, 13 passed)
   * - C1
     - On seed 2 of the release run ``clk_eth`` reaches 118.1 MHz against 125 MHz. The path is the register answer of the link unit, four gates from the registered one-hot select to the clear of the answer register, with 3.9 ns of routing. Out of context the same path gives 180.6 MHz against 188 MHz.
     - moderate
     - Unit 3 judges the access in the cycle after ``reg_req`` and registers the verdict (read, refused or in reset) with the one-hot select, so the answer register is loaded from registered terms only. Every answer keeps its cycle and its value. Full-device run 9 (``runs/pnr/README.md``) then found the range check of a ``BUSY_THRESHOLD`` write limiting seeds 3 and 4, and that range is now registered from the written value as well.
     - ``make link-ooc`` on seeds 1 to 4 (development runs on the link RTL of commit c77796f in ``runs/link/README.md``: ``link_readout`` 198.4 to 208.5 MHz on ``clk_eth`` against 188 MHz), release 2.0 run on the committed seed and seeds 2 to 4
   * - C2
     - The settings of units 0 to 4 and 8 to 15 took their reset values only from the board reset. A board that holds ``board_reset_n`` high from power-up starts the image with undefined settings, so the read delay, the calibration table and the readout settings are unknown.
     - serious
     - Every register held under a reset that only the board reset asserts has an initial value equal to its reset value, which the ECP5 loads at configuration, and every reset synchronizer starts asserted, so every domain is released normally. The board reset still returns every setting to the same values.
     - top-level case ``no_board_reset`` on the RTL and on the synthesized netlist (passed in a development run on commit b3c0ef9, latency of every node equal to ``latency_0``), ``timing_control_tb`` (configuration values before any clock edge). Row T1 adds ``RECORD_LAYOUT``, ``FORWARD_ETA`` and the node resets of unit 1.
   * - C3
     - The reset cases force or read nets of the RTL hierarchy that the flattened netlist does not keep, so no reset alone ran on the netlist, and a reset that synthesis handles differently from the RTL would go unseen.
     - moderate (testbench)
     - Host-only variants of the reset cases (``reset_<domain>_host``) reset each domain through ``DOMAIN_RESET`` and check only the pins, and ``make tb-netlist`` runs them with ``settings_eth``, ``reset_held`` and ``no_board_reset``. The cases that still need the RTL hierarchy are listed in the verification chapter.
     - ``make tb-netlist``
   * - L1
     - The forward fields are in frame words 13 to 15, and word 15 reaches the core at J+4. Behind the full tower vector through fold, gain and rounding, the tower variant reaches the CORDIC at J+8 and the record at J+13, which puts the earliest frame of ``latency_0`` at 253.1 ns, over the 250 ns limit.
     - critical
     - K is linear and the product exact, so the gain multipliers scale the forward sums by K in their free cycle at J+4, and the core adds them to the scaled tower vector before the fold and the rounding. The excluded jet sum comes from the held products with the forward jets' terms zero in the event's second cycle. Both variants enter their CORDIC at J+6, and the record stage is J+11 in both layouts.
     - ``make core-model-test`` in both layouts (forward fields over their whole range, every record at J+11 and bit-exact with the model; 38,328 passed, 0 failed in a development run on commit b3c0ef9)
   * - L2
     - In layout 2 a core reset or a system PLL relock makes the link send its constant filler record, whose CRC has the layout 1 preset. A layout 2 receiver rejects every filler, so busy never reaches the central trigger while the core is in reset.
     - serious
     - The link keeps its own copy of the layout, taken from every record and cleared only by the board reset (``rst_link_board``), and forms the filler with the preset of that copy.
     - top-level case ``reset_core_l2`` (every filler record accepted with the layout 2 CRC and busy set)
   * - L3
     - With the default read delay, J is in core phase 0, so ``rec_valid`` at J+11 is in phase 1 and the first record bit leaves 16.67 ns later than in release 1.0 (earliest frame of ``latency_0`` about 221.75 ns). A receiver timed for release 1.0 takes the previous crossing's record.
     - serious
     - Both layouts use J+11, so a layout change never moves a record. The latency chapter gives the new figures for an even and an odd read delay and states that the central trigger's receive timing must be set again. The target of 19 core cycles and the limit of ten crossings are unchanged.
     - top-level cases ``latency_0`` to ``latency_7`` and ``latency_0_l2`` to ``latency_7_l2`` (equal figures in both layouts, at most 237.5 ns), release 2.0 run
   * - L4
     - Half A has central Ex 0 and forward Ex +4500, half B central Ex -1000. The node saturates forward ExA to 4095, so the excluded sum is (4500 - 4095) - 1000 = -595 and the record shows about 595 GeV instead of 1000 GeV, with the overflow bit clear.
     - serious
     - A forward field at -4096 or 4095 sets the overflow bit of a layout 2 record.
     - ``make core-model-test`` in layout 2 (forward fields at both ends of their range), ``make core-test`` (overflow from forward fields alone), top-level cases in layout 2 checked against the model and ``layout_change`` (overflow set by a saturated forward field alone)
   * - L5
     - A layout or mask write that took effect only after the next bunch-counter reset could wait 89.1 us, while unit 2 answers status 1 (not performed) after 899 Ethernet cycles (7.2 us). The host would be told that the change failed, and the board would switch anyway.
     - serious
     - Both settings cross into the core as items, like the table words and the half, are applied when they arrive and are answered once applied. Every event uses the settings of its cycle J, and every datagram carries its record's layout in flags bit 3.
     - top-level case ``layout_change`` (writes answered with status 0, every record checked with the settings of its event, never a mix)
   * - L6
     - The excluded tower vector reaches ``|Mx_f|`` = 24,574, because each half's difference ``ExA - fExA`` reaches 12,287. X0 is then 238,763 and X in the CORDIC about 556,000, above the 2^19 of the 20-bit X and Y of release 1.0, so X wraps and the magnitude is wrong with the overflow bit clear.
     - serious
     - X and Y of the tower CORDIC are 21-bit signed registers. The magnitude saturates at 4095 as before.
     - ``make core-model-test`` in both layouts (tower and forward fields at the ends of their ranges)
   * - L7
     - If a core reset cleared the core's copy of the layout, the flagged empty records of the reload after it would be in layout 1 while the host has set layout 2, and a layout 2 receiver would reject them. A layout write cut by a core reset would also leave the master copy and the core apart, so the read-back would not show the layout of the records.
     - serious
     - The core's layout and mask are cleared by the board reset only (``rst_core_board``). The reload after a core reset sends both again, before the active half.
     - top-level cases ``reset_core_l2`` and ``layout_cut`` (row T2)
   * - D9
     - The forward fields went from the aligner's frame register across the die, through the 14-bit forward adder and the gain operand select, into a tower gain multiplier in cycle J+4. In the release 2.0 run this path limited ``clk_core`` on seeds 1, 3 and 4 (12.09 ns with 6.80 ns of routing on the committed seed, 3.4 % of margin), and on seed 3 of the f8beaf7 run it took 13.76 ns (72.7 MHz), below the 80 MHz clock.
     - serious
     - The aligner adds the forward fields and tests them for -4096 and 4095 as word 15 enters its frame register, and hands the core Fx, Fy and the saturation flag from registers. The J+4 path in the core holds only the operand select and the multiplier. The record stays at J+11.
     - ``make core-model-test`` in both layouts (38,328 passed, 0 failed) and ``make core-test`` (16,278 passed) on commit fe3443e, planted-fault row F18, every top-level case of ``tests/cases/full.list`` on commit 34906c4 (54 passed, 0 failed, without line coverage, ``latency_0`` and ``latency_0_l2`` at 221,750 ps), ``make core-ooc-seeds`` run 42 and the pinned trial run 43, full-device seed 2 on commit a2a3da3 (``clk_core`` 101.22 MHz, limited inside the aligner by the saturation test behind the word crossbar, 9.88 ns), all in ``runs/core/README.md`` as development runs. Full-device run 20 on commit 1d0d117: clk_core 100.78 to 104.99 MHz on the four seeds, and the J+4 path limits none (``runs/pnr/README.md``).
   * - D10
     - On seed 2 of the release 2.0 run the one ``rst_core`` register drove the aligner across the device and limited ``clk_core``: 5.03 ns of routing to the aligner's ``forget_all`` and on to ``offset_of``, 11.68 ns.
     - moderate
     - The aligner resets from a register copy of ``rst_core`` of its own, kept apart in synthesis, one cycle later in assertion and release. The resets chapter shows why every first-cycle outcome and the latency stay as stated.
     - top-level cases ``reset_core``, ``reset_core_l2`` and ``reset_core_host`` (every record against the model, latency of every node equal to the picosecond) within the 54 cases above, ``make input-tb`` (41 passed), full-device seed 2 on commit a2a3da3 (no reset path among the limits, ``runs/core/README.md``). Full-device run 20 on commit 1d0d117: no reset path among the clk_core limits of any seed.
   * - D11
     - The core out of context had its inputs from the aligner as ports, and nextpnr does not time a path from a port. The J+4 path that limited three full-device seeds of release 2.0 was therefore absent from every out-of-context run, which passed at 117 to 123 MHz.
     - moderate
     - ``make core-ooc`` and ``make core-ooc-seeds`` place ``core_ooc``, the core behind a stand-in register at every core-clock input. The register bus and the Ethernet resets stay ports.
     - ``make core-ooc-seeds`` run 42 (106.7 MHz met on four seeds, 120.53 to 123.11 MHz) and run 43, in which the forward stand-ins pinned 73 columns away give the J+4 path as the limit (``runs/core/README.md``)
   * - E1
     - The refusal of an unused unit 1 offset limits ``clk_eth`` on seeds 2 and 3 of run 13 (7.31 and 8.25 ns, 121.24 MHz on seed 3). The decode runs through seven LUTs from the second bus register, which the placer keeps beside the first LUT only, and then 2.1 ns to the rest.
     - moderate
     - Unit 1 registers the request with the first terms of its decode (unit number, page 0, the five low offset bits, the range of a written value) and the valid flags of its status copies. A cycle later it judges the access and selects the register from these bits directly, two LUT levels deep, so it answers one Ethernet cycle later. A ``DOMAIN_RESET`` write is still decoded straight from the bus copy, so its hold rises at the same edge as before. Units 2 and 4 to 15 get their own two bus registers as well, so no unit decodes from a register that another unit loads.
     - ``make link-tb`` (34 passed), ``make copies-check`` (25 request copies, 155 reset synchronizers), ``make link-ooc`` (``timing_control`` 196.16 MHz on ``clk_eth``, seed 1, against 188 MHz). Development runs on commit fcb8755 of ``reset_node0``, ``reset_bunch``, ``reset_core``, ``reset_link``, ``reset_eth``, ``reset_eth_host`` and the smoke cases, all passing with every first-cycle outcome as stated. Full-device seed 3 on commit 512432e, before the decode of fcb8755: ``clk_eth`` 138.47 MHz against 121.24 MHz in run 13, every clock met with hold, 133 crossings passed. Full-device run 20 on commit 1d0d117: the unit 1 decode limits no seed
   * - E2
     - The unit 3 refusal limits ``clk_eth`` on seed 4 of run 14 (``link_bus_addr`` to ``readout.read_refused_q``, 8.17 ns with 6.25 ns of routing).
     - moderate
     - Unit 3 registers the request with the first terms of its decode and the valid flags of its status copies, and judges the access a cycle later. It answers on the third Ethernet edge after ``reg_req`` instead of the second.
     - ``make link-tb`` (every answer on the third edge, every status code, 34 passed), ``make link-mutant`` rows ``answer_one_cycle_early`` and ``other_unit_answered``, ``make link-ooc``
   * - E3
     - Node 0's Ethernet reset register drives the settings reset of node 6 on seed 4 of run 13 (7.07 ns, 6.05 ns of routing). The settings reset of every node was set by one gate on the subsystem's Ethernet and board resets, so one gate output crossed the die to all eight nodes.
     - moderate
     - Every node unit and the aligner synchronize the board reset themselves and form their settings reset from their own copies of the board and Ethernet resets. The settings reset is then released with the unit's own Ethernet reset, two Ethernet edges later than before, and no write can reach the master copy in between.
     - ``make input-tb`` (41 passed), ``make copies-check`` (both flip-flops of all 155 reset synchronizers kept), top-level cases ``reset_eth``, ``settings_eth`` and ``no_board_reset`` (development runs on commit 8e3704a, passed)
   * - E4
     - The readout FIFO's empty flag limits ``clk_eth`` on the committed seed of run 13 (7.43 ns, 5.36 ns of routing). The flag leaves the staging ring for the register slice beside the port, which turns it into its pop, and the pop returns through the read-pointer adder and the compare to the flag.
     - moderate
     - The staging ring forms both compares (the read pointer and the pointer after a pop, each against the commit pointer) from its own registers, and the returning pop only selects one of them and the next read pointer.
     - top-level case ``readout`` (development run on commit 512432e, passed), ``make link-tb``
   * - E5
     - The Ethernet reset of the MDIO block limits ``clk_eth`` on the committed seed of run 14 (8.03 ns, routes of 3.85 and 2.02 ns across the die). With the changes of rows E1 to E4 the port's reset is also the limit of full-device seed 3 on commit 512432e: ``rst_eth_port`` through four LUTs to a reply register of the protocol block, 7.22 ns with 5.37 ns of routing (138.47 MHz).
     - moderate
     - Each block of the port (receive parser, protocol engine, unit 0, MDIO, readout sender, transmitter and the port's own registers) takes the Ethernet reset from a ``reset_sync`` of its own, fed from the first synchronizer's ``rst_eth``, so every block releases at the edge at which the port released before (resets chapter).
     - ``make eth-tb`` (127 passed on the RTL of 1d0d117), ``make copies-check`` (163 reset synchronizers kept), ``make tb-full`` on 1d0d117 (56 passed, ``reset_eth`` and ``reset_eth_host`` among them), full-device runs 19 and 20 (no port reset among the clk_eth limits of any seed, ``runs/pnr/README.md``)
   * - P1
     - A host sends the largest echo request that a receive slot takes. With an echo reply always waiting and the three kinds of frame taking turns, readout gets every second frame, one datagram per 9.82 us (102 kHz). At 200 kHz of accepts the derandomizer reaches the busy threshold in about 125 us, and busy holds the trigger near 100 kHz while the flood lasts.
     - serious
     - Readout payloads go first. An echo reply, like a register or ARP reply, is sent only when no payload is staged, so a payload waits at most for the frame in progress (Ethernet chapter, readout datagrams).
     - ``make eth-tb``: ``readout against register traffic`` (the RESPONSE leaves after all four staged datagrams) and the echo cases (127 passed on the RTL of 1d0d117). ``make long-flood`` on c6e3583 (RTL of 1d0d117): 2,000 accepts at 221.9 kHz with a line-rate flood of the largest echo requests, back-to-back spy reads and ARP requests, busy never asserted, 0 datagrams wrong or lost, 364 echo replies all correct (``runs/tb/README.md``)
   * - P2
     - In the flood of P1 requests arrive every 8.35 us and replies leave at best every 9.82 us, so both receive slots hold echo requests nearly all the time. An OPEN, a REQUEST or an ARP request that arrives then is dropped, and the host's accesses time out while the flood lasts.
     - serious
     - Every frame is also written into a free half of an echo buffer of its own (one DP16KD, two halves of 1024 bytes). An echo request keeps its half as the reply and never keeps its receive slot. A request that finds both halves holding replies, that is over the 1023-byte receive limit, that is a fragment or that has a bad ICMP checksum is dropped and counted in ``COUNT_ECHO_DROPPED`` (unit 0, offset 0x018).
     - the echo cases of ``make eth-tb`` (smallest and largest data, one byte over, odd lengths, bad checksum, fragment, back-to-back requests, requests between register requests; 127 passed on the RTL of 1d0d117) and ``make long-flood`` on c6e3583: 247 spy reads and 122 ARP requests during the flood, every one answered, 462 echo requests unanswered and equal to ``COUNT_ECHO_DROPPED``
   * - P3
     - The derandomizer depth assumed that the next readout datagram starts within 1.6 us, but with ARP, register and readout frames taking turns a RESPONSE of 1,516 byte times goes between two datagrams. A host that reads spy memories back to back then holds readout to 74 kHz, and busy throttles the trigger.
     - serious
     - Readout payloads go first, so a payload waits at most for one frame in progress, a largest RESPONSE of 12.2 us. The readout chapter derives a peak of 16 events (416 words) under the trigger rules, and ``BUSY_THRESHOLD`` defaults to 442 words (17 datagrams) instead of 312. The readout FIFO and the descriptor queue keep their sizes. A register reply waits at most 0.45 ms.
     - ``make eth-tb`` (``readout against register traffic``). ``make long-flood`` on c6e3583 with ``BUSY_THRESHOLD`` at its new default of 442 words: derandomizer peak 189 words against the derived 416, busy never asserted. The same case on 3bd17be asserts busy (peak 373 words against its threshold of 312), which needs the host to repeat its requests, because a request of 120 spy reads executes for about 44 us before its RESPONSE is queued (``runs/tb/README.md``)
   * - E6
     - On the release 2.0 RTL (3bd17be) ``make eth-ooc-seeds`` reached 172.35 to 186.46 MHz on ``clk_eth`` against 188 MHz. The limits were the unit 0 request decode into the clock enables of the readout settings (three LUTs with 4.4 to 4.7 ns of routing) and the length check of a received request (a carry chain and three LUTs).
     - moderate
     - Unit 0 registers a write strobe per setting and writes a cycle later from the held ``reg_wdata``. The request length check runs in registered steps after the count field. The received byte passes a second register before the parser, the addresses are stored as they pass and compared in registered steps, the byte's share of the receive CRC is formed on the way, and the transmitter chooses the next frame from waiting, idle and done flags registered beside it. Every answer and frame keeps its content. The parser pauses 5 cycles after a frame instead of 4.
     - ``make eth-ooc-seeds`` run 29 of ``runs/eth/README.md`` (4f42293, the RTL of f0ae395): 191.94, 192.34, 195.43 and 189.83 MHz on seeds 1 to 4, no hold violation. Hold on the receive clock, which is routed in the fabric out of context, failed on one or two seeds in runs 24, 27, 28, 30 and 31, so the margin of the receive clock's hold out of context rests on the placement. ``make eth-tb`` 71 passed, ``make eth-mutant`` caught
   * - E7
     - On seed 3 of full-device run 19 (commit 270c918) the receive hold limited ``clk_eth`` at 118.61 MHz. One register, ``rx_hold_q``, fed the read side of the receive FIFO and, through an OR with the port's reset, the receive clock domain's synchronizer, and the placer put it between the two (3.70 ns of routing, 8.43 ns).
     - moderate
     - The receive domain's synchronizer takes a copy of the hold of its own, ``rx_hold_reset_q``, reset by a ``reset_sync`` of its own and kept apart in synthesis. Both copies load from the same first register in the same cycle, so the hold reaches both as before.
     - ``make eth-tb`` (127 passed on the RTL of 1d0d117, the receive hold cases among them), ``make tb-full`` on 1d0d117 (``reset_eth_rx`` and ``reset_eth_rx_host``), full-device run 20 (the receive hold limits no seed)
   * - E8
     - On seed 3 of full-device run 20 (commit 1d0d117) the receive parser's ICMP checksum control limits ``clk_eth`` at 106.30 MHz: a header field through four LUTs into the reset of ``icmp_active``, 9.41 ns with 7.76 ns of routing. The placer split the parser between the RGMII pins at the top of the die and the port's block RAMs at the bottom, so the path crosses 41 rows twice.
     - serious
     - Not fixed. Two attempts were placed and routed and not kept. Feeding the ICMP summer one cycle late from registers of its own (020c6ac, run 21) missed ``clk_eth`` on seeds 2, 3 and 4 (121.89, 109.66 and 123.00 MHz), each on a route of the receive path across the die. Pinning the port's three block RAMs beside bank 0 (run 23) moved the limit to the readout FIFO's read side between the port and the readout unit (113.33 and 105.73 MHz on seeds 3 and 4) and took ``clk_core`` below 95 MHz. A registered stage on each signal between the readout FIFO's read side and the port is the next attempt (known issue 12).
     - release run 22 (1abb153, the RTL of 1d0d117): seeds 1, 2 and 4 meet ``clk_eth``, seed 3 misses at 106.30 MHz, open
   * - F4
     - Run 15 located half of the router's overuse around the aligner's word crossbar, where each stage enable loaded 384 to 542 flip-flops.
     - moderate (flow)
     - Every word register of the frame assembly loads on a copy of its stage enable of its own, loaded from the same line entry in the same cycle and kept apart in synthesis (96 copies of 32 loads each, 96 flip-flops more). The record and the latency do not move.
     - ``make copies-check`` (fails when two copies merge), ``make input-tb``, ``make core-model-test``, ``make tb-full`` on 1d0d117 (``latency_0`` at 221,750 ps), full-device run 20: routing 1,555 to 1,848 s per seed, against 1,546 to 1,705 s in run 19 without the copies and 1,936 to 7,834 s in run 13. Run 19 ran with eight nextpnr processes on the host and routed in the placing process, so these times do not show whether the copies shorten routing. The time bar was met in both runs.
   * - F1
     - On one netlist the router took 1,936 to 7,834 s per seed in the release 2.0 run. Seed 4 spent 88 minutes near 45,000 overused wires, and seed 1 of the invocation before it (5fbd32f) had not finished after 426,000 iterations, so a seed can outlast the session and the implementation chain of a release run has no bound.
     - moderate (flow)
     - Both routers ran on the saved placements of seeds 2 and 4. Router2's congestion maps put over 90 % of the overuse in the centre of the die, about half of it around the aligner's word crossbar and its stage enables and most of the rest in the core between the DSP rows. Router2 does not converge there (best 5,066 and 6,136 overused wires, then rising), so the flow keeps router1 (``ROUTER``). Regions and fixed sites for the crossbar stages and the heap placer did not give a placement that nextpnr completes, so the cause is not removed, and separate stage enable copies in the aligner are proposed and not tried. Router1 took 1,631 to 2,306 s on the four placements when it routed the saved placement in a second process, against 1,936 to 7,834 s in the placing process, so ``make pnr`` now places and routes in two processes and prints both times. Why the saved placement routes faster is not known.
     - runs 15 to 18 in ``runs/pnr/README.md``: every seed of 3bd17be placed and routed within 53 minutes, one routing per placement (known issue 12)
   * - F2
     - The accept and BCR pins must reach their ``clk_bunch`` registers 0 to 6.5 ns after the clock, less its insertion (interface budget chapter), but no flow step measured either path, so a placement that moved the sampling registers across the die would pass every check and miss the central trigger's window on the board.
     - moderate
     - The routed-crossing walk also follows each pad through its input buffer to its register, and the register's clock back through the DCCA and the PLL to the bunch clock pin, less the PLL's feedback route. ``check_input_window.py`` fails a seed whose figure leaves the window or whose pad reaches no register or one in another clock. The global network and the DCCA have no delay in nextpnr or the Trellis database, so the 0 ns end rests on an assumed insertion below the smallest early figure (known issue 8).
     - ``make pnr`` on every seed, ``make input-window-test`` in CI (a bound below the routed figure fails, as do a missing register, a wrong clock, data ahead of the clock and a short line). Release 2.0 seeds 1 to 4: 2.04 to 2.82 ns (``runs/pnr/README.md``)
   * - F3
     - The release run of 3bd17be started on a host without rumur. ``make model`` failed at ``rumur not found`` hours later, and the release needed a second invocation for its count.
     - moderate
     - ``make release`` first runs ``scripts/release_tools.sh``, which installs the missing Debian packages (make, g++, gcc, binutils, coreutils, python3, python3-docutils, rumur) with apt-get when it runs as root, then checks every other tool of the release run, read_slang in yosys and ``cc -mcx16``, and stops before the first chain with each missing tool named.
     - ``make release`` with a PATH without rumur stops at once with ``release_tools: missing rumur (package rumur)``. A release run on a fresh host has not been made.
   * - T1
     - With ``board_reset_n`` high from power-up, no test read ``RECORD_LAYOUT`` and ``FORWARD_ETA`` back or looked at unit 1's node clock lost flags and ``node_arst`` at configuration, because ``no_board_reset`` left the two settings out and every other run asserts the board reset at time 0.
     - moderate (testbench)
     - ``no_board_reset`` reads both settings back (244 settings in all). On the RTL it requires the lost flags and ``node_arst`` at 0xFF at time 0, and on the RTL and the netlist it requires every node unit to stay in reset for at least one monitor window. The board reset's synchronizers start asserted and reset these registers as the design starts, so their own configuration values are never seen. A copy with ``node_lost`` starting at 0 and the master ``FORWARD_ETA`` starting at 0xF000001F passes the case, and one whose ``node_arst`` does not follow the lost flags, or whose ``FORWARD_ETA`` resets to 0xF000001F, fails it.
     - top-level case ``no_board_reset``
   * - T2
     - A ``RECORD_LAYOUT`` write that a core reset cuts can reach the master copy and not the core, and no case showed that the reload, the link's copy and the records then follow the master copy in either direction of the change.
     - moderate (testbench)
     - The case ``layout_cut`` drives ``DOMAIN_RESET`` bit 9 and the layout write on the bus copies from 20 Ethernet cycles before to 4 cycles after each other, 25 offsets in each direction, and checks the answer, the master copy, the core's and the link's copies after the reload, ``LINK_STATUS`` and every record.
     - top-level case ``layout_cut``
   * - T3
     - A rounding constant of the excluded tower vector one unit off passed ``make core-model-test``, because random events almost never put ``|K x Mx_f|`` on the rounding edge. The 2047 in place of 2048 of release 2.0's development failed one record.
     - moderate (testbench)
     - 96 directed events put one component exactly half way (``|M| = 2048 + 4096k``) or one unit below it, for every axis and both signs of the excluded and the full vector, and are kept only when one unit of X0 changes the record. Planted-fault row F15 was drawn on that rounding.
     - ``make core-model-test`` (each of the eight rounding constants one unit off fails 9 to 12 records, none failed before), ``make faults`` (F15)
   * - T4
     - The overflow term of a saturated excluded jet magnitude is reached by no test.
     - minor (testbench)
     - The core chapter gives the bound: the magnitude is at most about 1.0000094 times HT, and every CORDIC input within reach of HT 4095 gives at most 4095, so the term never acts alone.
     - ``make model-test`` (jet magnitude below HT, 24.9 million CORDIC inputs, and HT of 4096 on one bin saturating)
   * - T5
     - ``model/tests/reference_vectors.py`` printed an older 12-step CORDIC, whose figures match none of the model's literals.
     - minor (testbench)
     - The script prints the eight-step CORDIC, and its 17 vectors equal the literals of ``test_model.cpp``.
     - ``make model-test`` (cordic literals)
   * - T6
     - Nothing showed the link's copy of the layout while the core is in reset, the only time the filler's CRC depends on it.
     - moderate (testbench)
     - ``LINK_STATUS`` bit 2 shows the copy, and ``reset_core`` and ``reset_core_l2`` read it while the core is held in reset.
     - top-level cases ``reset_core``, ``reset_core_l2``, ``layout_cut``
   * - T7
     - The record's busy bit is sampled at J+8, three cycles before the record, and no document said which crossing's derandomizer state it gives, so the central trigger could not tell which accepts a busy record already counts.
     - moderate
     - The format chapter gives the crossing, ``b + (D + 22) / 2``, and the last accept it counts, that of crossing ``b - 142`` at the default settings. The testbench checks every record's busy bit against the readout's flag of that cycle, and with a threshold of one word the first busy record after each accept into an empty derandomizer.
     - every top-level case on the RTL, ``readout_busy``
   * - T8
     - The planted-fault table kept F4, whose line is gone, without a row drawn in its place, and a copy that slang cannot elaborate counted as built.
     - minor (testbench)
     - A copy must elaborate in Verilator and in slang. F12, F14 and F16 did not build and F17 was drawn in place of F4. F13 is equivalent and F15 was drawn in its place.
     - ``make faults``
   * - F5
     - In the release 2.1 run the top-level netlist cases never opened a host session: seven of the 13 cases ran past 18 ms of simulated time with every record right, where the RTL opens a session at 66.6 us, and their logs hold no refusal and no error after 20 attempts. An RTL build of the testbench with ``NETLIST`` defined hung the same way. The host's job server and its callers waited with edge waits on ``job_pending``, which that build missed, so the first OPEN was never sent.
     - serious (testbench)
     - Both waits are level tests (``wait (job_pending)`` in the server, bf8597b, and ``wait (!job_pending)`` in the caller, c0348ab). The RTL build with ``NETLIST`` defined then passed the ``registers`` case. ``make eth-tb-netlist`` runs the 127 port checks on the port synthesized alone, and they pass.
     - ``make tb-netlist`` on 7e126eb (13 passed, the RTL of release 2.1) and in the release 2.2 run of af44634 (13 passed); ``make eth-tb-netlist`` (0fce31e: 127 passed, and a planted protocol fault caught)
   * - G1
     - The bunch clock stops and the system PLL unlocks. ``led`` and unit 1 ``STATUS`` show link aligned (0x5) for the whole outage, and a board reset pulse leaves the flag set in the same way, because ``clock_gen`` cleared ``link_aligned`` only on a core clock edge, and the core clock stops with the PLL.
     - moderate
     - The flag has an asynchronous clear from the clock unit's own core reset, which the lock loss asserts at once.
     - top-level case ``aligned_outage``
   * - G2
     - A core reset alone (``DOMAIN_RESET`` 0x200) with an even read delay: 35 of the 36 filler records leave one link cycle (8.33 ns) after the record time, and the clock-lane pattern breaks where the capture edge changes, because the core reset cleared ``record_phase``.
     - moderate
     - Only the board reset clears ``record_phase`` (``rst_core_board``). The read delay sets it and a core reset keeps the read delay.
     - top-level case ``filler_core_reset``
   * - G3
     - ``MDIO_STATUS`` after a board reset or an Ethernet reset returns the data of the last MDIO read (0x1236 in the case, 0xDB42 from a random start) instead of 0, because ``read_data`` of ``eth_mdio`` had no reset. A read-only audit of every other register of units 0 to 4 and 8 to 15 found no other value without its documented reset.
     - minor
     - The port's reset clears ``read_data``.
     - top-level cases ``mdio_board_reset``, ``mdio_board_reset_random``
   * - G4
     - The bunch clock stops, and while the core is in reset the Ethernet PLL loses lock and locks again. ``RESTART_COUNT`` then reads 1 and the new core run's datagrams carry restart count 1 from event 0, the identifiers of the first run, because unit 3 cleared the count with ``rst_eth`` and had no running core to take it back from. The BCN offset, accept latency and busy threshold had the same cause and returned to their defaults.
     - serious
     - The restart count, its core-down sample, the busy threshold, the BCN offset and the accept latency are held under resets that only the board reset asserts. A core reset that starts while the Ethernet domain is down is counted when it runs again. Nothing is taken back from a running domain any more.
     - top-level case ``restart_eth_outage``; ``link_readout_tb`` "Ethernet reset while the core is in reset" and ``timing_control_tb`` "Ethernet reset during a system PLL lock loss" (``make link-tb``); planted fault ``restart_cleared_by_ethernet_reset`` (``make link-mutant``)
   * - G5
     - ``mark_seen <= bunch_seen`` of ``clock_gen`` was bounded with the record path at 6.5 ns, but its window is 4.17 ns, so a route of 4.2 to 6.5 ns passed and moved ``link_phase`` and every record by one link cycle.
     - moderate (flow)
     - The mark has a row of its own, 3.6 ns (one link cycle less the 4.17 ns offset and 0.5 ns of assumed skew), and the walk fails when it finds no mark.
     - ``make crossings-test`` (mark at 4.50 ns fails), every routed seed
   * - G6
     - The same-edge hold of the related-clock samplers was claimed as checked, but the routed walk computed latest arrivals only and nextpnr gives the clock networks no delay. Once checked, ``bunch_seen`` of seed 1 had 0.44 ns against the 0.5 ns of assumed skew.
     - moderate (flow)
     - The walk times the earliest arrival of every related-clock sampler from the minimum figures of the speed-grade 7 database and fails below 0.5 ns. The two bunch-toggle samplers take the toggle on the falling core edge first (fba2ece), half a core cycle from every bunch edge, and are bounded as half-cycle samplers at 5.7 ns. The database has no fast corner, so the fast-corner hold rests on the assumed skew (README known issues).
     - ``make crossings-test``, every routed seed
   * - G7
     - The Gray read pointer of the readout FIFO (``clk_eth`` to ``clk_core``) was bounded at 12.5 ns, but the pointer can step every 8 ns, so a skew of 8 to 12.5 ns passed with a code that is neither the old nor the new pointer.
     - moderate (flow)
     - Every Gray pointer row is bounded by the smaller period of its two clocks, and the check rejects a bounds table that breaks the rule.
     - ``make crossings-test`` (a row at 12.5 ns fails), every routed seed
   * - H1
     - At configuration and after a board reset, with the read delay at its reset value of 20, the filler records before the core's first record leave one link cycle (8.33 ns) after the record time of the records that follow, and the first core record leaves 41.67 ns after the last filler record, so one crossing has no record and the clock lane stays low beyond its pattern. ``record_phase`` started at 0, the phase of an odd read delay.
     - moderate
     - ``record_phase`` starts from the phase of the reset read delay at configuration and at a board reset. The package holds the reset read delay (``READ_DELAY_RESET``), which the aligner registers also reset to, and the record phase is derived from it.
     - top-level cases ``filler_start`` and ``filler_board_reset``
   * - H2
     - The same-edge hold of ``link_seen`` was 0.45 ns on seed 2 of the first layout of ba1b634, below the assumed 0.5 ns of clock skew, with the sampler placed beside ``link_toggle``. A sample of the new value at the common edge reverses the alignment verdict, so the link divider would slip to the wrong phase and stay there.
     - serious
     - The link toggle reaches ``link_seen`` through two kept LUTs, and the crossing mark reaches ``mark_seen`` through two more. Synthesis reads ``LUT4`` as a black box, and ``make copies-check`` fails without either chain.
     - ``make copies-check``, ``make prims-test`` (``LUT4`` model), every routed seed
   * - H3
     - Seed 1 of the first layout of ba1b634 took ``clk_core`` to 93.37 MHz, below the 95 MHz required on every seed. The path started at the aligner's ``bcn_valid_in`` and crossed the die in one route of 5.11 ns to the learn logic of receiver 0, beside its tag RAM.
     - moderate
     - Each entry's learn logic registers ``core_bcn_valid``, the BCN and the orbit bits itself, and ``make copies-check`` fails when a copy is merged.
     - ``make copies-check``, ``make input-tb``, every routed seed
   * - H4
     - A write of ``READ_DELAY`` that changes its parity while the core runs. From 21 to 22 and from 21 to 20 the record of the last crossing at the old delay leaves twice, a filler record follows, and the two records after it are never sent. From 22 to 21 two records leave 8.33 ns before their record time, at the old edge. The capture edge came from ``record_phase`` through a two-stage synchronizer, and ``record_live`` followed the records by a crossing, so both lagged the first record in the new phase.
     - serious
     - The core announces ``rec_valid`` two to four cycles ahead (``rec_ahead``). At the end of core phase 0 ``link_readout`` plans the next crossing from its own records, the edge of each record from its own core phase, and the link takes the plan at the end of link phase 2. Filler records are sent only from a core reset until the first record and are left out where they would keep a record out.
     - top-level case ``read_delay_parity`` and its planted faults (``make tb-parity-faults``); ``link_readout_tb`` (``make link-tb``, 33 phase changes); planted faults of the capture plan (``make link-mutant``)
   * - H5
     - A core reset that starts in core phase 0 leaves one crossing with neither a record nor a filler record (24 of 51 core resets of ``link_readout_tb``), because the first plan of the reset still sees the records announced before it, which the reset removes from the core's pipeline at the same edge.
     - minor
     - In a core reset the announced records no longer keep a filler record out.
     - ``link_readout_tb``, every core reset with its first filler 12 bits after the last record; planted faults ``late_filler_kept_out_in_core_reset`` and ``early_filler_kept_out_in_core_reset``
   * - H6
     - Seed 4 of the release 2.4 run took ``clk_core`` to 89.77 MHz, below the 95 MHz required on every seed. The tower fold and the forward sums shared two gain multipliers through an operand select driven by the event's cycle flag, and the placer put the multiplier 2.95 ns of route from the select and 1.93 ns from its result register. With the select gone, the aligner's timing input stage, placed beside the timing unit at the lower right, crossed the die into the claim logic and the carriers' learn logic, and one or more seeds of each of runs 38 to 40 stayed below 95 MHz (86.38 to 94.54 MHz).
     - moderate
     - The tower fold and the forward sums each drive two gain multipliers of their own, each from a register to a register, pinned with their registers to the DSP block right of the jets. The aligner's timing input stage is kept in a region above the middle of the jets. ``make pnr-seeds`` fails when ``clk_core`` is below 95 MHz on a seed.
     - ``make core-model-test``, ``make core-test``, ``make core-margin-test`` (the figures of release run 36 fail), ``scripts/check_core_margin.py`` in every ``make pnr-seeds``; the release 2.5 run (run 42 of ``runs/pnr/README.md``)
