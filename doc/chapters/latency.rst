Latency budget
==============

Latency is counted from the last bit of a frame at the node pins to the first bit of its record at the link pins. The limit is ten crossings (250 ns, 20 core cycles), and the latency must be the same after every reset. The design target is 19 core cycles (237.5 ns) for every node, the earliest one included. Release 1.0 kept one core cycle of the budget spare for the forward-excluded sums, which leave the CORDIC one cycle after the full sums. This release uses that cycle, and the record stage is J+11 in both layouts.

Frames of one crossing reach the board from different nodes at different times, and the earlier frames wait for the common read time of the aligner. The budget is therefore the pipeline of the latest node plus the alignment depth, which covers the unknown node phase (one cycle) and 25 ns of skew between nodes.

Stages
------

The table follows the frame of the latest node, with the read delay set by the procedure of the input subsystem so that this node reads a phase margin of 1. ``T`` is the core period of 12.5 ns, and J is the core cycle in which the aligner presents the jets.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Allocation
     - Design figure
   * - Input centring
     - start of the last half-word at the pins
     - its sampling edge at the ``IDDRX1F``
     - part of 2 cycles
     - 3.125 ns (clock edge centred in the 6.25 ns half-word), plus the input buffer and ``DELAYF`` delay
   * - Capture, buffer write, margin, read and transport
     - sampling edge
     - start of J+4 (word 15 in a core register)
     - 7 cycles (87.5 ns)
     - 4.5 ``T`` to 6 ``T`` (56.25 ns to 75.0 ns)
   * - Core
     - start of J+4
     - start of J+11 (``rec_valid``)
     - 7 cycles (87.5 ns)
     - 7 cycles (87.5 ns)
   * - Hand-off, serializer and wait for the crossing slot
     - start of J+11
     - first record bit at the ``ODDRX2F`` output
     - 3 cycles (37.5 ns)
     - 20.83 ns when J is in core phase 1 (odd read delay), 25.00 ns in phase 0 (even read delay)
   * - Output buffer and pad
     - ``ODDRX2F`` output
     - link pin
     - rest of the 3 cycles
     - not modelled, 16.7 ns or 12.5 ns left
   * - Pipeline, latest node
     -
     -
     - 17 cycles (212.5 ns)
     - 167.7 ns to 190.6 ns (13.42 to 15.25 cycles)
   * - Alignment depth
     -
     -
     - 3 cycles (37.5 ns)
     - 37.5 ns
   * - Earliest frame
     -
     -
     - 20 cycles (250 ns)
     - at most 228.1 ns (18.25 cycles)

The range of the second stage comes from the margin rule. The write-to-read margin of word 15 of the latest node lies between one and two node periods, which puts the start of J+4 between 4.5 ``T`` and 5.5 ``T`` after the last sampling edge for a frame that starts in the first half of a node cycle, and between 5 ``T`` and 6 ``T`` for one that starts in the second half. The core figure is fixed, because ``rec_valid`` is asserted in cycle J+11 for every event in both layouts. The hand-off figure depends only on the core phase of ``rec_valid``, which is the other phase than that of J. The read delay ``D`` puts J in core phase ``D mod 2``. The smallest latest-node figure adds 3.125, 56.25, 87.5 and 20.83 ns, and the largest adds 3.125, 75, 87.5 and 25 ns. The earliest frame then takes at most 228.1 ns, within the 237.5 ns target.

Against release 1.0 the record leaves one core cycle later and in the other core phase. The latency of every node therefore grows by 16.67 ns at an even read delay (``rec_valid`` moves from phase 0 to phase 1) and by 8.33 ns at an odd read delay (from phase 1 to phase 0). A receiver set for the release 1.0 timing would take the record of the previous crossing, so the receive timing of the central trigger must be set again for this release, from the figures of this chapter.

The node clocks have a fixed phase to the bunch clock through the machine clock, and the link clock is aligned to the bunch phase after every PLL lock. The read delay is a register whose master copy is held in the Ethernet domain under the board reset only. It is applied again after a core reset and kept through an Ethernet reset alone, so every stage above is the same after every reset of the bunch, core, link, node or Ethernet domains. The record layout never changes the latency, because both layouts use J+11.

Measured latency
----------------

The top-level testbench measures every good record from pin to pin, with the cell models and without any pad or board delay. ``make tb-full`` runs the cases ``latency_0`` to ``latency_7`` of ``tests/cases/full.list``, which put the latest node at its worst phase and move it across its margin in steps of 1.5625 ns, with the other nodes spread up to 37.5 ns earlier. The cases ``latency_0_l2`` to ``latency_7_l2`` repeat them in layout 2 and must give the same figures to the picosecond. Every case runs at the default read delay of 20, an even read delay.

The release 1.0 figures below are taken from ``runs/tb/README.md`` (release 1.0 RTL, record at J+10). The release 2.0 column adds 16.67 ns to them, as the stages predict for an even read delay. It is a design figure, and the figures measured in the release 2.0 run replace it. In a development run on the RTL of commit b3c0ef9 (``latency_0``, ``latency_0_l2`` and ``no_board_reset`` run alone from ``full.list``), all three cases gave exactly the expected figures, 184,250 ps for the latest node and 221,750 ps for the earliest. ``no_board_reset`` gave the same figures on the synthesized netlist of that commit (the netlist build of ``make tb-netlist``, case run alone).

.. list-table::
   :header-rows: 1

   * - Case
     - Node
     - Release 1.0, measured
     - Release 2.0, expected
     - Target
   * - ``latency_0``
     - latest
     - 167,583 ps (13.41 cycles)
     - about 184,250 ps (14.74 cycles)
     - 237,500 ps (19 cycles)
   * - ``latency_0``
     - earliest
     - 205,083 ps (16.41 cycles)
     - about 221,750 ps (17.74 cycles)
     - 237,500 ps (19 cycles)
   * - ``latency_7``
     - latest
     - 156,646 ps (12.53 cycles)
     - about 173,313 ps (13.87 cycles)
     - 237,500 ps (19 cycles)
   * - ``latency_7``
     - earliest
     - 194,146 ps (15.53 cycles)
     - about 210,813 ps (16.87 cycles)
     - 237,500 ps (19 cycles)

The release 1.0 figures agree with the stages of that release. With the default read delay of 20, J is in core phase 0, and 167.583 ns less 3.125 ns, 75 ns and 20.83 ns leaves 68.6 ns for the second stage, inside its range. In this release the same frame gives 184.25 ns less 3.125 ns, 87.5 ns and 25 ns, which leaves the same 68.6 ns. The ``relock`` case restarts the system PLL 20 times with the link divider starting in a random phase and finds every node's latency identical to the picosecond.

The input buffer, the ``DELAYF`` insertion delay, the output buffer and the board traces are not in these figures. Together they must stay below the gap between the worst figure and the target, which is 15.75 ns with the expected release 2.0 figure (32.4 ns in release 1.0).
