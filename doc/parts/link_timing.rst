Timing, link and readout
========================

Two modules sit between the machine, the core and the host. ``timing_control`` counts crossings and orbits in the bunch clock, names the crossing of every accept, watches every clock against the Ethernet clock and generates the reset of every clock domain. ``link_readout`` sends each record to the central trigger on 16 LVDS lanes and keeps every crossing long enough to ship the accepted ones to the host. The host reaches them as register units 1 and 3.

Timing unit
-----------

The accept and bunch-counter reset (BCR) pins are sampled with the rising edge of ``clk_bunch``. Bunch cycle n is the cycle that the sampling edge starts. A BCR sampled in cycle n makes cycle n+1 carry BCN = ``BCN_OFFSET``. Between BCRs the BCN counts up by one per crossing and wraps from 3563 to 0, and the 16-bit orbit counter advances after every crossing with BCN 3563. A BCR that arrives when the counter would not have reached the offset by itself is still taken and is counted in ``BCR_ERRORS``. The BCN is valid from the first BCR after the bunch domain leaves reset, and that BCR is not counted.

An accept sampled in bunch cycle m names the crossing whose BCN was current in cycle m, less ``ACCEPT_LATENCY`` crossings (160 by default, modulo 3564). You set the two registers so that this is the crossing that the central trigger accepted. The orbit of the named crossing is one less when the subtraction wraps.

The core sees the same counters one crossing later. The core cycle that starts at a bunch-clock rising edge has ``core_phase`` = 0. All core-domain timing outputs change at the start of phase 0 and hold for the crossing.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning in the core domain
   * - ``core_phase``
     - 0 in the core cycle that starts at a bunch-clock rising edge
   * - ``core_bcn[11:0]``, ``core_orbit[15:0]``
     - BCN and orbit of bunch cycle n-1 during the crossing that starts at bunch edge n
   * - ``core_bcn_valid``
     - a BCR has been seen since the bunch and core resets and the phase is locked
   * - ``core_bcr``
     - one cycle, phase 0, in the first crossing in which ``core_bcn`` equals the offset
   * - ``core_accept``
     - one cycle, phase 0
   * - ``core_accept_bcn[11:0]``, ``core_accept_orbit[1:0]``
     - the named crossing. In the cycle of ``core_accept`` it equals ``core_bcn`` − ``ACCEPT_LATENCY`` − 1, modulo 3564

Core phase and the bunch-to-core crossing
-----------------------------------------

The bunch and core clocks leave the system PLL with coincident rising edges, so every bunch-domain register changes at a core edge that starts phase 0. The core captures the bunch registers only at the end of phase 0, half a crossing after they change, and presents them at the start of the next phase 0. The capture registers have a clock enable, so the coincident edge never loads them.

The phase comes from a bunch-domain tick that toggles every crossing. The core takes it on every falling edge, half a core cycle clear of the bunch edges, and passes that copy on at the next rising edge. The sampled tick therefore changes only at the mid-crossing edge, so the cycle that follows a change is phase 1. The core flywheels the phase and locks when the prediction and the tick agree. The result is the same after every reset. The phase locks within three crossings after both domains leave reset, and ``core_phase`` may be wrong before that. ``core_bcn_valid`` is never asserted before the phase has locked.

The crossing is checked in the routed timing report against these bounds:

.. list-table::
   :header-rows: 1

   * - Path
     - Launch
     - Capture
     - Bound
   * - bunch registers to the core capture registers
     - bunch edge
     - next core edge, 12.5 ns later
     - data delay plus clock skew at most 10.0 ns
   * - bunch tick to its falling-edge sampler (``tick_fall``)
     - bunch edge
     - next falling core edge, 6.25 ns later
     - data delay plus clock skew below 6.25 ns (half-cycle sampler)
   * - falling-edge sample to the phase sampler (``tick_sample``)
     - falling core edge
     - next rising core edge
     - timed by nextpnr in the core clock

Clock monitors
--------------

Every clock is counted against ``clk_eth``: bunch, core, link, the eight node clocks and the Ethernet receive clock. Each watched clock runs a three-bit counter whose top bit is synchronized into the Ethernet domain, so one edge is seen for every four cycles. The window is 125,000 Ethernet cycles (1 ms), which gives these counts:

.. list-table::
   :header-rows: 1

   * - Clock
     - Index
     - Nominal count per window
   * - ``clk_bunch``
     - 0
     - 10,000
   * - ``clk_core``
     - 1
     - 20,000
   * - ``clk_link``
     - 2
     - 30,000
   * - ``clk_node[n]``
     - 3 + n
     - 20,000
   * - ``clk_eth_rx``
     - 11
     - 31,250

The frequency in kHz is four times the count. A window is in range when its count lies within the nominal count ± (nominal >> ``TOLERANCE_SHIFT``), which is ± 1.56 % with the reset value 6. A clock is present while its last window was in range and an edge has been seen within the last 64 Ethernet cycles (512 ns), so a stopped clock is marked absent at once. A clock is qualified after ``QUALIFY_WINDOWS`` full windows in range (2 by default). The window in which a lost clock returns is partial and never counts, so qualification takes between 2 and 3 ms.

Resets
------

Every reset is asserted asynchronously and released through a two-stage synchronizer in its own clock. The conditions are evaluated as follows:

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted while
   * - ``rst_eth``
     - board reset, or the Ethernet PLL unlocked
   * - ``rst_bunch``, ``rst_core``
     - board reset, the system PLL unlocked, or the system not yet qualified. Each also while its own ``DOMAIN_RESET`` hold runs (bit 8 bunch, bit 9 core).
   * - ``rst_link``
     - the system conditions of ``rst_core``, or ``link_aligned`` low, or the link clock not qualified, or the hold of ``DOMAIN_RESET`` bit 10
   * - ``node_arst[n]``
     - board reset, or from the loss of node clock n until it is qualified again, or the hold of ``DOMAIN_RESET`` bit n. The output is a single register, asynchronous to the node, and the node subsystem synchronizes it into its own clock.
   * - ``eth_rx_hold``
     - the hold of ``DOMAIN_RESET`` bit 11. The Ethernet port registers it and adds it to ``rst_eth`` at its RXC reset synchronizer.
   * - ``rst_core_board``, ``rst_link_board``
     - the board reset only. ``merger_top`` synchronizes the board reset pin into the core and the link clock. They clear the record layout and forward mask of the core and the layout copy of the link, which every other reset leaves alone.

The system is qualified when the lock has been seen at more than ``QUALIFY_WINDOWS`` window ends and the bunch and core clocks are qualified. It stays qualified until the lock or the bunch clock is lost. A lock loss resets the system domains through the PLL flag itself, without waiting for the Ethernet domain. The qualification flags are cleared only by the board reset. After an Ethernet reset they hold their state until the monitors have seen two windows again, so an Ethernet reset never resets another domain.

Every register that only the board reset clears, in unit 1 and in the link, also starts from its reset value at configuration, so the settings are right even when the board reset is not asserted after power-up. The start-up section of the resets chapter lists them.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect of its reset alone
   * - bunch
     - BCN, orbit, the sampled pins, the accept and BCR error counts and the bunch status clear, and the tick stops while the core phase runs on. ``core_bcn_valid`` drops, so readout asserts busy, and accepts of crossings before the next BCR ship with the no-data flag. The settings are copied in again before the pins are sampled.
   * - core
     - The core timing outputs clear and the phase locks again on the running tick. ``core_bcn_valid`` returns with the next BCR. The readout queue and copy engine clear, the readout FIFO is reset at both ends, and a datagram that the Ethernet side has only partly received is dropped. The event counter restarts at 0 and the restart count advances. The link sends filler records in the layout of its own copy, which the core reset does not clear.
   * - link
     - The ODDRX2F cells are reset and every lane, the clock lane too, stays low. Readout is not affected, and the link phase from the clock unit runs on, so the serializer resumes at the same capture edge. The link keeps its copy of the record layout.
   * - Ethernet
     - The monitors start again, but no other domain is reset. The BCN offset, accept latency, ``QUALIFY_WINDOWS``, ``TOLERANCE_SHIFT``, busy threshold and restart count are kept, because only the board reset clears them. The readout FIFO is reset at both ends and the datagram being copied is abandoned. Accepts that arrive meanwhile are counted but not shipped.
   * - node n
     - Only ``node_arst[n]``. Nothing else in these units.

Settings are held in the Ethernet domain under a reset that only the board reset asserts (``board_rst_eth`` in unit 1, ``rst_eth_board`` in unit 3), because a domain that is in reset together with the Ethernet domain has no running copy to take back. Each destination domain takes them through a ``cdc_bus`` that is reset together with both domains, and it accepts no traffic until a copy has arrived. The bunch domain ignores both pins until then. The core side of readout refuses accepts until then, and until the Ethernet side has counted the first core reset after a board reset, which leaves a gap in the event counter. A domain keeps the last applied values while the Ethernet domain is in reset.

Recovery budget
~~~~~~~~~~~~~~~

The board must resume within 50 ms of the bunch clock returning. The node clocks come back with the bunch clock, and their qualification runs alongside the PLL.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - System PLL lock, data-sheet maximum (assumed, not measured)
     - 15 ms
   * - Lock and clock qualification, at most three windows
     - 3 ms
   * - Reset release and settings copy
     - below 10 us
   * - Next BCR, one orbit
     - 89.1 us
   * - Node frame lock, 32 frames of 200 ns
     - 6.4 us
   * - Total
     - 18.1 ms

This leaves 31.9 ms of the 50 ms when the PLL locks at its first attempt. A PLL restart can cut a lock short, and the recovery then takes up to 35 ms, as the section on recovery after a bunch-clock outage shows. The unit testbench measures the release after lock with a 100 us window in place of 1 ms.

Output link
-----------

The core holds ``rec_data`` and ``rec_layout`` for two core cycles after ``rec_valid``. The link captures it in one link cycle of the crossing, chosen by the core phase of that record's own ``rec_valid``. At the end of core phase 0 the core side plans the next crossing from ``rec_ahead``, which announces ``rec_valid`` two to four cycles ahead: a record in core phase 0 is captured at the end of link phase 0 and a record in core phase 1 at the end of link phase 2. The link takes the plan at the end of link phase 2, 12.5 ns after it is made and 12.5 ns before it changes. The capture register loads nibble 0 of every lane straight from the core register, and the two other nibbles follow from a held copy in the next two link cycles. Each nibble stays at the ODDRX2F inputs for one link cycle and is sampled at its end. D0 is sent first, so lane k sends R[12k] to R[12k+11] in that order. The clock lane sends the nibbles 1111, 0011 and 0000 (D3 to D0) through the same register stage, which gives 111111000000 with the first 1 beside R[12k].

.. list-table::
   :header-rows: 1

   * - ``rec_valid`` in core phase
     - Capture edge (end of link phase)
     - First record bit at the ODDRX2F output
     - Core-to-link setup window
     - Hold margin
   * - 0
     - 0, 8.33 ns after the bunch edge
     - 20.83 ns after the start of the ``rec_valid`` cycle (1.67 core cycles)
     - 8.33 ns
     - 16.7 ns
   * - 1
     - 2, at the next bunch edge
     - 25.00 ns after the start of the ``rec_valid`` cycle (2 core cycles)
     - 12.5 ns
     - 12.5 ns

The core asserts ``rec_valid`` in cycle J+11, in the core phase opposite to that of J, so an even read delay puts it in phase 1 and an odd one in phase 0. In release 1.0 it came at J+10, in the phase of J.

At a change of the read delay's parity the capture edge follows the first record in the new phase. That record comes three core cycles after the one before it, and the link sends idle bits in between, so only the crossing of a skipped event start goes without a record.

The figures include the ODDRX2F cell model's own delay of one edge-clock period from the sampling SCLK edge to D0 at Q. They fit the board allowance of three core cycles (37.5 ns) for hand-off, serializer, output buffer and the wait for the crossing slot, with 16.7 ns or 12.5 ns left for the output buffer and pad. The first record bit leaves 20.83 ns after the bunch edge for phase 0 and 12.5 ns after the following bunch edge for phase 1. The routed core-to-link delay, skew included, must stay below 6.5 ns for phase 0 and 10.0 ns for phase 1.

Busy at the central trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Busy normally travels in status[2] of every record (``ro_busy``). The core cannot set that bit while it is in reset, so the link reports busy by itself:

* While the core is in reset, and from its release until its first record, the link sends a filler record in every crossing: every field zero except status[0] (frame missing) and status[2] (busy), with the CRC of the layout in force. The filler records leave at the record time of the last record (``record_phase``), which a core reset keeps. At configuration and at a board reset ``record_phase`` takes the phase of the reset read delay of 20 (phase 1, capture at the end of link phase 2), which the board reset restores. A filler record that would keep the first record out is left out, so when the first record comes in the other phase the clock lane pauses for one or two link cycles before it. While the core runs, a crossing without a record gets idle bits, never a filler record.
* While the link itself is in reset or its clocks are stopped, the lanes and the clock lane stay low. The central trigger must treat the loss of the clock-lane pattern as busy. This is a requirement on the central trigger.

The CRC preset of the filler record is that of the link's own copy of the record layout (0xFF for layout 1, 0x5A for layout 2). The link takes the copy from ``rec_layout`` with every record it captures, and only the board reset clears it (``rst_link_board``, the board reset synchronized into the link clock). Neither a core reset nor a link reset, such as a PLL relock, changes it, so in layout 2 the central trigger accepts the filler records and sees busy while the core is in reset. After a board reset the copy is layout 1, as is the register.

The copy is a register in the link clock, so the filler is formed in the clock that holds it and needs no synchronizer. It is loaded at the capture edge of every record that the link sends, from ``rec_layout``, which the core holds with ``rec_data``. The layout bit therefore crosses from the core clock on the same timed edge as nibble 0 of the record and is checked against the same core-to-link bounds. The copy is not loaded while the link is in reset or while it sends filler records. It is 0 (layout 1) at configuration, before any board reset. The two filler records differ only in the CRC byte, R[191:184], which leaves on lane 15 in its second and third nibbles.

``ro_busy`` is also asserted while the bunch domain is in reset or before the first BCR (``core_bcn_valid`` low), while the readout settings have not arrived, while the Ethernet domain is in reset, and while the derandomizer holds ``BUSY_THRESHOLD`` words or more.

Readout
-------

Readout pipeline
~~~~~~~~~~~~~~~~

Every record is written, with its frame and its layout bit, into a 512-entry block RAM in the cycle of ``rec_valid``, at the address BCN[8:0]. An entry is 721 bits: the frame (bits 511:0), the record (703:512), a tag (719:704) holding a written-while-valid bit, BCN[11:9] and the orbit bits 11:0 of the crossing, and the record's layout bit (720). The orbit of a record is ``core_orbit``, or one less when ``rec_bcn`` is above ``core_bcn``. The tag has no spare bit, so the layout bit widens the entry by one bit beyond a multiple of 36, and the RAM takes 21 DP16KD where release 1.0 took 20.

Because 3564 mod 512 = 492, an entry lasts at least 492 crossings before the BCN comes round to its address again. With the default latency an accept reaches the readout 162 crossings after its crossing, and it is read after its descriptor has waited in the queue. With the trigger rules below at most 8 accepts wait and each copy takes 15 crossings, so the wait is at most 120 crossings and the read comes by crossing 282. This leaves 210 crossings of margin. If the entry has been overwritten all the same, its tag no longer matches and the datagram is shipped with the no-data flag.

Accepts and no-data
~~~~~~~~~~~~~~~~~~~

Every ``core_accept`` takes the next event number, whether or not it can be shipped. An accept becomes a descriptor (event number, BCN, orbit, no-data) in a 16-entry queue. The 16-bit orbit is rebuilt from ``core_orbit`` and the two bits of ``core_accept_orbit``. The no-data flag is set when the BCN is not valid, or when its crossing came before the one at which ``core_bcn_valid`` last rose (the first BCR after a bunch or core reset). The readout takes that crossing from ``core_bcn`` and ``core_orbit`` as ``core_bcn_valid`` rises. The comparison takes the difference of the two 28-bit values {orbit, BCN} modulo 2^28 and reads its sign, because a bunch reset restarts the orbit count at 0, so that the crossings just before the first BCR fall in orbit 65535. Note that the records written in the first crossings after the BCR belong to crossings from before it, and their entries carry a valid tag all the same, so the first record written cannot serve as the boundary. The second condition is dropped once 512 records have been written since ``core_bcn_valid`` rose, because every entry then belongs to the current run. An accept that finds the queue full, or the readout settings not yet in place, is counted in ``OVERFLOW_COUNT`` and leaves a gap.

The copy engine takes the head descriptor when the FIFO has room for a whole datagram. It reads the entry once, holds it in fabric, checks the tag against the descriptor and then writes the 26 words of the datagram into the readout FIFO. A no-data datagram carries zeros in place of the frame and record, and its flags are 0x0001, with the layout bit clear.

Datagram payload
~~~~~~~~~~~~~~~~

The FIFO carries 33-bit words, bit 32 marking the last word of a datagram. The Ethernet port adds the MAC, IPv4 and UDP headers and sends each 32-bit word most significant byte first.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:0
   * - 0
     - magic 0x4D45
     - version 0x01, type 0x10
   * - 1
     - event counter, bits 31:16
     - event counter, bits 15:0
   * - 2
     - restart count
     - flags: bit 0 no data, bit 1 frame failed (status[0]), bit 2 test pattern (status[3]), bit 3 record layout 2
   * - 3
     - BCN
     - orbit
   * - 4 to 19
     - frame word 0 to 15, F[32w+31:32w]
     -
   * - 20 to 25
     - R[31:0] to R[191:160]
     -

The payload is 104 bytes. The record is carried as it was sent on the link, in its own layout, and flags bit 3 gives that layout. The version byte is still 0x01.

Restart count and event counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restart count is kept in the Ethernet domain, where only the board reset clears it, and advances when the core reset is asserted, so the new value is in place before the core leaves reset. The core takes it with its settings and puts it in every datagram. A core reset that starts while the Ethernet clock is stopped or the Ethernet domain is in reset is counted once the Ethernet domain runs again, because the core-down flag is set asynchronously and its last sampled value is kept. One restart count therefore never covers two core runs, whatever the order of the core and Ethernet resets. The event counter restarts at 0 with every core reset.

You identify a datagram by its restart count and event counter. Within one restart count the event numbers are consecutive from 0, and a gap means a datagram that was lost on the way or an accept that could not be shipped. A new restart count means that the datagrams queued at the reset and the accepts during it are lost.

Readout FIFO and staging
~~~~~~~~~~~~~~~~~~~~~~~~

The readout FIFO is an ``async_fifo`` of 512 words, which holds 19 datagrams. Both ends are reset while either the core or the Ethernet domain is in reset. Its storage is two DP16KD of 1024 x 18 bits with the output register enabled (``OUTPUT_REG``), because without that register the block RAM's 5.05 ns clock-to-output leaves no room at 125 MHz with the out-of-context margin.

The FIFO keeps the show-ahead interface with registered flags. The read side fetches entries from a registered address into a four-entry prefetch buffer, and ``rd_data`` is the head of that buffer while ``rd_empty`` is low, so ``rd_en`` never reaches the block RAM. After a write, ``rd_empty`` falls on the sixth Ethernet clock edge (two synchronizer stages, the fetch decision, the two RAM stages and the prefetch buffer). After a pop, ``wr_full`` falls on the third core clock edge and ``wr_level`` follows one edge later. The writer counts an entry until it is popped, so the capacity is exactly 512 words. A read that continues in every cycle sustains one word per cycle. On the Ethernet side a 64-word staging ring in LUT RAM takes the words and offers only complete datagrams to the Ethernet port, through the same show-ahead interface (``ro_rd_en``, ``ro_rd_data``, ``ro_rd_empty``). The ring drops its incomplete datagram as soon as the core reset is seen, with the same timing as the FIFO's own read-side reset. It also checks that each datagram starts with the header word and is 26 words long, and drops one that is not (``DISCARD_COUNT``). After a reset the Ethernet port therefore sees only whole datagrams, each of them once.

Derandomizer depth
~~~~~~~~~~~~~~~~~~

The depth follows from the trigger rules and from the rate at which the Ethernet port empties the FIFO. The rules are assumed and must be agreed with the central trigger:

* accepts at least 4 crossings apart, so that after an accept at crossing n the next can come at crossing n + 4 at the earliest,
* at most 8 accepts in any 512 consecutive crossings (12.8 us).

The Ethernet port sends readout payloads ahead of every other frame. A staged payload waits at most for the frame in progress, at most a largest register RESPONSE of 12.2 us (487 crossings), and back-to-back datagrams leave every 1.416 us (57 crossings), as the chapter on readout on the Ethernet port derives.

The worst case is a RESPONSE that starts just before the first payload of a burst of 8 accepts is staged. Until it ends the port sends no datagram, and a second burst of 8 can start 512 crossings after the first. The first datagram after the RESPONSE leaves at least 487 + 57 = 544 crossings after the RESPONSE started, which is after the last accept of the second burst at crossing 540, so 16 events are held. A wait of 12.9 us (516 crossings) would give the same count. A third burst would need 1024 crossings. After the RESPONSE the port sends 9.0 datagrams per 512 crossings against at most 8 accepts, so the backlog shrinks until no payload is staged. Only then can another frame start, and the events held at that moment are still in the queue or on their way to the port, all accepted within the last few tens of crossings and so at most 8. The derandomizer therefore never holds more than 16 events, 416 words, even when every datagram already passed to the staging ring and the port is counted as held.

``BUSY_THRESHOLD`` defaults to 442 words (17 datagrams), one datagram above that peak, so busy is never asserted under the rules. Once it is asserted, at most the 8 accepts of one window are still on their way. The FIFO holds 19 datagrams and the queue 16 descriptors, 35 events against the 17 + 8 = 25 needed, so the sizes stay as they were. The rules allow at most 625 kHz over any 12.8 us, which covers 200 kHz on average.

Release 2.0 assumed that the port started the next datagram within 1.6 us (64 crossings), which held 8 events at most, and set the threshold to 312 words (12 datagrams). Its transmit order let a register RESPONSE go between two datagrams, so that assumption did not hold for a host reading spy memories back to back.

Ethernet bandwidth
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
   * - payload
     - 104
   * - UDP and IPv4 headers
     - 28
   * - Ethernet header and FCS
     - 18
   * - preamble and interframe gap
     - 20
   * - on the wire
     - 170

One datagram takes 1,360 bits, or 1.36 us at 1 Gb/s. At 200 kHz the readout uses 272 Mb/s (27 % of the link). At the 625 kHz that the rules allow over a short window it uses 850 Mb/s.

Registers, unit 1
-----------------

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

Registers, unit 3
-----------------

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

Verification
------------

``make link-tb`` runs two unit testbenches under Verilator with the ODDRX2F cell model.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``link_readout_tb``
     - Decodes the lanes in the middle of every bit, frames them on the clock lane and compares every record and its first-bit time for ``rec_valid`` in either core phase, starting in phase 1 as with the reset read delay. Its core model decides each record four core cycles ahead and drives ``rec_ahead`` from that schedule. Every record must leave exactly once and in order, 20.83 ns (phase 0) or 25.00 ns (phase 1) after the start of its ``rec_valid`` cycle, through 33 phase changes with three core cycles between the records on either side, in both directions, and with a quarter of the crossings left without a record. No filler record may leave while the core runs, and every clock-lane pattern must be whole. After each of 51 core resets, eight of them covering every pair of record phases before and after the reset with the reset starting in either core phase, the filler records must leave once per crossing at the edge of the last record, the first of them 12 bits after the last record, and the first record after the release must not be lost. At the start the filler records must leave at link phase 2. Every filler record must carry the CRC of the layout of the last record sent, or of layout 1 at the start and after a board reset. The filler is checked in layout 2 through a core reset and through a core and link reset together with the link released first, and in layout 1 after ``rst_link_board`` and after a core reset. Compares the payload of every datagram with the stored crossing, flags bit 3 included, while the layout changes in mid-stream and then at random from record to record. Checks the busy threshold with the reader stopped, 40 core resets in mid-readout whose FIFO write pointers step across the whole pointer range, a link reset alone with unit 3 read in the first Ethernet cycle after it, the BCN made invalid while the core runs (a bunch reset alone), entries overwritten while their descriptors wait, and an Ethernet reset in mid-readout. Every register answer must come on the third edge after the request and be gone in the next cycle, and every status code of unit 3 is checked (another unit, an unused offset, a threshold above 512, a read in reset). Every datagram must be expected and seen once, in event order within its restart count, and an accept whose crossing precedes the BCR at which the BCN turned valid must carry the no-data flag. After four bunch resets, accepts name each of the 14 crossings before the BCR and the 2 after it, and exactly 14 of the 16 datagrams must be flagged.
   * - ``timing_control_tb``
     - Checks the values of the board-reset registers at configuration, before any clock edge, except the node clock lost flags and ``node_arst``, which the testbench's asynchronous board reset sets at time 0. The top-level case ``no_board_reset`` checks their state at configuration, once the board reset's synchronizers, which start asserted, have acted on them, so the registers' own start values are overridden before any check can see them. Checks the release after lock and qualification, the clock counts, the core phase, the BCR and the accept crossing, a node clock stop, a link alignment loss, an Ethernet reset alone, and a lock loss with the settings re-applied. For each ``DOMAIN_RESET`` bit it checks that only that reset is asserted, for 64 Ethernet cycles (plus the synchronizer for bunch, core and link), that the write is answered only once the reset is asserted, that the register reads back the hold, and that unit 1 answers in the first Ethernet cycle after the release. It checks that bits 31:12 are refused with status 2, that a second write restarts the hold, and a bunch and a core reset alone in mid-traffic, with the core phase checked in every cycle during the bunch reset.

Both testbenches make a register access in the first Ethernet cycle after reset, and both reset the Ethernet domain alone.

``make fifo-tb`` checks the common ``async_fifo`` alone in three builds: the receive FIFO's shape (16 words of 10 bits in LUT RAM), the readout FIFO's shape with the RAM collision model, and the readout FIFO's shape on the DP16KD cell model, which is the only build that runs the block RAM tiles of ``ram_sdp``. Each build drives random traffic in both clock ratios and checks every head word against a queue. It also checks that the FIFO is full at exactly its depth, that a slower reader pops in every cycle, and that a continuous stream into a reader 100 ppm faster never fills it. A reset from each side in mid-traffic must make both ends refuse at once, and the first write and read after each reset must come through in order. With the collision model no read may meet a write. ``make fifo-mutant`` plants each fault listed in ``tb/link/fifo_mutants.txt`` in a copy of the modules, and each one must make ``fifo-tb`` fail.

``make link-mutant`` plants each fault listed in ``tb/link/link_mutants.txt`` in a copy of ``rtl/link``, and each one must make ``link-tb`` fail. The faults cover the filler preset, the resets that must leave the layout copy alone, the board reset and the configuration value of the copy, the layout bit of the pipeline entry, the answer time and status codes of unit 3, four configuration values of unit 1, the length of a ``DOMAIN_RESET`` hold, the clock count read, and the capture plan (fillers kept out by records, in a core reset and while the core runs, the record phase, the link phase at which the plan is taken, records and fillers at a core reset, the edge of ``LINK_STATUS``). A planted fault that does not build counts as missed.

``make link-ooc`` synthesizes and places each module out of context with every clock a third above its frequency. The ODDRX2F cells are removed for that run, because out of context they have no pad to drive. The seed is 1 unless you set ``LINK_SEED`` (with its own ``LINK_BUILD``). The results are kept in the run records. In the development runs on the link RTL of commit c77796f (``runs/link/README.md``, section on layout 2 and the register answer), ``link_readout`` reached 198.4 to 208.5 MHz on ``clk_eth`` on seeds 1 to 4 against 188 MHz, where the release 1.0 RTL reached 180.6 to 193.6 MHz, because unit 3 judges the access a cycle earlier into registered terms. It takes 23 DP16KD, 21 for the pipeline and 2 for the readout FIFO. The registered range check of a threshold write came later (commit f0b59e0) and has not been placed out of context.
