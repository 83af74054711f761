Top-level ports
===============

The top level is ``merger_top``. Every user bank runs at 2.5 V. The pin of every bit, with its bank and pin function, is given in the pin table of the specification (chapter on clocks, pins and banks), which ``scripts/pin_plan.py`` generates together with ``constraints/merger.lpf``.

Port list
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - I/O standard
     - Pins
     - Clock
     - Description
   * - ``bunch_clk``
     - input
     - 1
     - LVDS
     - W25 and W24, bank 3
     - itself
     - 40 MHz bunch clock into the system PLL, on-chip 100 ohm termination
   * - ``eth_osc``
     - input
     - 1
     - LVCMOS25
     - A2, bank 0
     - itself
     - 25 MHz oscillator into the Ethernet PLL
   * - ``node_line[79:0]``
     - input
     - 80
     - SSTL18_I
     - banks 6, 7, 3 and 2
     - ``node_clk[n]``
     - lines of nodes 0 to 4, line l of node n on bit 16n + l, 160 Mb/s double data rate
   * - ``node_line[127:80]``
     - input
     - 48
     - LVCMOS25
     - banks 0 and 1
     - ``node_clk[n]``
     - lines of nodes 5 to 7, as above
   * - ``node_clk[4:0]``
     - input
     - 5
     - SSTL18_I
     - PCLKT pins, banks 6, 7, 3 and 2
     - itself
     - forwarded 80 MHz clocks of nodes 0 to 4, edges centred in the half-words
   * - ``node_clk[7:5]``
     - input
     - 3
     - LVCMOS25
     - PCLKT pins, banks 0 and 1
     - itself
     - forwarded clocks of nodes 5 to 7
   * - ``link_data[15:0]``
     - output
     - 16
     - LVDS
     - A pins of true LVDS pairs, banks 2 and 3
     - ``eclk``
     - output link lanes at 480 Mb/s, lane k carries R[12k+11:12k], R[12k] first
   * - ``link_clk``
     - output
     - 1
     - LVDS
     - V24, bank 3
     - ``eclk``
     - clock lane, six ones and six zeros per crossing, first one beside R[12k]
   * - ``rgmii_rxc``
     - input
     - 1
     - LVCMOS25
     - A12 (PCLKT0_0), bank 0
     - itself
     - RGMII receive clock, 125 MHz
   * - ``rgmii_rx_ctl``
     - input
     - 1
     - LVCMOS25
     - bank 0
     - ``rgmii_rxc``
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_rxd[3:0]``
     - input
     - 4
     - LVCMOS25
     - bank 0
     - ``rgmii_rxc``
     - receive data, bits 3:0 on the rising edge and 7:4 on the falling edge
   * - ``rgmii_txc``
     - output
     - 1
     - LVCMOS25
     - bank 0
     - ``clk_eth_tx90``
     - RGMII transmit clock, 90 degrees behind the data
   * - ``rgmii_tx_ctl``
     - output
     - 1
     - LVCMOS25
     - bank 0
     - ``clk_eth``
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - ``rgmii_txd[3:0]``
     - output
     - 4
     - LVCMOS25
     - bank 0
     - ``clk_eth``
     - transmit data, bits 3:0 on the rising edge and 7:4 on the falling edge
   * - ``mdc``
     - output
     - 1
     - LVCMOS25
     - D5, bank 0
     - ``clk_eth``
     - MDIO clock, 1.95 MHz
   * - ``mdio``
     - inout
     - 1
     - LVCMOS25
     - A4, bank 0
     - ``clk_eth``
     - MDIO data
   * - ``phy_reset_n``
     - output
     - 1
     - LVCMOS25
     - AA24, bank 4
     - ``clk_eth``
     - PHY reset, active low, held during the start-up hold and by ``PHY_CONTROL``
   * - ``accept``
     - input
     - 1
     - LVCMOS25
     - AA22, bank 4
     - ``clk_bunch``
     - level-1 accept, sampled on the rising edge, one accept for every bunch-clock cycle in which it is high
   * - ``bcr``
     - input
     - 1
     - LVCMOS25
     - AA23, bank 4
     - ``clk_bunch``
     - bunch-counter reset, sampled on the rising edge
   * - ``board_reset_n``
     - input
     - 1
     - LVCMOS25
     - AB24, bank 4
     - asynchronous
     - board reset, active low, resets both PLLs and every domain. The board starts from its configuration without it, because every setting and every reset synchronizer starts from its reset value (see start-up under resets)
   * - ``led[3:0]``
     - output
     - 4
     - LVCMOS25
     - bank 4
     - asynchronous
     - status, high while true: bit 3 core out of reset, bit 2 link aligned, bit 1 system PLL locked, bit 0 Ethernet PLL locked

The RGMII pad timing budget is given with the Ethernet port in the specification, and the link lane format with the output record. Record layout 2 and the forward-excluded sums add no port. The host selects them through register unit 2, and the link lanes carry either layout in the same 192 bits.

Parameter
---------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Description
   * - ``WINDOW_CYCLES``
     - 125000
     - Ethernet cycles per clock-monitor window (1 ms). The top-level testbench sets 2500 (20 us) to shorten qualification.
