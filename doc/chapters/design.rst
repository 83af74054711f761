Design
======

The merger board sits between eight time-multiplexed processor nodes of the level-1 calorimeter trigger and the central trigger. Each node takes every eighth bunch crossing and sends the board one 512-bit frame for it, spread over the following eight crossings. The board puts the frames back in crossing order, calibrates and sorts the twelve jets of each crossing, forms the jet and tower sums and the two missing sums, and sends a 192-bit record per crossing to the central trigger. On every accept it ships the frame and the record of the accepted crossing to the host over gigabit Ethernet, which also carries the register bus. The device is an LFE5U-85F, speed grade 7, in the CABGA554 package, and the board has no external memory.

Data flow
---------

A crossing passes through these stages:

1. Each node drives 16 lines at 160 Mb/s with a forwarded 80 MHz clock. Its receiver captures the lines in the node clock, finds the frame boundary by the CRC, checks every frame and writes it with a tag into a small alignment buffer.
2. The event aligner reads the buffer of the node that carries each crossing at a fixed time after the crossing, set by the read-delay register, and streams the frame into the core. A node that stops, fails its CRC or arrives late gives a flagged empty frame and never moves this read time.
3. The core calibrates the jets from the calibration table, sorts them, forms HT, ET and the jet and tower vectors, and runs both missing vectors and their forward-excluded variants through a CORDIC. It hands one record per crossing to the output link, in the record layout that the host has set.
4. The output link sends the record on 16 LVDS lanes and a clock lane at 480 Mb/s. The readout pipeline keeps every crossing's frame and record, and an accept copies its crossing into a datagram for the Ethernet port.
5. The Ethernet port sends the readout datagrams and executes register requests from the host on every unit.

The aligner hands the core each event in four steps, two core cycles apart from one event to the next. J is the core cycle in which the jets of a crossing are presented.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Signals
   * - J
     - ``ev_jets_valid``, ``ev_jets[347:0]``, ``ev_test``
   * - J+2
     - ``ev_sums_valid``, ``ev_towers[81:0]``
   * - J+4 and J+5
     - ``ev_forward_x[13:0]``, ``ev_forward_y[13:0]``, ``ev_forward_saturated``
   * - J+6
     - ``ev_verdict_valid``, ``ev_good``, ``ev_frame[511:0]``, ``ev_bcn[11:0]``

The aligner drives ``ev_bcn`` in cycle J only, and J and J+6 of two events always coincide, so ``merger_top`` delays it by six core cycles before it reaches the core. The aligner adds the forward fields of F[493:442] as word 15 enters its frame assembly register. ``ev_forward_x`` is fExA + fExB and ``ev_forward_y`` is fEyA + fEyB, each a 14-bit signed sum, and ``ev_forward_saturated`` is set when any of the four fields is -4096 or 4095. All three come from registers and are held for the two cycles of the event. The core returns the record in cycle J+11:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Signals
   * - J+7 to J+9
     - ``rec_ahead[2:0]``, the valid bits of the event pipeline: bit 0 in J+9, bit 1 in J+8 and bit 2 in J+7 announce ``rec_valid`` in J+11
   * - J+11
     - ``rec_valid``, ``rec_data[191:0]``, ``rec_bcn[11:0]``, ``rec_frame[511:0]``, ``rec_layout`` (1 for layout 2), all but ``rec_valid`` held for two cycles

Clock domains
-------------

The board has six kinds of clock domain. The bunch, core and link clocks come from the system PLL and keep a fixed phase to each other. The node clocks and the Ethernet receive clock come from outside with unknown phase. The Ethernet clock has its own oscillator, so the register bus and the clock monitors keep running while the bunch clock is absent.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset
     - Logic
   * - bunch
     - ``clk_bunch``
     - ``rst_bunch``
     - crossing and orbit counters, accept and bunch-counter reset sampling
   * - core
     - ``clk_core``
     - ``rst_core``
     - event aligner, core, readout pipeline and copy engine, write side of the readout FIFO. The core's record layout and forward mask are under ``rst_core_board``, which only the board reset asserts.
   * - link
     - ``clk_link`` and ``eclk``
     - ``rst_link``
     - record capture and serializer. The link's copy of the record layout is under ``rst_link_board``, which only the board reset asserts.
   * - node n (n = 0 to 7)
     - ``clk_node[n]``
     - ``node_arst[n]``
     - line delays and capture, receiver, alignment buffer writes, spy and playback
   * - Ethernet
     - ``clk_eth`` and ``clk_eth_tx90``
     - ``rst_eth``
     - MAC, IPv4 and UDP, register engine, master copy of every host setting, clock monitors, reset generation
   * - Ethernet receive
     - ``clk_eth_rx``
     - ``rst_eth``, synchronized to RXC
     - RGMII receive capture, write side of the receive FIFO

Every data transfer between two domains goes through one of the crossings listed in the chapter on clock crossings, and each reset is described in the chapter on resets.
