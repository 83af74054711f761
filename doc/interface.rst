.. Generated from doc/parts and doc/chapters by doc/assemble.py.
   Do not edit by hand, edit the sources and run the script again.

======================
Merger board interface
======================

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

Registers
=========

The host reaches every register through the register protocol on UDP port 0x4D52. An operation carries a 24-bit address, of which bits 23:16 must be zero, bits 15:12 select the unit and bits 11:0 the 32-bit register within it. Each operation is answered with a status.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done, the answer carries the read data or the written data
   * - 1
     - unit in reset, or no answer within 1024 Ethernet cycles. The operation was not performed
   * - 2
     - bad address, a read-only or write-only register accessed the wrong way, a value out of range, or a unit that does not exist. The operation was not performed

A unit reports status 1 by answering with ``reg_error`` and ``reg_rdata`` = 1, and status 2 by ``reg_error`` with any other ``reg_rdata``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
     - Clock domains behind it
   * - 0
     - board and Ethernet port
     - Ethernet
   * - 1
     - timing and control
     - bunch, core, Ethernet
   * - 2
     - core, calibration table, record layout and forward mask
     - core, Ethernet
   * - 3
     - output link and readout
     - core, link, Ethernet
   * - 4
     - event aligner
     - core, Ethernet
   * - 5 to 7
     - none, every access gets status 2
     -
   * - 8 + n
     - node receiver n (n = 0 to 7)
     - node n, Ethernet

Every register is 32 bits wide. Bits that a table does not name read as 0 and are ignored on write. The reset value is the value after a board reset, and also the value at configuration. A register without a reset value is a status that follows its source.

Unit 0, board and Ethernet
--------------------------

Addresses are 32-bit word offsets within unit 0. A write to a read-only or unused offset, and a read of an unused offset, is answered with status 2.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Description
   * - 0x000
     - FIRMWARE_ID
     - R
     - 0x4D455247
     - firmware identifier
   * - 0x001
     - FIRMWARE_VERSION
     - R
     - 0x00020005
     - major version in bits 31:16, minor in 15:0
   * - 0x002
     - SCRATCH
     - RW
     - 0
     - free for the host
   * - 0x003
     - BOARD_MAC_HIGH
     - RW
     - 0x0200
     - board MAC address bits 47:32 in bits 15:0
   * - 0x004
     - BOARD_MAC_LOW
     - RW
     - 0x4D520001
     - board MAC address bits 31:0
   * - 0x005
     - BOARD_IP
     - RW
     - 0xC0A8010A
     - board IP address (192.168.1.10)
   * - 0x006
     - READOUT_MAC_HIGH
     - RW
     - 0
     - readout destination MAC bits 47:32 in bits 15:0
   * - 0x007
     - READOUT_MAC_LOW
     - RW
     - 0
     - readout destination MAC bits 31:0
   * - 0x008
     - READOUT_IP
     - RW
     - 0
     - readout destination IP address
   * - 0x009
     - READOUT_PORT
     - RW
     - 0x4D45
     - readout destination UDP port in bits 15:0
   * - 0x00A
     - READOUT_CONTROL
     - RW
     - 0
     - bit 0 enables readout datagrams
   * - 0x00B
     - PHY_CONTROL
     - RW
     - 0
     - bit 0 holds the PHY in reset. No frame reaches the board while bit 0 is set, so set and clear it within one REQUEST
   * - 0x00C
     - MDIO_COMMAND
     - RW
     - 0
     - a write starts an MDIO frame: bit 26 read, bits 25:21 PHY address, 20:16 register, 15:0 write data. Refused with status 2 while busy
   * - 0x00D
     - MDIO_STATUS
     - R
     - 0
     - bit 31 busy, bits 15:0 data of the last read
   * - 0x010
     - COUNT_RECEIVED
     - R
     - 0
     - frames with a good FCS addressed to the board or broadcast
   * - 0x011
     - COUNT_DROPPED
     - R
     - 0
     - frames to be answered that found no free slot, and frames over 1023 bytes
   * - 0x012
     - COUNT_FCS_ERRORS
     - R
     - 0
     - frames with a bad FCS or RX_ER
   * - 0x013
     - COUNT_REJECTED
     - R
     - 0
     - REJECT replies sent
   * - 0x014
     - COUNT_READOUT_SENT
     - R
     - 0
     - readout datagrams sent
   * - 0x015
     - COUNT_READOUT_DISCARDED
     - R
     - 0
     - readout payloads discarded (malformed or readout disabled)
   * - 0x016
     - SESSION
     - R
     - 0
     - ``issued`` in bits 31:16, ``current`` in bits 15:0
   * - 0x017
     - PORT_STATUS
     - R
     - 0x6
     - bit 0 a session is current, bit 1 start-up hold, bit 2 PHY in reset
   * - 0x018
     - COUNT_ECHO_DROPPED
     - R
     - 0
     - echo requests to the board IP dropped because both halves of the echo buffer held replies, the frame was over 1023 bytes, the datagram was a fragment or the ICMP checksum was wrong

The counters are 32 bits wide and wrap. MDC runs at 1.95 MHz (``clk_eth`` / 64), so an MDIO frame takes 32.8 us. A write to a setting takes effect one cycle after its request, before the answer, so the RESPONSE to a write of BOARD_MAC or BOARD_IP already carries the new source address. A write accepted in the last cycle before an Ethernet reset still lands, in the first cycle of the reset, although its answer is lost.

Unit 1, timing and control
--------------------------

Offsets are 32-bit word addresses within the unit. A write to a read-only or unused offset, of a BCN or latency of 3564 or more, or to ``DOMAIN_RESET`` with any of bits 31:12 set, is refused with status 2 and changes nothing. A read of the bunch counters while the bunch domain is in reset and until their first copy after it gets status 1 (unit in reset).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``BCN_OFFSET``
     - RW
     - 0
     - BCN loaded by the BCR, 0 to 3563
   * - 0x001
     - ``ACCEPT_LATENCY``
     - RW
     - 160
     - crossings between the accepted crossing and the accept, 0 to 3563
   * - 0x002
     - ``QUALIFY_WINDOWS``
     - RW
     - 2
     - bits 3:0, full windows in range before a clock is qualified
   * - 0x003
     - ``TOLERANCE_SHIFT``
     - RW
     - 6
     - bits 3:0, a window is in range within nominal ± (nominal >> shift)
   * - 0x004
     - ``DOMAIN_RESET``
     - RW
     - 0
     - Write: every bit set asserts its domain's reset alone for 64 Ethernet cycles (512 ns), then releases it through the domain's own synchronizer. Bits 7:0 node n, bit 8 bunch, bit 9 core, bit 10 link, bit 11 Ethernet receive. Bits 31:12 must be 0. A bit written while its hold runs starts the 64 cycles again. The write is answered with status 0 once the requested resets are asserted. Read: bits 11:0 are 1 while the hold of that domain runs.
   * - 0x008
     - ``STATUS``
     - R
     -
     - bit 0 Ethernet PLL locked, 1 system PLL locked, 2 link aligned, 3 system qualified, 4 BCN valid
   * - 0x009
     - ``CLOCK_PRESENT``
     - R
     -
     - bits 11:0 present, bits 27:16 qualified, by clock index
   * - 0x00A
     - ``UNLOCK_COUNT``
     - R
     - 0
     - system PLL lock losses
   * - 0x00B
     - ``BUNCH_COUNTERS``
     - R
     -
     - bits 31:16 orbit, bits 11:0 BCN, from the bunch domain
   * - 0x00C
     - ``BCR_ERRORS``
     - R
     - 0
     - BCRs that found the counter away from the offset. The first BCR after a bunch reset is not counted
   * - 0x00D
     - ``ACCEPT_COUNT``
     - R
     - 0
     - accepts sampled since the bunch reset
   * - 0x010 + i
     - ``CLOCK_COUNT[i]``
     - R
     - 0
     - edges of clock i in the last window, one per four cycles

Unit 2, core and calibration
----------------------------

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

Unit 3, link and readout
------------------------

A read of offsets 0x004 to 0x007 while the core is in reset, or of 0x00A while the link is in reset, returns ``reg_error``. Writes other than a threshold of 0 to 512 to ``BUSY_THRESHOLD`` are refused. Unit 3 answers every access on the third Ethernet clock edge after ``reg_req``, and ``reg_ack``, ``reg_error`` and ``reg_rdata`` are valid in that cycle only and zero in every other cycle. The edge that samples ``reg_req`` also registers the first terms of the decode (unit number, page 0, low offset bits, range of the written value) and the valid flags of the status copies. In the next cycle the unit registers the one-hot select of the offset together with the verdict on the access (read, refused or in reset), so both the verdict and the answer register are loaded from registered terms only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``BUSY_THRESHOLD``
     - RW
     - 442
     - ``ro_busy`` when the FIFO level plus 26 words per queued descriptor reaches this value. A new value reaches ``ro_busy`` within 0.16 us of the answer to its write, and a record whose busy bit is sampled before then may use either value
   * - 0x004
     - ``READOUT_STATUS``
     - R
     -
     - bit 16 busy, bit 15 settings in place, bits 14:10 queued descriptors, bits 9:0 FIFO level
   * - 0x005
     - ``EVENT_COUNT``
     - R
     - 0
     - accepts since the core reset
   * - 0x006
     - ``OVERFLOW_COUNT``
     - R
     - 0
     - accepts not shipped, queue full or settings missing
   * - 0x007
     - ``NODATA_COUNT``
     - R
     - 0
     - datagrams shipped with the no-data flag
   * - 0x008
     - ``RESTART_COUNT``
     - R
     - 0
     - core resets, as carried in the datagrams. The start-up and a board reset clear the count and then count their own core reset, so the first core run carries 1
   * - 0x009
     - ``DISCARD_COUNT``
     - R
     - 0
     - datagrams dropped by the staging check
   * - 0x00A
     - ``LINK_STATUS``
     - R
     -
     - bit 2 the link's own copy of the record layout (0 layout 1, 1 layout 2), bit 1 the last capture at the end of link phase 2, bit 0 sending filler records

Units 4 and 8 to 15, input subsystem
------------------------------------

Every register is 32 bits wide. The reset value is the value after a board reset. Every read/write register of units 4 and 8 to 15 keeps its value over an Ethernet reset alone, and over a node or core reset, after which the node or the aligner takes it again. An error answer carries ``reg_error`` with the status in ``reg_rdata``. An access while the unit's clock domain is in reset gets status 1 (``reg_rdata`` = 1). A write to a read-only register, a read of a write-only register and an access to an unused offset get status 2, and units 5 to 7 answer every access with status 2.

Unit 4, aligner
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Description
   * - 0x000
     - ``CONTROL``
     - read/write
     - 0x00000014
     - bits 7:0 ``READ_DELAY`` (values below 4 act as 4), bit 8 ``PLAYBACK``
   * - 0x001
     - ``ENTRIES``
     - read
     - 0
     - bits 4r+3 valid and 4r+2:4r carried phase of receiver r
   * - 0x002
     - ``OFFSETS``
     - read
     - 0
     - bits 2r+1:2r orbit offset of receiver r, bits 23:16 lock flags as seen by the core
   * - 0x003
     - ``CONFLICT``
     - read
     - 0
     - bit r set when receiver r took part in a claim conflict
   * - 0x004
     - ``MARGIN_LOW``
     - read
     - 0x1F1F1F1F
     - bits 8r+4:8r smallest margin of receiver r (r = 0 to 3) in node periods, 31 when none measured
   * - 0x005
     - ``MARGIN_HIGH``
     - read
     - 0x1F1F1F1F
     - the same for receivers 4 to 7
   * - 0x006
     - ``COMMAND``
     - write
     - none
     - bit 0 clears the margins and the conflict bits

Units 8 to 15, node receivers 0 to 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Description
   * - 0x000
     - ``CONTROL``
     - read/write
     - 0x00000044
     - bits 3:0 ``LOCK_FRAMES``, bits 7:4 ``UNLOCK_FAILURES``
   * - 0x001
     - ``STATUS``
     - read
     - 0
     - bits 1:0 state (0 ``HUNT``, 1 ``CONFIRM``, 2 ``LOCKED``), bit 2 locked, bit 3 delays applied, bit 8 odd offset (frames start in the second half of a node clock cycle), bits 7:4 offset step within the parity
   * - 0x002
     - ``FRAMES``
     - read
     - 0
     - frames checked in ``CONFIRM`` and ``LOCKED``
   * - 0x003
     - ``CRC_ERRORS``
     - read
     - 0
     - frames with a CRC failure in ``CONFIRM`` and ``LOCKED``
   * - 0x004
     - ``BCN_ERRORS``
     - read
     - 0
     - frames with a correct CRC and a BCN other than the prediction
   * - 0x005
     - ``LOCKS``
     - read
     - 0
     - entries into ``LOCKED``
   * - 0x006
     - ``LOCK_LOSSES``
     - read
     - 0
     - exits from ``LOCKED``
   * - 0x007
     - ``COMMAND``
     - write
     - none
     - bit 0 clears the five counters, bit 1 arms the spy
   * - 0x008
     - ``SPY_CONTROL``
     - read/write
     - 0x04000000
     - bits 1:0 ``MODE``, bits 26:16 ``POST``
   * - 0x009
     - ``SPY_STATUS``
     - read
     - 0
     - bits 1:0 state (0 idle, 1 armed, 2 after trigger, 3 done), bits 26:16 trigger address
   * - 0x00A
     - ``SPY_ADDRESS``
     - read/write
     - 0
     - bits 10:0 next spy address to read
   * - 0x00B
     - ``SPY_DATA``
     - read
     - none
     - spy word at ``SPY_ADDRESS``, which then advances
   * - 0x00C
     - ``PLAYBACK_ADDRESS``
     - read/write
     - 0
     - bits 10:0 next playback address to write
   * - 0x00D
     - ``PLAYBACK_DATA``
     - write
     - none
     - word written at ``PLAYBACK_ADDRESS``, which then advances
   * - 0x010 + l
     - ``DELAY``\ l
     - read/write
     - 0
     - bits 6:0 delay taps of line l (l = 0 to 15)

The counters and the spy status are copies that cross from the node clock continuously, so a read can be up to about 100 ns old. The subsystem registers the bus where it enters and where the answer leaves. The request is registered three times more on its way to each node unit, and the answer twice on its way back and once more where the answers are merged. Node unit reads are answered 14 Ethernet cycles after the request, ``SPY_DATA`` after 16 and ``COMMAND`` writes after 80. Aligner registers answer after 7 cycles. These are the figures that ``make input-tb`` prints.

Where requests meet
===================

This chapter gives the outcome wherever two requests can meet on one address or resource, or states that their order is free. The cases within the input subsystem and within the Ethernet port follow the table, which holds the cases of the other units.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host write to the calibration table and a core lookup of the same word
     - They cannot meet in normal operation. A write to a word of the active half is refused with status 2, and the inactive half is never read. Only the reload after a core reset writes the active half, and every event that starts before the reload has finished gives a flagged empty record.
   * - Host write to unit 2 while an earlier write, a half switch, a layout or a mask write is in flight
     - refused with status 2, nothing changes
   * - Host write to unit 2 while the table is reloaded after a core reset
     - refused with status 1, nothing changes
   * - Half switch and the events around it
     - The switch takes effect with the next cycle J after the core has applied it, and all twelve lookups of an event use one half. An event that starts between the write of ``CAL_HALF`` and its answer may use either half, so the order is free within that window.
   * - ``RECORD_LAYOUT`` or ``FORWARD_ETA`` write and the events around it
     - Every event takes the layout and the mask in force in its cycle J and carries them to its record. The first event whose cycle J follows the core's applying the write uses the new value, and the answer (status 0) comes after that. An event that starts between the write and its answer may use the old or the new value, so the order is free within that window. No event is computed with a mix, and the record time does not change with the layout.
   * - ``RECORD_LAYOUT`` or ``FORWARD_ETA`` write and a core reset
     - A write made while the core is in reset or reloading gets status 1 and changes nothing. A write still in flight when the core reset comes is answered with status 1, and the master copy keeps the new value. The core's own copy survives the reset, so the flagged empty records of the reset and the reload keep the layout the core held. The reload sends the layout and the mask before the active half, so every normal record after the reset uses the master copy's values.
   * - Layout change and the link's filler records
     - The link takes the layout from every record it captures, so a filler record always has the layout of the last record sent. A core reset or a link reset does not change it.
   * - Unit 2 write that is not applied within 899 Ethernet cycles (the core enters reset)
     - status 1, and the master copy keeps the new value, which the next reload carries into the core
   * - Register access to unit 1 while the bunch domain is in reset
     - A read of ``BUNCH_COUNTERS``, ``BCR_ERRORS`` or ``ACCEPT_COUNT`` gets status 1, and so does one after the release until the first status copy has arrived. The settings can be read and written, and they are copied in when the domain leaves reset.
   * - ``DOMAIN_RESET`` write of a bit whose hold is still running
     - The hold starts its 64 cycles again from the new write, and the reset stays asserted throughout.
   * - ``DOMAIN_RESET`` write with any of bits 31:12 set
     - status 2, and no reset is asserted
   * - ``DOMAIN_RESET`` write for a domain that is already in reset from a clock loss, a lock loss or the board reset
     - answered with status 0. The domain stays in reset while either its own condition or the hold lasts.
   * - ``DOMAIN_RESET`` write and a read of ``DOMAIN_RESET`` or of another register of unit 1
     - The register engine sends one operation at a time, so they never overlap. The write is answered once its resets are asserted, and a read after it returns the holds still running.
   * - Accept or BCR at the pins while the bunch domain is in reset
     - ignored. The accept is not counted and takes no event number, and the BCN stays invalid until the first BCR after the release.
   * - Register access to unit 2 while the core is in reset
     - reads are answered, writes get status 1
   * - Register access to unit 3 while the core or the link is in reset
     - A read of offsets 0x004 to 0x007 during a core reset, or of 0x00A during a link reset, gets status 1. The other registers are answered.
   * - Register access in the first Ethernet cycle after any unit leaves reset
     - A register held in the Ethernet domain is answered as usual. A register that is a copy from the domain that was reset, or any register of a unit that answers status 1 until its own status has crossed, gets status 1 in that cycle. It is never status 2 or stale data. The table below gives the outcome for each reset.
   * - Accept during a core reset
     - not seen by the readout. The restart count advances, so the host can see that accepts may be missing. The bunch domain still counts it in ``ACCEPT_COUNT``.
   * - Accept after a core reset alone and before the next BCR
     - shipped with the no-data flag, because the core takes the BCN as valid only from that BCR
   * - Record made while the link is in reset
     - not sent. The lanes stay low, and the first record after the release is sent whole.
   * - Frame at the RGMII pins while the Ethernet receive domain is in reset
     - dropped without an answer. A frame that the port had started to parse is closed as an FCS error, so the next frame is received whole. The host's retry recovers a lost request within the session.
   * - Accept whose crossing precedes the refilled readout pipeline or the first bunch-counter reset, or whose pipeline entry has been overwritten
     - shipped with the no-data flag
   * - Accept that finds the descriptor queue full or the readout settings missing
     - counted in ``OVERFLOW_COUNT`` and not shipped, which leaves a gap in the event counter

First Ethernet cycle after a reset
----------------------------------

The outcome of a register access in the first Ethernet cycle after a reset is released depends on where the unit holds the register. No order is free here, and the top-level reset cases check exactly these outcomes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Access in the first Ethernet cycle after the release
     - Outcome
   * - node n
     - unit 8 + n, ``CONTROL``
     - status 1
   * - bunch
     - unit 1, ``BUNCH_COUNTERS``
     - status 1
   * - core
     - unit 2, ``CAL_HALF``
     - status 0 and the value
   * - core
     - unit 3, ``EVENT_COUNT``
     - status 1
   * - core
     - unit 4, ``CONTROL``
     - status 1
   * - link
     - unit 3, ``LINK_STATUS``
     - status 1
   * - Ethernet (each unit's own synchronizer)
     - unit 1, ``BCN_OFFSET``
     - status 0 and the value
   * - Ethernet
     - unit 2, ``CAL_HALF``
     - status 0 and the value
   * - Ethernet
     - unit 3, ``BUSY_THRESHOLD``
     - status 0 and the value
   * - Ethernet
     - units 4 and 8, ``CONTROL``
     - status 1

Each outcome was seen on the RTL of commit b3c0ef9 in a development run of ``reset_node0``, ``reset_node7``, ``reset_bunch``, ``reset_core``, ``reset_link`` and ``reset_eth`` (run alone from ``full.list``, all six passing). With the register bus copies of the resets chapter they were seen again in development runs on the RTL of commit fcb8755: ``reset_node0``, ``reset_bunch``, ``reset_core``, ``reset_link`` and ``reset_eth``, all passing. ``reset_node7`` passed on commit 8e3704a, whose node units are those of fcb8755. The two Ethernet rows of units 1 and 3 give the outcome of the kept master copies, seen in ``reset_eth`` on the RTL of commit 43a6e42. An access in the last cycle before a reset is not pinned down in the same way. The reset cases accept status 1, the value, or no answer when the unit itself was reset.

Input subsystem
---------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host read of ``SPY_DATA`` while the spy writes
     - refused with status 2 from arming to done, so the two never meet on one address
   * - Two receivers claim one crossing (equal learned phases)
     - the event is a flagged empty frame, the frame is zero, and the ``CONFLICT`` bits of both receivers are set until cleared
   * - A carrier's reader is still busy (after a change of ``D`` or of the playback mode)
     - the event is a flagged empty frame
   * - Register access to unit ``8 + n`` while node ``n`` is in reset, or a node reset during a command access
     - status 1, and the command is not executed
   * - Register access to unit 4 while the core is in reset
     - status 1
   * - Register access in the first two Ethernet cycles after an Ethernet reset
     - status 1 from the subsystem, and the units do not see the access
   * - Register write to unit 4 or 8 to 15 when an Ethernet reset starts
     - the write is either carried out in full or lost, so read the register back once the session is open again
   * - Word read of a slot that is being written (late frame)
     - the recomputed CRC or BCN fails and the event is flagged
   * - Host playback write while the aligner reads the same word
     - the read returns old, new or mixed bits, so change playback frames only with playback off

Ethernet port
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register access to a unit whose domain is in reset, or enters reset during the access
     - status 1 from the unit, or from the time-out after 1024 cycles. The operation is not performed and the request still counts as executed
   * - Access in the first cycle after a unit leaves reset
     - unit 0 answers as usual. The outcome for the other units is listed in the chapter "Where requests meet".
   * - Two requests in flight from one host
     - handled in arrival order. If the later sequence arrives first it executes, and the earlier one is then rejected as old
   * - Repeat of a request while the original still executes
     - the repeat waits in the second slot and is answered from the cache after the original RESPONSE
   * - A third frame other than an echo request while two wait
     - dropped and counted in COUNT_DROPPED. An echo request needs no receive slot and is answered or dropped as the ICMP echo section describes
   * - Readout payload staged while ARP, register or echo replies wait
     - the payload is sent first, and so is every payload staged by the time the transmitter chooses again
   * - ARP, register and echo replies waiting, no payload staged
     - one frame is sent, the first waiting kind in the turn ARP, register, echo after the kind of these three sent last
   * - Readout payload arriving during a long register RESPONSE or echo reply
     - staged, sent right after that frame. A third payload waits in the readout FIFO
   * - Echo requests between register requests or ARP requests
     - the echo requests never hold a receive slot, so the other frames are handled as if they were not there. Echo requests that find both halves of the echo buffer holding replies are dropped and counted in COUNT_ECHO_DROPPED
   * - Ethernet reset during an echo reply
     - the frame is cut before its FCS and the host sees it as a bad frame. Both halves of the echo buffer are cleared, so neither reply is sent, and COUNT_ECHO_DROPPED returns to 0 with the other counters
   * - Core reset in the middle of a payload
     - the staging ring of the link unit drops the cut datagram, so the port sees only whole payloads. The restart count of the next datagram shows the gap.
   * - Ethernet reset during a request
     - the request is lost without an answer, the host times out and opens a new session after the start-up hold
