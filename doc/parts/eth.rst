Ethernet port
=============

The Ethernet port (``eth_port``) connects the board to the host over gigabit RGMII. It answers ARP and ICMP echo requests, carries the register protocol over UDP, masters the register bus of every unit and sends the readout datagrams. It also holds register unit 0, which keeps the board and Ethernet settings. Everything except the receive capture runs on the 125 MHz Ethernet clock (``clk_eth``), and that is where the master copy of every host setting lives.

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

Each receive pad goes into an IDDRX1F clocked by RXC. The rising edge carries bits 3:0 and RX_DV, and the falling edge carries bits 7:4 and RX_DV xor RX_ER. The receive clock domain strips the preamble and the SFD, marks the last byte of each frame and writes the bytes into an ``async_fifo`` of 16 words of 10 bits (byte, error, last). A frame starts at its SFD, whatever the length of the preamble before it. A frame with RX_ER asserted anywhere is marked in error. The Ethernet domain reads one byte per cycle and pauses for 5 cycles only after the last byte of a frame, while at least 20 byte times (gap, preamble and SFD) separate two frames, so the pause never adds to the next frame. After a write, ``rd_empty`` falls on the fifth ``clk_eth`` edge, and after a pop the entry is free for the writer on the third RXC edge. A continuous stream into a reader 100 ppm faster therefore keeps about 9 of the 16 entries in use, and the FIFO testbench (``make fifo-tb``) measured a peak of 8.

The Ethernet domain checks the FCS by the CRC-32 residue (0xDEBB20E3) and parses the headers as the bytes pass. A frame is taken only when its destination is the board MAC address or broadcast. Its bytes are written into one of two receive slots of 1024 bytes, which hold the largest REQUEST (1016 bytes with its FCS), and a longer frame is dropped. When both slots are waiting to be handled, a new frame is dropped and counted. Every frame is also written into the echo buffer when a half of it is free, but only an ARP request or a register datagram keeps its slot once the frame is judged (see ICMP echo).

Transmit
~~~~~~~~

A frame is sent as 7 preamble bytes, the SFD, the frame padded with zeros to 60 bytes, and the FCS. The transmitter then leaves 12 idle byte times and takes 7 more cycles to choose the next frame and prepare its header, so back-to-back frames are 19 byte times apart. TXD and TX_CTL leave through ODDRX1F cells on ``clk_eth``. TXC is forwarded by an ODDRX1F on ``clk_eth_tx90``, so its edges sit in the middle of each nibble and the PHY must have its own transmit delay switched off.

The transmitter chooses the next frame once the gap of the last one has passed. A staged readout payload always goes first. An ARP reply, a register reply (RESPONSE, OPEN reply or REJECT) or an echo reply is sent only when no readout payload is staged, and among these three the first waiting kind in the turn ARP, register, echo that follows the kind sent last is taken. A frame is never cut for another one. The waits that follow from this order are given under readout datagrams.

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

An IPv4 datagram is accepted when its version is 4 with a 20-byte header (no options), it is not a fragment, its protocol is UDP, its destination is the board IP address and its header checksum is correct. The UDP destination port must be 0x4D52. The UDP checksum is not checked on receive, because the FCS already covers the frame, and it is sent as zero, which UDP over IPv4 allows. Transmitted datagrams have identification 0, type of service 0, the don't-fragment flag set and a TTL of 64.

ICMP echo
~~~~~~~~~

The port answers an ICMP echo request (type 8, code 0) to the board IP address with an echo reply (type 0, code 0). The reply carries the identifier, the sequence number and the data of the request and goes to the Ethernet and IP source addresses of the request, from the board addresses. Its IPv4 header is that of every transmitted datagram, with protocol 1 and the total length of the request. Its ICMP checksum is the request's checksum HC adjusted for the type change by equation 3 of RFC 1624, ~(~HC + ~0x0800 + 0x0000) in one's complement arithmetic. This equals a full recomputation, except that a message whose identifier, sequence number and data are all zero gets 0x0000 where a recomputation gives 0xFFFF. Both are valid.

A frame is an echo request to the board when its FCS is good, its destination is the board MAC address or broadcast, its EtherType is 0x0800, its IPv4 header starts with 0x45 and has a correct checksum, its protocol is 1 and its destination is the board IP address. If it is not a fragment, its total length must also be at least 28 and no more than the frame length less 18, and its ICMP type and code must be 8 and 0. A fragment (more-fragments flag set or fragment offset not zero) that passes the first set of checks is taken as an echo request whatever its ICMP bytes hold. Other ICMP messages and frames that fail any of these checks are ignored without a count.

Every echo request to the board is either answered or dropped and counted once in COUNT_ECHO_DROPPED. It is dropped when

- both halves of the echo buffer held replies waiting to be sent when the parser took its first byte,
- the frame is over 1023 bytes with its FCS, which is the receive limit. The frame then counts in COUNT_DROPPED as well, like every frame over the limit,
- it is a fragment, because the port does not reassemble datagrams,
- its ICMP checksum is wrong.

The ICMP message is the IPv4 total length less 20 bytes, that is 8 header bytes and the data. Its checksum is checked over exactly these bytes, with a zero byte after an odd last byte, so odd data lengths are answered like even ones. Bytes that follow the IPv4 datagram in the frame (Ethernet padding) are neither checked nor echoed. A reply with fewer than 18 data bytes is padded with zeros to the 60-byte minimum frame.

.. list-table::
   :header-rows: 1

   * - Data bytes
     - Request frame with FCS
     - Outcome
   * - 0
     - 64, padded by the sender from 46
     - answered, reply of 64 bytes
   * - 977
     - 1023
     - answered, the largest request taken
   * - 978
     - 1024
     - dropped, counted in COUNT_DROPPED and COUNT_ECHO_DROPPED

Echo requests do not use the receive slots. The echo buffer is one DP16KD of 2048 bytes in two halves of 1024 bytes. When the parser takes the first byte of a frame, it picks a half that holds no reply and writes the frame into it beside the receive slot. When the frame is judged to be an echo request to be answered, that half keeps it as the reply. Its receive slot is left free in the same cycle, so a flood of echo requests never holds the slots that register requests and ARP need. A half is free again once its reply has been sent, FCS and interframe gap included. Two replies can therefore wait at once, and they are sent in the order of their requests.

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
     - one reason byte: 1 old sequence, 2 stale session, 3 restarting. The header carries the session and sequence of the rejected datagram

The answer data is the read data of a read and the written data of a write, and zero whenever the status is not 0. The limit of 120 operations keeps the largest RESPONSE (1450 bytes) within one 1500-byte IP datagram. A REQUEST whose count exceeds the limit or does not fit its UDP length is dropped without an answer. Bytes after the body that the type and count give are ignored.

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

A staged payload is sent once as a UDP datagram from port 0x4D45 to the MAC address, IP address and port in unit 0, and its slot is then freed. Readout payloads go first. ARP, register and echo replies are sent only when no payload is staged, in the turn described under transmit.

A readout datagram takes 170 byte times on the wire (8 preamble and SFD, 14 MAC header, 20 IPv4, 8 UDP, 104 payload, 4 FCS, 12 gap), which is 1.36 us at 1 Gb/s. With the 7 cycles of preparation, back-to-back datagrams leave every 177 cycles (1.416 us). At 200 kHz of accepts the transmitter is busy with readout 28.3 % of the time, so the other kinds keep at least 70 % of the link.

.. list-table::
   :header-rows: 1

   * - Frame
     - Cycles of 8 ns, preamble to the end of preparation
   * - readout datagram
     - 177
   * - ARP reply
     - 91
   * - largest echo reply (977 data bytes)
     - 1,050
   * - largest register RESPONSE (120 operations, 1450 bytes of UDP data)
     - 1,523

A staged payload waits at most for the frame in progress, which is at most a largest RESPONSE, 1,523 cycles or 12.2 us. The readout chapter derives the derandomizer depth and the busy threshold from this wait. In release 2.0 the three kinds took turns, and a payload could wait behind one ARP reply and one RESPONSE, 12.9 us.

A register reply waits longer, because every staged payload goes ahead of it. Its request is executed only once the previous reply has been sent, so the frame in progress is at most an echo reply (8.4 us), and at most one ARP reply and one echo reply come before it in the turn. The derandomizer then holds at most 16 datagrams, and the trigger rules add at most 8 accepts per 12.8 us. The line stays busy for a time T that satisfies T <= 8.4 + 0.73 + 8.4 + 1.416 x (16 + 8 x (T / 12.8 + 1)) us, so a register reply waits at most 0.45 ms. The bound is set by the rules' peak rate of 625 kHz kept up without end, at which readout takes 88.5 % of the link. A host should therefore allow at least 0.45 ms for a reply on top of the execution time of its request.

Resets
------

``rst_eth`` resets the whole port except its settings. The receive domain takes its reset from ``rst_eth`` or from the receive hold of ``DOMAIN_RESET`` through a ``reset_sync`` on RXC, and the receive FIFO and the readout FIFO hold both ends in reset together. After an Ethernet reset alone:

- every unit 0 setting (``SCRATCH``, the board and readout addresses, the readout port and ``READOUT_CONTROL``) keeps its value, because only the board reset clears these registers, and readout resumes without the host. ``PHY_CONTROL`` and ``MDIO_STATUS`` return to 0 and an MDIO command in progress is abandoned. The settings of the other units are kept as well, as their chapters describe,
- no session is current and ``issued`` is 0, so every REQUEST is rejected as stale until a new OPEN,
- for the start-up hold of 10 ms the PHY is held in reset and every OPEN is rejected with reason 3, so that no datagram sent before the reset can still be in the network when sessions are issued again,
- readout datagrams of the start-up hold go to a PHY in reset and are lost, although ``COUNT_READOUT_SENT`` counts them, and the event counter of the next datagram shows the gap,
- a frame or request in progress is lost without an answer, and so is a payload in the staging memory,
- a frame being sent is cut, and both halves of the echo buffer are cleared, so the echo requests they held are not answered.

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
