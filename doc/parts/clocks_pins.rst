Clocks, pins and banks
======================

The board runs from two references. The 40 MHz bunch clock enters bank 3 as an LVDS pair and feeds the system PLL, which makes the bunch, core and edge clocks in one phase. A local 25 MHz oscillator feeds the Ethernet PLL, so the register bus stays up while the bunch clock is absent. The eight node clocks and the RGMII receive clock come in on clock pins beside their data.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
   * - ``clk_bunch``
     - 40 MHz
     - system PLL CLKOS2
     - global
   * - ``clk_core``
     - 80 MHz
     - system PLL CLKOS
     - global
   * - ``eclk``
     - 240 MHz
     - system PLL CLKOP through ECLKBRIDGECS and one ECLKSYNCB
     - edge, banks 2 and 3
   * - ``clk_link``
     - 120 MHz
     - CLKDIVF of ``eclk``, divide by 2
     - global
   * - ``clk_node[7:0]``
     - 80 MHz, any phase
     - ``node_clk[n]`` on a PCLKT pin of the node's bank
     - global, eight
   * - ``clk_eth``
     - 125 MHz
     - Ethernet PLL CLKOP
     - global
   * - ``clk_eth_tx90``
     - 125 MHz, 90 degrees
     - Ethernet PLL CLKOS
     - global
   * - ``clk_eth_rx``
     - 125 MHz
     - ``rgmii_rxc`` on PCLKT0_0
     - global

The design uses 14 of the 16 global clocks. Each of them passes through its own DCCA (five in ``clock_gen`` and nine in ``merger_top``). Resets and enables never pass through a DCCA, so they stay on general routing. Note that nextpnr can still promote a high-fanout reset to one of the two free globals by itself. You should read the ``Promoting globals`` lines of the place-and-route log after a run, and every promoted net there must be a clock.

PLL settings
~~~~~~~~~~~~

Both PLLs take their feedback from CLKOP. A CPHASE of DIV - 1 is phase zero. Each FPHASE step is one eighth of a VCO cycle.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Output
     - DIV
     - CPHASE
     - FPHASE
     - Result
   * - system
     - 40 MHz
     - 1
     - 6
     - 480 MHz
     - CLKOP
     - 2
     - 1
     - 0
     - 240 MHz, 0 degrees
   * -
     -
     -
     -
     -
     - CLKOS
     - 6
     - 5
     - 0
     - 80 MHz, 0 degrees
   * -
     -
     -
     -
     -
     - CLKOS2
     - 12
     - 11
     - 0
     - 40 MHz, 0 degrees
   * - Ethernet
     - 25 MHz
     - 1
     - 5
     - 625 MHz
     - CLKOP
     - 5
     - 4
     - 0
     - 125 MHz, 0 degrees
   * -
     -
     -
     -
     -
     - CLKOS
     - 5
     - 5
     - 2
     - 125 MHz, 90 degrees

The 90 degree output is 1.25 VCO cycles (2.0 ns) late. The rising edges of the bunch, core and edge clocks coincide at every bunch-clock rising edge, so one crossing is 2 core cycles, 3 link cycles and 6 edge-clock cycles.

The system PLL restarts by itself. When it has been unlocked for 2^21 Ethernet cycles (16.8 ms), ``clock_gen`` asserts its RST input for the last 16 of them and starts counting again. The board reset (``board_reset_n`` low) resets both PLLs.

Edge clock
~~~~~~~~~~

One ECLKSYNCB behind the ECLKBRIDGECS drives the edge clock of both right-hand banks, and nextpnr promotes it to ECLK0 of bank 2 and of bank 3. Every ODDRX2F of the link therefore uses the same edge clock in the same phase. A second ECLKSYNCB behind the bridge cannot be placed, because nextpnr has one bridge synchronizer site for it.

Link clock alignment
~~~~~~~~~~~~~~~~~~~~

CLKDIVF can leave reset on either edge-clock phase. The specified phase puts a rising edge of ``clk_link`` on every rising edge of ``clk_bunch``, so link cycle 0 of a crossing starts at the bunch-clock edge. ``clock_gen`` finds and keeps this phase after every lock of the system PLL:

1. The core domain takes a bunch-clock toggle on every falling core edge, half a core cycle clear of the bunch edges. It samples that copy and a link-clock toggle on both rising core edges of a crossing. The sampled bunch toggle moves at the second core edge, which marks it.
2. In the specified phase both core edges of a crossing see the same link toggle value, and in the other phase they see different values.
3. After 64 core cycles of settling, three wrong verdicts in a row pulse ALIGNWD for one core cycle. The divider slips by one edge-clock cycle and the settling starts again.
4. Sixteen right verdicts in a row assert ``link_aligned``. Three wrong verdicts drop it and slip again. The core reset of ``clock_gen`` clears it asynchronously, so it drops with the lock loss even though the core clock stops with the PLL.

The link domain is held in reset through the first half of every settling time, and ``timing_control`` holds ``rst_link`` until ``link_aligned`` is asserted. Alignment therefore takes 64 core cycles and 16 crossings (1.2 us) after lock, or about twice that with a slip.

The verdict relies on one timing assumption. In the specified phase the mid-crossing core edge lies one edge-clock cycle (4.17 ns) after a link edge. The check works while the insertion delay of ``clk_link`` behind ``clk_core`` stays above zero and below 4.17 ns less the flip-flop setup time and the route. The same margin applies to ``link_phase``, which the link domain counts from the crossing mark and which is 0 in the link cycle that starts at a bunch-clock rising edge.

.. list-table::
   :header-rows: 1

   * - Port of ``clock_gen``
     - Direction
     - Domain
     - Description
   * - ``bunch_clk``
     - in
     - pad
     - bunch clock, 40 MHz
   * - ``eth_osc``
     - in
     - pad
     - oscillator, 25 MHz
   * - ``board_reset``
     - in
     - async
     - resets both PLLs, active high
   * - ``clk_bunch``, ``clk_core``, ``eclk``, ``clk_link``, ``clk_eth``, ``clk_eth_tx90``
     - out
     -
     - clocks of the table above
   * - ``sys_pll_locked``, ``eth_pll_locked``
     - out
     - async
     - PLL LOCK outputs
   * - ``link_aligned``
     - out
     - ``clk_core``
     - the link clock has the specified phase
   * - ``link_phase[1:0]``
     - out
     - ``clk_link``
     - 0, 1, 2 within the crossing, 0 in the link cycle that starts at a bunch-clock rising edge

Pin and bank plan
-----------------

The plan is kept in ``scripts/pin_plan.py``, which reads the pin functions from the Trellis I/O database (``$TRELLIS_DB/ECP5/LFE5U-85F/iodb.json``). It writes ``constraints/merger.lpf`` and the tables of this section. You change the plan in the script and run it again. ``scripts/pin_plan.py --check`` fails if either output is out of date.

Every user bank runs at 2.5 V. The link lanes use the A pin of a true LVDS pair in banks 2 and 3, and the complementary pin is left to the pair. Each node's clock is on a PCLKT pin of its bank and its 16 lines are on the nearest free pins of that bank. The bunch clock pair is on the PLL input of the lower right PLL (W25, W24) with the on-chip 100 ohm termination. The oscillator is on the PLL input A2 and ``rgmii_rxc`` on PCLKT0_0. The VREF pins of banks 2, 3, 6 and 7 are never used as I/O.

Nodes 0 to 4 (banks 2, 3, 6 and 7) use SSTL18_I receivers against the board VREF. This is the backplane scheme of the CMX prototype review (Common Merger eXtended module Prototype Review, section 3.2, Backplane Inputs), in which the VREF pins of every bank with processor inputs are fed from an adjustable supply of 1.25 V and the inputs swing from 0 to 2.5 V. Nodes 5 to 7 use LVCMOS25 receivers in banks 0 and 1, which have no VREF pin (see the known issues).

The LPF is arranged by clock and interface. It locates every port, gives its I/O standard, and sets the frequency of every clock port and every PLL and divider output.

.. pin plan start
   Generated by scripts/pin_plan.py, do not edit by hand.

Banks
~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Pins
     - VREF pin
     - Used
     - Reserved
     - Spare
     - VCCIO (V)
   * - 0
     - 32
     - none
     - 32
     - 0
     - 0
     - 2.5
   * - 1
     - 40
     - none
     - 34
     - 0
     - 6
     - 2.5
   * - 2
     - 32
     - H22
     - 24
     - 8
     - 0
     - 2.5
   * - 3
     - 48
     - N25
     - 28
     - 12
     - 8
     - 2.5
   * - 4
     - 14
     - none
     - 8
     - 0
     - 6
     - 2.5
   * - 6
     - 48
     - N2
     - 34
     - 1
     - 13
     - 2.5
   * - 7
     - 32
     - H5
     - 17
     - 1
     - 14
     - 2.5
   * - 8
     - 13
     - none
     - 0
     - 0
     - 13
     - config

Reserved pins are the VREF pins of banks 2, 3, 6 and 7 and the complementary pins of the LVDS pairs.

Referenced banks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Pins
     - Link pins
     - Bunch clock pins
     - Left after VREF
     - Whole nodes
   * - 2
     - 32
     - 14
     - 0
     - 17
     - 1
   * - 3
     - 48
     - 20
     - 2
     - 25
     - 1
   * - 6
     - 48
     - 0
     - 0
     - 47
     - 2
   * - 7
     - 32
     - 0
     - 0
     - 31
     - 1

The four banks hold 5 whole nodes of 17 pins. Each of them runs at VCCIO 2.5 V with BANK.VREF on, and its node inputs use SSTL18_I against the board VREF. nextpnr's bank rule says otherwise, and the flow sets these banks after routing (see Bank VREF setting).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Function
     - Bank
     - I/O standard
     - VCCIO (V)
     - VREF pin
   * - ``link_data[0]``
     - C25
     - URC_GPLL0T_IN, pair C26
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[1]``
     - D23
     - A, pair D24
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[2]``
     - D25
     - A, pair E26
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[3]``
     - F25
     - A, pair F26
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[4]``
     - F22
     - A, pair F23
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[5]``
     - J21
     - A, pair K21
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[6]``
     - K22
     - GR_PCLK2_1, pair J23
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[7]``
     - K25
     - GR_PCLK3_0, pair J26
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[8]``
     - L25
     - A, pair M26
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[9]``
     - P23
     - A, pair P22
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[10]``
     - R23
     - A, pair T22
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[11]``
     - V23
     - A, pair U22
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[12]``
     - W23
     - A, pair V21
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[13]``
     - T24
     - A, pair U24
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[14]``
     - P25
     - A, pair P26
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[15]``
     - V26
     - A, pair U25
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_clk``
     - V24
     - A, pair W26
     - 3
     - LVDS
     - 2.5
     - -
   * - ``bunch_clk``
     - W25
     - LRC_GPLL0T_IN, pair W24
     - 3
     - LVDS
     - 2.5
     - -
   * - ``eth_osc``
     - A2
     - ULC_GPLL1T_IN
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxc``
     - A12
     - PCLKT0_0
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rx_ctl``
     - C8
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxd[0]``
     - B8
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxd[1]``
     - A9
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxd[2]``
     - A8
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxd[3]``
     - A6
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txc``
     - A5
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_tx_ctl``
     - B6
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txd[0]``
     - C6
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txd[1]``
     - D6
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txd[2]``
     - E6
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txd[3]``
     - C5
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``mdc``
     - D5
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``mdio``
     - A4
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``accept``
     - AA22
     - A
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``bcr``
     - AA23
     - B
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``board_reset_n``
     - AB24
     - A
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``phy_reset_n``
     - AA24
     - B
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``led[0]``
     - AB25
     - A
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``led[1]``
     - AA25
     - B
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``led[2]``
     - AE25
     - A
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``led[3]``
     - AD25
     - B
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``node_clk[0]``
     - H3
     - PCLKT6_1
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_clk[1]``
     - H2
     - PCLKT6_0
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_clk[2]``
     - N6
     - PCLKT7_0
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_clk[3]``
     - H25
     - PCLKT3_0
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_clk[4]``
     - N21
     - PCLKT2_0
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_clk[5]``
     - E11
     - PCLKT0_1
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_clk[6]``
     - D13
     - PCLKT1_0
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_clk[7]``
     - E13
     - PCLKT1_1
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[0]``
     - J3
     - PCLKC6_1
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[1]``
     - H1
     - PCLKC6_0
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[2]``
     - K2
     - GR_PCLK6_0
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[3]``
     - J1
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[4]``
     - K3
     - GR_PCLK6_1
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[5]``
     - L3
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[6]``
     - L2
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[7]``
     - M1
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[8]``
     - K1
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[9]``
     - L1
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[10]``
     - N1
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[11]``
     - N3
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[12]``
     - M3
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[13]``
     - P4
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[14]``
     - P5
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[15]``
     - P6
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[16]``
     - N4
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[17]``
     - R4
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[18]``
     - T5
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[19]``
     - R6
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[20]``
     - T4
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[21]``
     - V4
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[22]``
     - U5
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[23]``
     - U6
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[24]``
     - U4
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[25]``
     - W4
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[26]``
     - V6
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[27]``
     - W5
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[28]``
     - W6
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[29]``
     - T3
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[30]``
     - U3
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[31]``
     - R3
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[32]``
     - K4
     - PCLKT7_1
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[33]``
     - L4
     - PCLKC7_1
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[34]``
     - N5
     - PCLKC7_0
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[35]``
     - K5
     - GR_PCLK7_1
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[36]``
     - J4
     - B
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[37]``
     - M6
     - GR_PCLK7_0
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[38]``
     - M4
     - D
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[39]``
     - J6
     - A
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[40]``
     - K6
     - B
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[41]``
     - H4
     - C
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[42]``
     - L5
     - D
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[43]``
     - F5
     - A
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[44]``
     - F4
     - B
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[45]``
     - H6
     - D
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[46]``
     - F2
     - A
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[47]``
     - F1
     - B
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[48]``
     - H24
     - PCLKT3_1
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[49]``
     - J24
     - PCLKC3_1
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[50]``
     - H26
     - PCLKC3_0
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[51]``
     - K24
     - GR_PCLK3_1
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[52]``
     - L24
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[53]``
     - K26
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[54]``
     - L26
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[55]``
     - N26
     - A
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[56]``
     - N24
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[57]``
     - M24
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[58]``
     - P21
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[59]``
     - N23
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[60]``
     - R21
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[61]``
     - T23
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[62]``
     - U21
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[63]``
     - U23
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[64]``
     - K23
     - PCLKT2_1
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[65]``
     - L23
     - PCLKC2_1
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[66]``
     - N22
     - PCLKC2_0
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[67]``
     - M21
     - GR_PCLK2_0
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[68]``
     - M23
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[69]``
     - H23
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[70]``
     - L22
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[71]``
     - H21
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[72]``
     - E23
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[73]``
     - F24
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[74]``
     - E24
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[75]``
     - D26
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[76]``
     - B26
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[77]``
     - B24
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[78]``
     - C23
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[79]``
     - C24
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[80]``
     - D11
     - PCLKC0_1
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[81]``
     - A13
     - PCLKC0_0
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[82]``
     - C11
     - GR_PCLK0_1
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[83]``
     - B11
     - GR_PCLK0_0
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[84]``
     - A10
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[85]``
     - A11
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[86]``
     - C10
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[87]``
     - B10
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[88]``
     - E10
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[89]``
     - D10
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[90]``
     - D9
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[91]``
     - C9
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[92]``
     - E8
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[93]``
     - D8
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[94]``
     - B4
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[95]``
     - A3
     - ULC_GPLL1C_IN
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[96]``
     - D14
     - PCLKC1_0
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[97]``
     - E14
     - PCLKC1_1
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[98]``
     - C13
     - GR_PCLK1_0
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[99]``
     - C14
     - GR_PCLK1_1
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[100]``
     - B13
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[101]``
     - B14
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[102]``
     - A14
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[103]``
     - A15
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[104]``
     - D16
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[105]``
     - E16
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[106]``
     - B16
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[107]``
     - C16
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[108]``
     - A16
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[109]``
     - A17
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[110]``
     - B17
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[111]``
     - C17
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[112]``
     - D17
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[113]``
     - E17
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[114]``
     - C18
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[115]``
     - D18
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[116]``
     - E19
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[117]``
     - D19
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[118]``
     - C19
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[119]``
     - B19
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[120]``
     - A18
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[121]``
     - A19
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[122]``
     - A21
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[123]``
     - A22
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[124]``
     - B21
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[125]``
     - C21
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[126]``
     - D21
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[127]``
     - E21
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
.. pin plan end

Checking the pins
~~~~~~~~~~~~~~~~~

``scripts/check_pins.py`` reads the LPF, the port list of ``merger_top`` and the I/O database. It fails on any of these:

* a port without a pin or an I/O standard, or a constraint for a port that does not exist
* a pin outside the package, a pin used twice (the complementary pin of an LVDS pair counts as used), or a VREF pin used as I/O
* a node clock off the PCLK pins of its own bank, or a node line in another bank than its clock
* an LVDS output that is not the A pin of a pair in bank 2 or 3
* a referenced standard outside banks 2, 3, 6 and 7, or a node input in those banks without one
* two I/O voltages in one bank, or a standard whose VCCIO is not the board's 2.5 V (referenced inputs and LVDS inputs do not set the bank voltage and are not counted)
* a clock without its FREQUENCY, or with a wrong one
* the bunch clock or the oscillator off a PLL input pin, or ``rgmii_rxc`` off a PCLK pin
* any LPF statement it cannot parse

``scripts/test_pins.sh`` runs it on the committed LPF and on the broken copies that the edits in ``tests/cases/pins/`` make from it. Each copy must fail with its own message.

Bank VREF setting
~~~~~~~~~~~~~~~~~

Banks 2, 3, 6 and 7 run at VCCIO 2.5 V with BANK.VREF on, and every node input in them uses the SSTL18_I receiver against the board VREF. nextpnr's bank rule says otherwise. It takes the VCCIO of a bank with SSTL18_I inputs to be 1.8 V, so it writes banks 6 and 7 as 1V8 and refuses banks 2 and 3, where the link drivers need 2.5 V (``incompatible IO voltages 1V8 and 2V5 on bank 2``). The ECP5 has no 2.5 V referenced standard (``ecppack`` refuses INPUT_SSTL25_I). The Trellis database, however, encodes BANK.VCCIO, BANK.VREF and the input type of each PIO as separate settings, so the flow sets them itself:

1. ``mk/top.mk`` derives ``merger_pnr.lpf`` in the build folder from ``constraints/merger.lpf``, with every SSTL18_I input changed to LVCMOS25 and PULLMODE=NONE. nextpnr packs, places and routes with this copy.
2. ``scripts/vref_config.py`` edits nextpnr's text configuration (``--textcfg``) before ``ecppack``. It reads the committed LPF for the referenced inputs and the Trellis I/O database and tile grid for their tiles.

.. list-table::
   :header-rows: 1

   * - Setting
     - Tiles
     - Written by nextpnr
     - After ``vref_config.py``
   * - ``PIOx.BASE_TYPE`` of each node input
     - the PIO tile (PICL1 or PICR1, one row below the pin) and the PIC tile beside it
     - INPUT_LVCMOS25
     - INPUT_SSTL18_I
   * - ``PIOx.HYSTERESIS`` of each node input
     - PIO tile
     - ON
     - removed
   * - ``PIOx.PULLMODE`` of each node input
     - PIO tile
     - NONE
     - NONE
   * - ``PIOx.BASE_TYPE`` and ``PIOx.PULLMODE`` of the VREF pin
     - PIO tile of the VREF pin
     - not written
     - OUTPUT_SSTL18_I and NONE
   * - ``BANK.VCCIO``
     - BANKREF2, 3, 6 and 7
     - 2V5 in banks 2 and 3, not written in banks 6 and 7
     - 2V5
   * - ``BANK.DIFF_REF``
     - same
     - ON in banks 2 and 3 (LVDS)
     - ON
   * - ``BANK.VREF``
     - same
     - not written
     - ON

These are the words that nextpnr itself writes for an SSTL18_I input in a 1.8 V bank, with 2V5 in place of 1V8. ``scripts/test_vref.sh`` checks this on the small design in ``tests/cases/vref``. It places and routes the design once with SSTL18_I in 1.8 V banks and once through the step, and the two configurations must be identical apart from the BANK.VCCIO value. The step refuses a configuration in which a referenced input is not INPUT_LVCMOS25, a VREF pin is in use or a bank has another VCCIO than 2V5, and then writes nothing.

``scripts/check_vref.py`` reads the unpacked image (``ecpunpack`` of the packed bitstream) and the committed LPF. It fails unless each of banks 2, 3, 6 and 7 has BANK.VCCIO 2V5 and BANK.VREF ON, every port of the bank other than LVDS has a referenced standard in the LPF, and the PIO tiles of these inputs and of the VREF pin hold exactly the input-type bits of INPUT_SSTL18_I and OUTPUT_SSTL18_I. With ``--banks`` you can name the banks yourself.

The check compares bits because the names that ``ecpunpack`` prints are not reliable here. The PIO tile gives every referenced input standard (SSTL18, SSTL15, SSTL135 and HSUL12, classes I and II) the same bits, so the image shows a referenced receiver but not which one, and the threshold comes from the VREF voltage. Where two referenced inputs share a pin pair, ``ecpunpack`` names the first one INPUT_SUBLVDS and leaves one bit as unknown, and it names the VREF pin setting OUTPUT_SSTL18D_I. Note also that OUTPUT_SSTL18_I of the VREF pin has the same bits in that tile as OUTPUT_LVCMOS25. The step copies this setting from nextpnr as it is.

``scripts/test_vref.sh`` also packs the small design without the step and requires ``check_vref.py`` to reject it, and it requires nextpnr to refuse the board LPF as it stands. If a later nextpnr accepts it, the test fails, and you should check whether the step is still needed.

The following are assumed and must be confirmed from the ECP5 data sheet before the board is built:

* the SSTL18_I input receiver works at VCCIO 2.5 V
* the VREF input range of banks 2, 3, 6 and 7 covers the board VREF, which is 1.25 V and adjustable by 0.5 V either way in the reference design

Implementation flow
-------------------

The flow is in ``mk/top.mk``. Each stage is rebuilt when the content of its inputs or its command changes, because ``scripts/run_stage.sh`` keeps a hash of both beside the output.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``pins``
     - ``pin_plan.py --check``, ``check_pins.py``, ``test_pins.sh`` and ``test_vref.sh``
   * - ``synth``
     - yosys ``read_slang`` of ``rtl/files.f`` and ``synth_ecp5 -nowidelut``
   * - ``pack-check``
     - ``nextpnr-ecp5 --pack-only`` with the derived LPF, for CI
   * - ``pnr``
     - ``nextpnr-ecp5 --placer static --no-route`` with the derived LPF on ``SEED`` (1 by default), nextpnr's routing of the placed netlist, ``timing_report.py``, a further nextpnr run of ``route_crossings.py`` on the routed netlist with ``check_crossings.py`` and ``check_input_window.py``, one of ``route_boundary.py`` with ``check_boundary_routes.py``, and the placement picture
   * - ``bitstream``
     - the run of ``pnr`` on ``SEED``, then ``vref_config.py``, ``ecppack``, ``ecpunpack`` and ``check_vref.py``. The routed design is packed even when it misses timing.
   * - ``pnr-seeds``
     - seeds 1 to 4 side by side, one core each, and a summary
   * - ``boundary-routes``
     - ``route_boundary.py`` and ``check_boundary_routes.py`` again on the routed seeds 1 to 4 in the build folder. A seed without ``routed.json`` fails.

``scripts/timing_report.py`` reads the JSON report and the log of one run. It fails when a clock of the design is missing from the report (a clock that the log names as having no interior paths is listed as such), was constrained below its target or misses it, when the log has no final timing section, or when the log shows a hold violation. ``pnr-seeds`` fails unless seed 1 and at least one other seed meet every clock.

``constraints/route_boundary.py`` times the register bus route of the input subsystem on the routed netlist, with the same routed and cell delays as ``route_crossings.py`` (both take them from ``constraints/routed_timing.py``). For each node unit it writes the worst clk_eth register-to-register path of every hop, from the boundary request registers through the three request stages to the node unit's request registers, from the node unit's status flag to the first stage, and from the node unit's answer through the two answer stages and the merge to the boundary answer. Each row holds the delay (clock-to-output, logic, routing and setup), its routed part and the path's start and end. The script stops when a stage's flip-flops are not found by name or a hop has no path. ``scripts/check_boundary_routes.py`` fails a hop over the 8 ns clk_eth period (``constraints/boundary_routes.tsv``), a missing node or hop, an unparsed line, and a worst hop longer than nextpnr's own worst clk_eth path in ``report.json``. The figures of run 20 are in ``runs/input/README.md``.

nextpnr places in one process, which writes the placed netlist (``placed.json``), and routes it in a second process. On the release 2.0 placements router1 took 1,631 to 2,306 s from the saved netlist, against 1,936 to 7,834 s in the process that placed (``runs/pnr/README.md``, runs 15 and 18). The second process takes the router from the settings saved with the placement, so ``--router $(ROUTER)`` is given to the first. It also no longer derives the clocks behind the DCCAs from their pins, so ``constraints/route_clocks.lpf`` constrains the node clocks and ``clk_eth_rx`` again, and ``timing_report.py`` fails a clock that is constrained below its target. Every run prints the wall time of both processes in a ``pnr_time:`` line, which ``scripts/timed.sh`` keeps beside the outputs, so a stage found up to date shows the time of the run that built it. The summary of ``pnr-seeds`` names every seed that takes more than an hour for both, or that has no time. This is reported and does not fail the target, because the time depends on the load of the build host. ``ROUTER`` selects nextpnr's router (router1 by default, router2 does not converge on this design).

Outputs go to ``build/top``, or to the ``top`` folder under ``BUILD`` when you set it. ``PRE_PLACE`` names the pre-placement script given to nextpnr (``constraints/core_dsp.py`` by default).

Known issues
------------

**Referenced inputs for five nodes only.** Banks 2, 3, 6 and 7 are the only banks with a VREF pin. After the VREF pins, the 17 link pairs and the bunch clock pair, they hold five whole nodes of 17 pins (see the table of referenced banks above). The requirement that every node uses a referenced standard cannot hold for eight nodes on this package, so nodes 5 to 7 are in banks 0 and 1 on LVCMOS25.

**Referenced banks outside nextpnr's rule.** nextpnr does not accept a referenced input in a 2.5 V bank, so the node inputs of banks 2, 3, 6 and 7 are placed and routed as LVCMOS25 and ``vref_config.py`` sets the referenced receivers, the VREF pins and the bank settings before packing (see Bank VREF setting). The I/O type does not change nextpnr's result. On one netlist, seed 1 gave a byte-identical timing report with nodes 0 to 2 on SSTL18_I and with every node input placed as LVCMOS25 (``runs/vref/README.md``). The receiver's support at VCCIO 2.5 V and the VREF range are assumed until they are confirmed from the data sheet, and nothing has been checked on hardware.

**Hold checks.** nextpnr prints hold lines only when it finds a violation. The report has no hold section, so ``timing_report.py`` can only confirm that none were printed.
