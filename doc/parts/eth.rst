Ethernet port
=============

The Ethernet port (``eth_port``) connects the board to the host over gigabit RGMII. It answers ARP, carries the register protocol over UDP, masters the register bus of every unit and sends the readout datagrams. It also holds register unit 0, which keeps the board and Ethernet settings. Everything except the receive capture runs on the 125 MHz Ethernet clock (``clk_eth``), and that is where the master copy of every host setting lives.

The port runs at 1000 Mb/s only. The PHY must be strapped or programmed for 1000BASE-T with RGMII, and no 10 or 100 Mb/s link is served.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk_eth``, ``rst_eth``
     - in
     - 
     - Ethernet clock (125 MHz, Ethernet PLL CLKOP) and its synchronous reset
   * - ``clk_eth_tx90``
     - in
     - 
     - Ethernet clock shifted by 90 degrees (Ethernet PLL CLKOS), only for TXC
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - RXC
     - RGMII receive pads. RXC must be on a PCLK pin and becomes the receive clock ``clk_eth_rx``
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - 
     - RGMII transmit pads
   * - ``mdc``, ``mdio_i``, ``mdio_o``, ``mdio_oe``
     - out, in, out, out
     - ``clk_eth``
     - management interface. The top level connects the three MDIO signals to one bidirectional buffer
   * - ``phy_rst_n``
     - out
     - ``clk_eth``
     - PHY reset, active low
   * - ``ro_rd_en``, ``ro_rd_data[32:0]``, ``ro_rd_empty``
     - out, in, in
     - ``clk_eth``
     - read side of the readout FIFO (show-ahead, ``{last, data}``)
   * - ``reg_req_unit[15:0]``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - out
     - ``clk_eth``
     - register bus requests, one strobe bit per unit. Bit 0 stays low because unit 0 is inside the port
   * - ``reg_ack_unit[15:0]``, ``reg_error_unit[15:0]``, ``reg_rdata_unit[511:0]``
     - in
     - ``clk_eth``
     - answers of units 1 to 15, unit u in bit u and in ``reg_rdata_unit[32u+31:32u]``. The unit 0 bits are not used

Two parameters are set by the top level. ``UNITS_PRESENT`` (default 0xFF1F) marks the units that exist, and ``STARTUP_CYCLES`` (default 1,250,000, which is 10 ms) sets the start-up hold described under resets.

RGMII and MAC
-------------

Receive
~~~~~~~

Each receive pad goes into an IDDRX1F clocked by RXC. The rising edge carries bits 3:0 and RX_DV, and the falling edge carries bits 7:4 and RX_DV xor RX_ER. The receive clock domain strips the preamble and the SFD, marks the last byte of each frame and writes the bytes into an ``async_fifo`` of 16 words of 10 bits (byte, error, last). A frame with RX_ER asserted anywhere is marked in error. The Ethernet domain reads one byte per cycle and pauses for 4 cycles only after the last byte of a frame, while at least 20 byte times (gap, preamble and SFD) separate two frames, so the pause never adds to the next frame. After a write, ``rd_empty`` falls on the fifth ``clk_eth`` edge, and after a pop the entry is free for the writer on the third RXC edge. A continuous stream into a reader 100 ppm faster therefore keeps about 9 of the 16 entries in use, and the FIFO testbench (``make fifo-tb``) measured a peak of 8.

The Ethernet domain checks the FCS by the CRC-32 residue (0xDEBB20E3) and parses the headers as the bytes pass. A frame is taken only when its destination is the board MAC address or broadcast. Its bytes are written into one of two receive slots of 1024 bytes, which hold the largest REQUEST (1016 bytes with its FCS), and a longer frame is dropped. When both slots are waiting to be handled, a new frame is dropped and counted.

Transmit
~~~~~~~~

A frame is sent as 7 preamble bytes, the SFD, the frame padded with zeros to 60 bytes, and the FCS. The transmitter then leaves 12 idle byte times and takes 7 more cycles to choose the next frame and prepare its header, so back-to-back frames are 19 byte times apart. TXD and TX_CTL leave through ODDRX1F cells on ``clk_eth``. TXC is forwarded by an ODDRX1F on ``clk_eth_tx90``, so its edges sit in the middle of each nibble and the PHY must have its own transmit delay switched off.

Interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~

nextpnr does not time the pads, so the budgets below are the check of the RGMII interface. Figures marked (assumed) must be confirmed against the chosen PHY and the board layout.

.. list-table:: Transmit, board to PHY, per nibble
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - Window around the TXC edge with TXC 90 degrees late (half of the 4 ns nibble time)
     - 2.00 ns
     - 2.00 ns
   * - Skew between ODDRX1F outputs in bank 0 (assumed)
     - -0.25 ns
     - -0.25 ns
   * - Phase error between PLL outputs CLKOP and CLKOS (assumed)
     - -0.15 ns
     - -0.15 ns
   * - Trace mismatch of TXC against TXD, 15 mm (assumed)
     - -0.10 ns
     - -0.10 ns
   * - Available at the PHY pins
     - 1.50 ns
     - 1.50 ns
   * - PHY requirement with its transmit delay off (assumed)
     - 1.00 ns
     - 1.00 ns
   * - Margin
     - 0.50 ns
     - 0.50 ns

.. list-table:: Receive, PHY to board, per nibble
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - PHY output window around RXC with its receive delay on (assumed)
     - 1.20 ns
     - 1.20 ns
   * - Trace mismatch of RXC against RXD, 15 mm (assumed)
     - -0.10 ns
     - -0.10 ns
   * - IDDRX1F requirement, clock on a PCLK pin and data centred (assumed data-sheet figure for grade 7)
     - 0.52 ns
     - 0.52 ns
   * - Margin
     - 0.58 ns
     - 0.58 ns

If the PHY has no receive delay, its pad-skew registers are set over MDIO to centre the data before the board is used.

ARP, IPv4 and UDP
-----------------

The port answers an ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4, operation 1) whose target address is the board IP address. The reply goes to the Ethernet source address of the request. There is no ARP cache, so register replies go to the source addresses of their request and readout datagrams go to the addresses in unit 0.

An IPv4 datagram is accepted when its version is 4 with a 20-byte header (no options), it is not a fragment, its protocol is UDP, its destination is the board IP address and its header checksum is correct. The UDP destination port must be 0x4D52. The UDP checksum is not checked on receive, because the FCS already covers the frame, and it is sent as zero, which UDP over IPv4 allows. Transmitted datagrams have identification 0, the don't-fragment flag set and a TTL of 64. ICMP is not answered.

Register protocol
-----------------

Datagrams
~~~~~~~~~

Every register datagram starts with the 8-byte header of the register protocol (magic 0x4D52, version 1, type, session, sequence), in network byte order. The bodies are as follows.

.. list-table::
   :header-rows: 1

   * - Type
     - Body
   * - OPEN (0x01)
     - none
   * - REQUEST (0x02)
     - count (16 bits, at most 120), then count operations of 8 bytes: op (1 read, 2 write), address (24 bits), data (32 bits)
   * - OPEN reply (0x81)
     - none, the session field holds the issued session and the sequence echoes the OPEN
   * - RESPONSE (0x82)
     - count, then one 12-byte answer per operation: op, address (24 bits), data (32 bits), status (8 bits), three zero bytes
   * - REJECT (0xE0)
     - one reason byte: 1 old sequence, 2 stale session, 3 restarting

The answer data is the read data of a read and the written data of a write, and zero whenever the status is not 0. The limit of 120 operations keeps the largest RESPONSE (1450 bytes) within one 1500-byte IP datagram. A REQUEST whose count exceeds the limit or does not fit its UDP length is dropped without an answer.

Sessions and sequences
~~~~~~~~~~~~~~~~~~~~~~

The board keeps ``issued`` (the last session handed out), ``current`` with a valid bit, ``last_seq`` and the cached RESPONSE. Sequence number a is newer than b when (a - b) mod 65536 lies between 1 and 32767. Each received datagram takes the first row that matches.

.. list-table::
   :header-rows: 1

   * - Received
     - Condition
     - Action
   * - OPEN
     - within the start-up hold
     - REJECT restarting
   * - OPEN
     - otherwise
     - ``issued`` + 1, or + 2 when + 1 equals ``current``, sent in the OPEN reply
   * - REQUEST
     - session = ``current``, sequence = ``last_seq``
     - resend the cache, execute nothing
   * - REQUEST
     - session = ``current``, sequence newer than ``last_seq``
     - execute, store the RESPONSE in the cache and send it
   * - REQUEST
     - session = ``current``, any other sequence
     - REJECT old sequence
   * - REQUEST
     - session = ``issued``, and ``current`` invalid or different
     - make the session current, execute, store and send
   * - REQUEST
     - any other session
     - REJECT stale session

OPEN replies and REJECTs are never cached, so a rejected datagram leaves the cache of the current session as it was. For example, take session 5 with ``last_seq`` = 7 and a delayed duplicate of its request still in the network. The restarted host opens session 6 and writes with sequence 0, which executes. The duplicate then arrives, is rejected as stale and executes nothing, and a repeat of the session 6 request is answered from the cache.

Datagrams are handled one at a time in the order in which they arrived. A request is executed completely and its RESPONSE is sent before the next datagram is looked at.

Register engine
---------------

The engine executes the operations of a request in order, one at a time. For each one it raises the strobe of the addressed unit for one cycle and holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` until the answer.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Status
   * - ``reg_ack`` without ``reg_error``
     - 0 ok
   * - ``reg_ack`` with ``reg_error`` and ``reg_rdata`` = 1
     - 1 unit in reset
   * - ``reg_ack`` with ``reg_error`` and any other ``reg_rdata``
     - 2 bad address
   * - no ``reg_ack`` within 1024 cycles
     - 1 unit in reset
   * - unit not in ``UNITS_PRESENT``, address bits 23:16 not zero, or op not 1 or 2
     - 2 bad address, no bus access

A unit therefore answers ``reg_error`` with ``reg_rdata`` = 1 while its domain is in reset, and with 2 for a bad address or a read-only register. The time-out keeps the engine from hanging on a unit whose clock has stopped. A unit must still answer within the 900 cycles that the bus allows, because an acknowledge that comes after the time-out would be taken as the answer to the next access of that unit.

The top level registers the request (strobe, ``reg_write``, ``reg_addr`` and ``reg_wdata``) twice on its way from the port to each of units 1, 2 and 3 and to the input subsystem, so that only register-to-register wires leave the port. The first register spans the distance from the port, and the second, whose only loads are the unit's decode, can be placed beside that decode. An access therefore reaches its unit two Ethernet cycles after the engine's strobe. The resets chapter lists the copies, and design review rows D8 and E1 give the reason.

Readout datagrams
-----------------

The readout sender pops the readout FIFO into a staging memory of two payloads. A payload is accepted only when it has exactly 26 words, the last flag is on word 26 and word 0 is 0x4D450110. Any other sequence of words is dropped up to the next last flag and counted as discarded, so a payload is never sent in part or joined to another one. While readout is disabled, complete payloads are popped and discarded as well, so the derandomizer never fills because nobody listens. When both staging slots are full, the FIFO is left to fill and the link side raises busy. The sender cannot see a core reset, which empties the readout FIFO on both ends, but the staging ring of the link unit drops its incomplete datagram at the same time and offers the port only whole datagrams. The port's own check is therefore a guard that a reset never reaches. The restart count in the next datagram shows the gap.

A staged payload is sent once as a UDP datagram from port 0x4D45 to the MAC address, IP address and port in unit 0, and its slot is then freed. ARP replies, register replies and readout datagrams take turns. After a frame of one kind, the next waiting kind in the order ARP, register, readout is sent, so no kind waits for more than one frame of each other kind.

A readout datagram takes 170 byte times on the wire (8 preamble and SFD, 14 MAC header, 20 IPv4, 8 UDP, 104 payload, 4 FCS, 12 gap), which is 1.36 us at 1 Gb/s. At 200 kHz of accepts this is 272 Mb/s, or 27.2 % of the link, and with the 56 ns of preparation per frame the transmitter is busy 28.3 % of the time. The largest register RESPONSE takes 1516 byte times (12.1 us), so a payload waits at most about 12.9 us behind one ARP reply and one register reply. In that time 200 kHz of accepts bring 2.6 payloads on average, which the readout FIFO on the link side holds.

Resets
------

``rst_eth`` resets the whole port except its settings. The receive domain takes its reset from ``rst_eth`` or from the receive hold of ``DOMAIN_RESET`` through a ``reset_sync`` on RXC, and the receive FIFO and the readout FIFO hold both ends in reset together. After an Ethernet reset alone:

- every unit 0 setting (``SCRATCH``, the board and readout addresses, the readout port and ``READOUT_CONTROL``) keeps its value, because only the board reset clears these registers, and readout resumes without the host. ``PHY_CONTROL`` returns to 0 and an MDIO command in progress is abandoned. The settings of the other units are kept as well, as their chapters describe,
- no session is current and ``issued`` is 0, so every REQUEST is rejected as stale until a new OPEN,
- for the start-up hold of 10 ms the PHY is held in reset and every OPEN is rejected with reason 3, so that no datagram sent before the reset can still be in the network when sessions are issued again,
- a frame or request in progress is lost without an answer, and so is a payload in the staging memory.

The PHY reset can also be held from unit 0. A reset of another domain reaches the port only through the readout FIFO, as described under readout datagrams. An access to a unit in reset gets status 1 from the unit or from the time-out.

Register unit 0
---------------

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
     - 0x00020000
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
     - bit 0 holds the PHY in reset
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

The counters are 32 bits wide and wrap. MDC runs at 1.95 MHz (``clk_eth`` / 64), so an MDIO frame takes 32.8 us. A write to BOARD_MAC or BOARD_IP takes effect at once, and the RESPONSE to that request already carries the new source address.

Where requests meet
-------------------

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
   * - A third frame while two wait
     - dropped and counted in COUNT_DROPPED
   * - ARP request, register reply and readout datagram ready together
     - sent in turn, one frame each, starting after the kind sent last
   * - Readout payload arriving during a long register RESPONSE
     - staged, sent after that frame. A third payload waits in the readout FIFO
   * - Core reset in the middle of a payload
     - the staging ring of the link unit drops the cut datagram, so the port sees only whole payloads. The restart count of the next datagram shows the gap.
   * - Ethernet reset during a request
     - the request is lost without an answer, the host times out and opens a new session after the start-up hold
