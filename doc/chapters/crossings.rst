Clock crossings
===============

Every path between two clock domains uses one of five methods:

* A level that may be sampled at any time (lock flag, clock presence, phase-margin pointer) passes through ``sync_bit``, a two-stage synchronizer. The lock flag is a node-clock register (``locked_node``), cleared asynchronously by the node reset, so the synchronizer always starts from a register.
* A setting or a status word is copied continuously by ``cdc_bus``, a handshake whose destination marks its copy valid only after the first complete transfer since either reset.
* A command crosses as a toggle with acknowledge in ``cdc_pulse``. A new command waits until the previous one has been acknowledged.
* A stream crosses through ``async_fifo`` with Gray-coded pointers.
* Between the bunch, core and link clocks, which come from one PLL with coincident edges, data is captured on a fixed edge and its routed delay is bounded.

The frame words reach the core through the alignment buffers, which are written in the node clock and read in the core clock (see Alignment buffer below). Resets are asserted asynchronously into the ``reset_sync`` of each domain, including the joint resets of the handshakes and FIFOs.

Routed check
------------

nextpnr applies no false-path exception on the ECP5 (its ``set_false_path`` has no effect), so it times every path between two clocks as if the clocks were related, and its report keeps only the worst path of each pair of clocks. Its pass or fail for these paths is not used. Instead, ``constraints/route_crossings.py`` runs in a second nextpnr run on the routed netlist (``--run``) and times every path from a register in one clock domain to a register in another. It adds the routed delay of every net (``getNetinfoRouteDelay``) to the cell delays of the speed-grade 7 timing database of Trellis, which nextpnr itself uses, and writes one row for every pair of clocks and method with the worst delay, the number of endpoints and the worst path's start and end.

The method comes from the destination register:

.. list-table::
   :header-rows: 1

   * - Method
     - Destination
   * - ``related clocks``
     - any other register, between two of the bunch, core and link clocks
   * - ``crossing mark``
     - ``mark_seen`` of ``clock_gen``, which takes the crossing mark ``bunch_seen`` into the link clock
   * - ``half-cycle sampler``
     - a core-clock flip-flop on the falling edge that takes a bunch-clock register (``bunch_fall`` of ``clock_gen``, ``tick_fall`` of ``timing_control``)
   * - ``same-edge hold``
     - a related-clock sampler (see Same-edge hold), timed by its earliest arrival
   * - ``alignment buffer``
     - read register of a receiver's ``u_words`` or ``u_tags``
   * - ``alignment buffer write``
     - write port of the same memories, from the node clock
   * - ``reset_sync``
     - a stage of a reset synchronizer (asynchronous assertion), also between related clocks
   * - ``joint reset``
     - a stage of the reset synchronizer of one end of a handshake or FIFO (``u_src_reset``, ``u_dst_reset``, ``u_wr_reset``, ``u_rd_reset``), timed with the spread of its output
   * - ``Gray pointer``
     - the first stage of a ``*_gray_sync`` synchronizer
   * - ``async_fifo data``
     - read register of a FIFO memory
   * - ``cdc_bus``, ``cdc_pulse``
     - the request or acknowledge synchronizer of a handshake, or the copy of ``cdc_bus``
   * - ``sync_bit``
     - the first stage of any other ``sync_bit``
   * - ``asynchronous``
     - a path from or to a pin

An error in the script, such as an unrouted data net or a missing ``ROUTED_CROSSINGS``, fails the check. The walk also fails when a falling-edge flip-flop of one related clock feeds another related clock, because every related-clock bound assumes a rising launch edge. It fails as well when it finds no crossing mark, no half-cycle sampler or no same-edge sampler, but only after it has written both tables, so you can still read the figures of such a run. A related-clock capture on a falling edge other than a half-cycle sampler gets a method of its own and fails the check as unlisted. Because the script runs after the routed netlist and the report are written, it never costs the routed result.

The walk gives distributed RAM the write-clock-to-output arc (0.82 ns, ``WCK`` to ``F``) that nextpnr leaves out. Without it the paths through the alignment buffers and the FIFO memories would start at the read address and never appear as crossings. ``make pnr`` runs it as follows, and you can run it on the routed netlist of an earlier run in the same way::

   ROUTED_CROSSINGS=crossings.tsv nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
       --lpf constraints/merger.lpf --json routed.json --run constraints/route_crossings.py

``scripts/check_crossings.py`` reads that table and ``constraints/crossings.tsv``. It fails when a pair of clocks and method is not listed below, when a delay exceeds its bound, when a same-edge figure falls below its bound, when a crossing mark, half-cycle or same-edge bound has no routed row, when the alignment buffer of a node lacks its write side, read side or bound, or when the table has an unparsed line. It also fails when a Gray pointer bound exceeds the smaller period of its two clocks, which it takes from the ``FREQUENCY NET`` lines of ``constraints/merger.lpf`` and ``constraints/route_clocks.lpf``, or when a clock of such a row has no frequency there. With ``--report`` it also compares the worst path of every pair in nextpnr's report with the table, and fails when the table has no path as long, which shows that the walk missed a path. A path that the report ends on a falling edge is compared with the half-cycle rows alone, and any other path with the remaining rows. ``make crossings-test`` runs the check on written tables in ``tests/cases/crossings``, among them a crossing mark and a half-cycle sampler over their bounds or without a row, a same-edge figure below its bound, the rising-edge bunch samplers of 7e126eb, a Gray pointer bound over the smaller period and a report whose falling-edge path is longer than the half-cycle row, and each of these must fail.

.. crossings table

The bound of a handshake, FIFO or synchronizer crossing is one period of the destination clock. A reset asserted from one related clock into the synchronizer of another (``rst_link`` from the core clock) gets this bound too, because it is not captured at the edge that the related-clock bounds assume. It limits the skew between the bits of one word or pointer, which the synchronizer cannot correct, and for a reset into a domain it keeps the assertion within one destination cycle. A Gray pointer is bounded by the smaller of its two clock periods (8.0 ns from ``clk_eth`` to ``clk_core``), because it can step at every source edge. With more skew between its bits than one source period, the destination can sample a code that is neither the old nor the new pointer, which makes the FIFO's full flag and level wrong. A joint reset is bounded by what its destination needs instead. Both ends of a handshake or FIFO exchange only toggles and Gray pointers through two-stage synchronizers, and each end is reset through its own synchronizer from the same assertion. When the near end's reset changes a toggle or a pointer, the far end can act on that change no earlier than its own second edge after the change arrives, which is at least two destination periods after the assertion started. The far end is safe when its reset has reached every flip-flop it clears by then. The walk therefore adds, for each joint reset, the assertion delay into the synchronizer, the clear-to-output delay of the synchronizer's flip-flop and the latest arrival of its output at any flip-flop it drives, setup included, and the bound on that sum is two destination periods. The Trellis database has no clear-to-output arc, so the clock-to-output delay (0.46 ns) is taken in its place. A reset into a domain that is not one end of a handshake or FIFO keeps the one-period bound.

The bounds of the related-clock crossings follow from their capture edges:

* Bunch to core. The core captures the bunch registers at the end of core phase 0, 12.5 ns after they change, and the data delay plus clock skew must stay below 10.0 ns.
* Half-cycle sampler. The bunch toggle of ``clock_gen`` and the phase tick of ``timing_control`` are taken on the falling core edge, half a core cycle (6.25 ns) after the bunch edge that moves them, and 18.75 ns before they move again. The route, setup included, must stay below 6.25 ns less the skew between the two networks. With the setup time of 0 ns and the assumed skew of 0.5 ns (see Same-edge hold) that leaves 5.75 ns, and the list uses 5.7 ns. The step from the falling-edge flip-flop to the rising-edge one (``bunch_seen``, ``tick_sample``) stays in ``clk_core``, and nextpnr times it against half the core period.
* Core to link. The record is held for two core cycles and captured at a fixed link phase. The setup window is 8.33 ns when ``rec_valid`` is in core phase 0 and 12.5 ns in phase 1, and the routed delay with skew must stay below 6.5 ns and 10.0 ns. The capture plan changes at the end of core phase 0 and is taken at the end of link phase 2, a window of 12.5 ns. The list uses the tighter figure for all of them.
* Crossing mark. ``bunch_seen`` changes at the mid-crossing core edge, and ``mark_seen`` takes it at the next link edge, one edge-clock cycle (4.17 ns) later. The route, setup included, must stay below 4.17 ns less the skew by which ``clk_link`` can lead ``clk_core``. With the database's setup time of the flip-flop (0 ns at ``DI`` and ``M``) and the assumed skew of 0.5 ns (see Same-edge hold) that leaves 3.67 ns, and the list uses 3.6 ns. A longer route moves ``link_phase``, and with it every record, by one link cycle.
* Link to core. The ALIGNWD check samples a link-clock toggle in the core clock one edge-clock cycle (4.17 ns) after the link edge, so the insertion delay of ``clk_link`` behind ``clk_core`` plus the route must stay below 4.1 ns.

Same-edge hold
--------------

The bunch, core and link clocks have a common rising edge at every bunch-clock rising edge. A sampler that loads at every edge of its own clock therefore captures, once per crossing, at the edge on which its source may change. The new value must not arrive before the hold time of the sampler has passed in its own clock, so the earliest arrival less the hold time must exceed the skew by which the capture clock network can lag the launch clock network. These samplers need the bound:

.. list-table::
   :header-rows: 1

   * - Sampler
     - Source
     - Common edge
   * - ``link_seen`` of ``clock_gen``
     - ``link_toggle`` (``clk_link``), toggles every link cycle
     - the core edge at every bunch-clock rising edge
   * - ``mark_seen`` of ``clock_gen``
     - ``bunch_seen`` (``clk_core``), changes at the mid-crossing core edge only
     - the link edge at every bunch-clock rising edge, where ``bunch_seen`` holds its value

The bunch toggle and the phase tick are taken on the falling core edge first (``bunch_fall`` and ``tick_fall``). A half-cycle sampler is not a same-edge sampler, because its edge lies half a core cycle from every bunch edge, so its hold side has 6.25 ns more margin than a same-edge sampler on the same route. The walk leaves it out of the same-edge rows, and ``constraints/crossings.tsv`` has no same-edge row from ``clk_bunch`` to ``clk_core``. A rising-edge sampler of a bunch register without a clock enable therefore fails the check as an unlisted crossing.

The walk finds the same-edge samplers by their structure, as every rising-edge flip-flop without a clock enable whose data input is reached by one other related clock alone. It does not tell whether the source changes at the common edge, so ``mark_seen`` is checked as well. Synchronizer stages are left out, because a sample one edge early is within what a synchronizer allows. The capture registers of the bunch-to-core crossing have a clock enable, which is off at the common edge. The record registers of the link load at the common edge only for a record in core phase 1, which changed at the mid-crossing core edge and holds at the common one. The plan registers of the link load at every common edge from core registers that change only at the mid-crossing edge, and they have a clock enable.

For every sampler the walk follows the route of each connection back pip by pip and adds the minimum figures of the pips and of the cells, clock-to-output included. It also checks that the maximum figures along the same pips add up to nextpnr's delay of the connection. Less the largest hold time of the pin (0.27 ns at ``DI`` and ``M``), this gives one ``same-edge hold`` row for each sampler, and ``check_crossings.py`` fails when a row is below 0.5 ns.

Both samplers take their data through two LUTs of ``clock_gen`` (``link_delay_first`` and ``link_delay_second`` for ``link_seen``, ``mark_delay_first`` and ``mark_delay_second`` for ``mark_seen``). Each LUT adds at least 0.176 ns and a route to the earliest arrival, because a sampler placed beside its source can otherwise come out below the bound. The LUTs add at most 0.42 ns and two routes to the latest arrival, which the setup rows of the two crossings still bound. Synthesis reads ``LUT4`` as a black box so that the cells stay in the netlist, and ``make copies-check`` fails when either chain is missing.

Note what this check covers and what it does not:

* The Trellis database holds a minimum, a typical and a maximum figure for every cell arc and every pip class, all from the one timing model of speed grade 7. It has no fast corner. The check uses the minimum column of grade 7, which is not the fast corner (fast silicon, low temperature, high supply), where every delay is shorter. A pass shows the margin at the grade 7 minimum figures, and the hold at the fast corner is not checked.
* nextpnr and the database give the global networks and the DCCAs no delay, so the walk cannot measure the skew between two networks. The 0.5 ns (assumed) is made up of 0.15 ns of phase error between two outputs of the system PLL, the figure that the RGMII budget assumes between the Ethernet PLL's outputs, and 0.35 ns of mismatch between two primary clock networks with their DCCAs. Both figures must be confirmed from the ECP5 data sheet.
* The half-cycle bound takes the falling core edge at exactly half the core period. The core output of the system PLL divides the VCO by 6, an even number, so its nominal duty cycle is 50%. The duty-cycle error of the PLL output and of the clock network is not in the database, and it is assumed to lie within the same 0.5 ns.
* ``clk_link`` is not a PLL output. It passes the edge-clock bridge, the ECLKSYNCB and the CLKDIVF before its DCCA, which nextpnr gives no delay either, so the insertion delay of ``clk_link`` behind ``clk_core`` is not measured. The crossing mark and link-to-core rows check the route alone. The link clock alignment holds while that insertion delay lies between 0 and 4.17 ns less the setup time and the route, and this is assumed.

Alignment buffer
----------------

The frame words and tags pass from the node clock to the core clock through each receiver's alignment buffer in distributed RAM. The write is synchronous to the node clock and the read is asynchronous, registered in the core clock (``rd_data`` of ``ram_sdp``). A word is stored at the node edge W that samples its write enable, and from W the new content takes the RAM's write-clock-to-output delay, the read multiplexer and the route to reach the read register. The alignment slot protocol reads every word at least one node period after its write, so the read edge R is at least W + 12.5 ns. Two paths must therefore be bounded:

* Write side. The node registers must bring the word, address and enable to the RAM's write port within one node period, setup included, so that the word is stored at W. Bound 12.5 ns.
* Read side. From the write clock at the RAM to the core read register, setup included, the new word must settle before R. Because R - W is at least 12.5 ns, the bound is 12.5 ns.

The read address is a core-domain path that nextpnr times against the core clock. The global clock networks are modelled without insertion delay, and the phase-margin monitor measures the write-to-read margin with a synchronizer that lags by at least two core cycles, so the margin in the device is larger than the one the rule assumes. The check prints both sides for every node with the margin left on the read side, and fails when either exceeds its bound.

The alignment buffer is also guarded by design:

* The read delay is set so that every word is read at least one node period after its write, and before the slot is written again two frames later.
* The phase-margin monitor measures the write-to-read margin of word 15 of every locked node and shows the smallest value since the last clear (``MARGIN_LOW`` and ``MARGIN_HIGH`` of unit 4). A margin of 0 means that a read came less than one node period after its write.
* The tag is written one node cycle after the last word and read after it, so a complete frame is needed for a match.
* The core recomputes the CRC over the 16 words as read and compares word 0 with the BCN of the crossing. A frame read while it is being written fails one of the two checks and gives a flagged empty frame, never wrong data.

Routed results
--------------

The figures below are from the release run of commit 22fc872 (run 42 of ``runs/pnr/README.md``). On each of the four seeds ``check_crossings.py --report`` gave 137 passed and 0 failed.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Bound (ns)
   * - ``clk_core`` to ``clk_link``, ``related clocks`` (record and capture plan)
     - 2.36
     - 2.20
     - 2.31
     - 2.29
     - 6.5
   * - ``clk_core`` to ``clk_link``, ``crossing mark``
     - 2.18
     - 1.83
     - 1.68
     - 2.10
     - 3.6
   * - ``clk_link`` to ``clk_core``, ``related clocks`` (ALIGNWD check)
     - 1.78
     - 1.78
     - 1.60
     - 1.61
     - 4.1
   * - ``clk_bunch`` to ``clk_core``, ``related clocks``
     - 1.63
     - 1.60
     - 1.58
     - 1.61
     - 10.0
   * - ``clk_bunch`` to ``clk_core``, ``half-cycle sampler`` (``bunch_fall``, ``tick_fall``)
     - 1.08
     - 1.46
     - 1.42
     - 1.28
     - 5.7
   * - same-edge hold, ``link_seen``
     - 1.16
     - 1.15
     - 1.01
     - 1.01
     - at least 0.5
   * - same-edge hold, ``mark_seen``
     - 1.47
     - 1.20
     - 1.09
     - 1.29
     - at least 0.5
   * - ``clk_eth`` to ``clk_core``, ``Gray pointer``
     - 2.09
     - 1.80
     - 1.63
     - 1.81
     - 8.0

The record path includes the capture plan, which the link takes from registers, so the latest arrival at a record register is the record bit alone. The two LUTs in front of each same-edge sampler add 0.4 to 1.2 ns to the latest arrival of the crossing mark and of the link-to-core sample.
