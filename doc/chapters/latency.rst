Latency budget
==============

Latency is counted from the last bit of a frame at the node pins to the first bit of its record at the link pins. The limit is ten crossings (250 ns, 20 core cycles), and the latency must be the same after every reset. One core cycle is kept spare for the forward-excluded sums of the later change, which leave the CORDIC one cycle later, so the design target is 19 core cycles (237.5 ns) for every node, the earliest one included.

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
     - start of J+10 (``rec_valid``)
     - 6 cycles (75 ns)
     - 6 cycles (75 ns)
   * - Hand-off, serializer and wait for the crossing slot
     - start of J+10
     - first record bit at the ``ODDRX2F`` output
     - 3 cycles (37.5 ns)
     - 20.83 ns when J is in core phase 0, 25.00 ns in phase 1
   * - Output buffer and pad
     - ``ODDRX2F`` output
     - link pin
     - rest of the 3 cycles
     - not modelled, 16.7 ns or 12.5 ns left
   * - Pipeline, latest node
     -
     -
     - 16 cycles (200 ns)
     - 155.2 ns to 178.1 ns (12.42 to 14.25 cycles)
   * - Alignment depth
     -
     -
     - 3 cycles (37.5 ns)
     - 37.5 ns
   * - Spare for the later change
     -
     -
     - 1 cycle
     -
   * - Earliest frame
     -
     -
     - 20 cycles (250 ns)
     - at most 215.6 ns (17.25 cycles)

The range of the second stage comes from the margin rule. The write-to-read margin of word 15 of the latest node lies between one and two node periods, which puts the start of J+4 between 4.5 ``T`` and 5.5 ``T`` after the last sampling edge for a frame that starts in the first half of a node cycle, and between 5 ``T`` and 6 ``T`` for one that starts in the second half. The core figure is fixed, because ``rec_valid`` is asserted in cycle J+10 for every event. The hand-off figure depends only on the core phase of J, which the read delay sets. The smallest latest-node figure adds 3.125, 56.25, 75 and 20.83 ns, and the largest adds 3.125, 75, 75 and 25 ns.

The later change moves the record to J+11. The earliest frame then takes at most 228.1 ns, which is within the 237.5 ns target.

The node clocks have a fixed phase to the bunch clock through the machine clock, and the link clock is aligned to the bunch phase after every PLL lock. The read delay is a register whose master copy is applied again after a core reset, so every stage above is the same after every reset of the bunch, core, link or node domains. Note that an Ethernet reset returns the read delay to its default of 20, so you must write it again after one, or the latency changes.

Measured latency
----------------

The top-level testbench measures every good record from pin to pin, with the cell models and without any pad or board delay. ``make tb-full`` runs the cases ``latency_0`` to ``latency_7`` of ``tests/cases/full.list``, which put the latest node at its worst phase and move it across its margin in steps of 1.5625 ns, with the other nodes spread up to 37.5 ns earlier. The figures below are taken from ``runs/tb/README.md``.

.. list-table::
   :header-rows: 1

   * - Case
     - Latest node
     - Earliest node
     - Target
   * - ``latency_0``
     - 167,583 ps (13.41 cycles)
     - 205,083 ps (16.41 cycles)
     - 237,500 ps (19 cycles)
   * - ``latency_7``
     - 156,646 ps (12.53 cycles)
     - 194,146 ps (15.53 cycles)
     - 237,500 ps (19 cycles)

The measured figures agree with the stages. With the default read delay of 20, J is in core phase 0, and 167.583 ns less 3.125 ns, 75 ns and 20.83 ns leaves 68.6 ns for the second stage, inside its range. The ``relock`` case restarts the system PLL 20 times with the link divider starting in a random phase and finds every node's latency identical to the picosecond.

The input buffer, the ``DELAYF`` insertion delay, the output buffer and the board traces are not in these figures. Together they must stay below 32.4 ns, the gap between the worst measured figure and the target.
