Clock crossings
===============

Every path between two clock domains uses one of five methods:

* A level that may be sampled at any time (lock flag, clock presence, phase-margin pointer) passes through ``sync_bit``, a two-stage synchronizer.
* A setting or a status word is copied continuously by ``cdc_bus``, a handshake whose destination marks its copy valid only after the first complete transfer since either reset.
* A command crosses as a toggle with acknowledge in ``cdc_pulse``. A new command waits until the previous one has been acknowledged.
* A stream crosses through ``async_fifo`` with Gray-coded pointers.
* Between the bunch, core and link clocks, which come from one PLL with coincident edges, data is captured on a fixed edge and its routed delay is bounded.

Listed crossings
----------------

nextpnr applies no false-path exception on the ECP5 (its ``set_false_path`` has no effect), so its report times every path between two clocks as if the clocks were related. Its pass or fail for these paths is not used. ``scripts/check_crossings.py`` reads every pair of clocks in the routed report of ``make pnr`` and fails when a pair is not listed below or when its worst routed delay exceeds the bound. The list is kept in ``constraints/crossings.tsv``, from which the table is built.

.. crossings table

The bound of a handshake or FIFO crossing limits the skew between the bits of one word or pointer, which the synchronizer cannot correct. It is one period of the destination clock. The bounds of the related-clock crossings follow from their capture edges:

* Bunch to core. The core captures the bunch registers at the end of core phase 0, 12.5 ns after they change, and the data delay plus clock skew must stay below 10.0 ns. The phase tick is sampled at every core edge, so its data delay must also exceed the skew between the two clock networks.
* Core to link. The record is held for two core cycles and captured at a fixed link phase. The setup window is 8.33 ns when ``rec_valid`` is in core phase 0 and 12.5 ns in phase 1, and the routed delay with skew must stay below 6.5 ns and 10.0 ns. The list uses the tighter figure for both.
* Link to core. The ALIGNWD check samples a link-clock toggle in the core clock one edge-clock cycle (4.17 ns) after the link edge, so the insertion delay of ``clk_link`` behind ``clk_core`` plus the route must stay below 4.1 ns.

Alignment buffer
----------------

The frame words and tags pass from the node clock to the core clock through each receiver's alignment buffer in distributed RAM. The write is in the node clock and the read is registered in the core clock, and nextpnr does not report this path, so ``check_crossings.py`` cannot bound it. It is bounded by design instead:

* The read delay is set so that every word is read at least one node period after its write, and before the slot is written again two frames later.
* The phase-margin monitor measures the write-to-read margin of word 15 of every locked node and shows the smallest value since the last clear (``MARGIN_LOW`` and ``MARGIN_HIGH`` of unit 4). A margin of 0 means that a read came less than one node period after its write.
* The tag is written one node cycle after the last word and read after it, so a complete frame is needed for a match.
* The core recomputes the CRC over the 16 words as read and compares word 0 with the BCN of the crossing. A frame read while it is being written fails one of the two checks and gives a flagged empty frame, never wrong data.

Routed results
--------------

``make pnr`` runs the check on the routed design of the committed seed, and ``make pnr-seeds`` on all four seeds. Their results go into ``runs/pnr/README.md``. On runs 1 and 2 every finished seed had 35 clock pairs, every one listed and within its bound.
