Input subsystem
===============

The input subsystem (``input_subsystem``) takes the eight node links at the pins and hands the core one event per crossing, in crossing order. Each node has its own receiver in its own 80 MHz clock, which captures the lines, finds the frame boundary, checks every frame and writes it into a small alignment buffer. The event aligner in the core clock reads the buffer of the node that carries each crossing at a fixed time after that crossing and streams the frame into the core. A node that stops, fails its CRC or arrives late gives flagged empty frames and never moves the read time of the other nodes.

The alignment slot rules (slot map, tag, lock states, carrier learning and acceptance) are those of the alignment slot protocol in the protocols part. This part gives the numbers, the timing and the registers.

Node receiver
-------------

Capture
~~~~~~~

Every line passes through a ``DELAYF`` into an ``IDDRX1F`` clocked by the node's own forwarded clock. Line ``l`` of node ``n`` is pad bit ``node_line[16n+l]``. The rising-edge sample is the first half-word and the falling-edge sample the second, so a word is ``{fall, rise}`` when the frame starts in the first half of a node cycle, and ``{rise, previous fall}`` when it starts in the second half.

Each line has a 7-bit delay setting (0 to 127 taps). The receiver keeps its own tap count per line and moves the cell one tap at a time towards the setting, with ``DIRECTION`` set one cycle before ``MOVE`` rises. A step takes five node cycles. After a node reset the receiver pulls ``LOADN`` low to return every cell to tap 0, waits for the first complete copy of the settings and steps every line to its setting. The receiver starts framing only after all 16 lines have reached their settings. A delay written later is applied in the same way while the receiver runs, so you can scan a line without a reset.

Hunting and lock
~~~~~~~~~~~~~~~~

The receiver has the three states of the protocol (``HUNT``, ``CONFIRM``, ``LOCKED``). It checks one frame candidate every 16 node cycles. The CRC is accumulated a word at a time and checked as word 15 arrives, and the BCN of word 0 is compared with the prediction. The verdict acts in the cycle after word 15.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Offsets tried in ``HUNT``
     - all 32 half-word offsets, the 16 even ones first, then the 16 odd ones, one per failed candidate
   * - Time to find an offset
     - at most 32 candidates of 17 node cycles each (6.8 us)
   * - Frames to lock (``CONTROL.LOCK_FRAMES``, default 4)
     - passing frames counted from the one that left ``HUNT``, values below 3 act as 3
   * - Consecutive failures to unlock (``CONTROL.UNLOCK_FAILURES``, default 4)
     - CRC or BCN failures in ``LOCKED``, 0 acts as 1
   * - Failure in ``CONFIRM``
     - back to ``HUNT`` at the same offset

A candidate that fails in ``HUNT`` moves the offset by two half-words (one node cycle of slip) within the current parity, and after 16 failures the parity changes. The lock count of at least 3 makes sure that both slots are written in ``CONFIRM`` before the lock flag rises. A receiver that loses lock hunts again from its current offset, so a node that only dropped a few frames locks again within 4 frames.

Prediction and orbit count
~~~~~~~~~~~~~~~~~~~~~~~~~~

The prediction is set to the received BCN plus 8 (modulo 3564) when a frame leaves ``HUNT``, and steps by 8 after every frame in ``CONFIRM`` and ``LOCKED`` whether the frame passed or not. The 2-bit orbit count starts at 0 after a node reset and steps whenever the new prediction wraps past 3563.

Slot map and tag
~~~~~~~~~~~~~~~~

A frame is written to slot ``s = bit 3 of ((prediction + 12 x orbit) mod 16)``, word ``w`` at buffer address ``16s + w``. The received BCN field never chooses the slot. Word 0 is written in the cycle in which the previous frame's verdict is formed, and the tag one node cycle after word 15. The words are held in a 32 x 32 dual-clock memory and the two tags in a separate 2 x 15 memory with its own read port, because the aligner reads a receiver's words in every core cycle and still has to read the tag after the last word.

.. list-table::
   :header-rows: 1

   * - Tag bits
     - Field
   * - 11:0
     - predicted BCN
   * - 13:12
     - orbit count
   * - 14
     - good: ``LOCKED``, CRC correct and BCN equal to the prediction

Frames are written in ``CONFIRM`` (tag good 0) and in ``LOCKED``, failed ones included.

Event aligner
-------------

Carrier learning
~~~~~~~~~~~~~~~~

The aligner keeps one entry per receiver: a valid bit, the carried phase (the continuous crossing count modulo 8) and a 2-bit orbit offset. The continuous count modulo 8 of crossing ``b`` in core orbit ``o`` is ``(b + 4 o) mod 8``, because 3564 mod 8 = 4.

.. list-table::
   :header-rows: 1

   * - Event
     - Entries
   * - core reset
     - all cleared
   * - ``core_bcr`` that loads a BCN other than the one the core counter would have had, or the first ``core_bcr`` after the core reset
     - all cleared
   * - synchronized lock flag of receiver ``r`` low
     - entry ``r`` cleared
   * - ``core_bcn_valid`` = 1, lock flag high, entry clear
     - entry learned

To learn, the aligner reads the slot 0 tag of the receiver twice, four core cycles apart, and takes it only if both reads agree, because a single read can meet the tag write and return mixed bits. With the tag's BCN ``x`` and orbit count ``q``, crossing ``x`` lies in the current core orbit ``o`` if ``x`` is not above the current core BCN and in orbit ``o - 1`` otherwise. The carried phase is ``(x + 4 o_x) mod 8`` and the offset is ``o_x - q`` modulo 4. Learning takes 7 core cycles. The lock flag is registered in the node clock (``locked_node``) and then passes a two-stage synchronizer, so a receiver is learned within 125 ns of its lock (one node cycle to the register, up to two core cycles through the synchronizer and seven to learn) and within 100 ns of the first bunch-counter reset. The node reset still drops the flag at once, because it clears the register asynchronously.

Each entry's learn logic registers ``core_bcn_valid``, the core BCN and the two orbit bits itself, in the same cycle as the aligner's shared registers of them, so the two copies are equal in every cycle. The learn logic sits beside its receiver's tag RAM, and one shared register would drive all eight across the die. ``make copies-check`` fails when a copy is merged with another.

Read time
~~~~~~~~~

Let cycle ``I_b`` be the core cycle in which ``core_bcn = b`` and ``core_phase = 0`` are presented to the subsystem. The read-delay setting ``D`` (``CONTROL.READ_DELAY``, 4 to 255, default 20) fixes the whole event timing:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycle
   * - word 0 address presented to the buffer (read edge at its end)
     - ``I_b + D``
   * - word ``w`` read edge
     - end of ``I_b + D + w``
   * - jets (``ev_jets_valid``), ``J``
     - ``I_b + D + 14``
   * - tower sums (``ev_sums_valid``)
     - ``J + 2``
   * - word 15 in the core domain
     - ``J + 4``
   * - verdict and frame (``ev_verdict_valid``)
     - ``J + 6``

An event starts every second cycle, and ``J`` falls in the phase given by ``D mod 2``. Each receiver is read by one reader, word by word, for 16 cycles per frame, so the reads of consecutive frames of one node follow each other without a gap. The read time depends only on ``D`` and the core timing, never on a node's arrival.

The carrier of crossing ``b`` is the receiver whose entry is valid, whose lock flag is high and whose carried phase equals the phase of ``b``. Its slot is computed with its orbit count, the core orbit of ``b`` minus the offset. A new entry or a change of the synchronized lock flag takes part in this choice one core cycle later, while a forget takes effect at once.

Frame assembly
~~~~~~~~~~~~~~

The words of an event are collected in eight stages that move along with the event. Stage ``k`` holds words 0 to ``2k``. It takes the earlier words of stage ``k - 1`` together with word ``2k - 1`` from the word crossbar, and word ``2k`` one cycle later. The whole frame is held from ``J + 4`` and passed on with the verdict at ``J + 6``.

Every 32-bit word register loads on its own copy of its stage enable. A copy is a flip-flop loaded from the same event entry in the same cycle as the entry's valid bit, so it has the value of that bit in every cycle and no word moves. One enable per stage would drive up to 512 flip-flops spread around the crossbar and congest the router in the centre of the die. With the 96 copies no enable drives more than 32 flip-flops. The copies and the valid bits are kept through synthesis, and ``make copies-check`` fails when any of them is merged or an enable drives more than 32 flip-flops.

Acceptance and core-side check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ev_good`` is 1 only if every condition holds:

- ``core_bcn_valid`` was 1 when the read started,
- exactly one receiver claimed the crossing and its reader was free,
- the tag, read one core cycle after word 15, has the BCN of ``b``, the expected orbit count and good set,
- the CRC recomputed over the 16 words as read is correct,
- the BCN field of word 0 as read equals ``b``.

The last two conditions guard against a frame that arrives later than the read time. Its words are then read while they are written, and the dual-clock memory returns old, new or mixed bits, although a tag read later can still match. Any other case gives a flagged empty frame (``ev_good`` = 0). The frame is all zeros when no receiver was read, and otherwise it is exactly what was read.

Phase margin
~~~~~~~~~~~~

Each receiver publishes the buffer address it is writing, in Gray code, and the aligner samples it at the read edge of word 15. The difference is the margin in whole node periods between the write and the read of word 15, read out as the smallest value since the last clear (``MARGIN_LOW``, ``MARGIN_HIGH``). The address runs through both slots, so the figure is unique from 0 to 31. A margin of 0 means that the read came less than one node period after the write. The monitor only reports, and never gates an event.

Latency and the choice of the read delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``C`` be the time from the start of ``I_b`` to the node clock edge at the ``IDDRX1F`` that samples the last half-word of the frame of ``b``, and ``T`` = 12.5 ns. The edge that writes word 15 follows 1.5 ``T`` later when the frame starts in the first half of a node cycle (the last half-word is sampled on a falling edge) and 2 ``T`` later when it starts in the second half. Word 15 is in a core register 2 ``T`` after its read edge. The latency from the last sample to the start of ``J + 4`` is therefore

.. math::

   L = (D + 18)\,T - C

and the write-to-read margin of word 15 is ``m = L - 3.5 T`` for a frame starting in the first half and ``m = L - 4 T`` for one starting in the second.

The read must come at least one node period after the write (``m`` >= ``T``), and you choose the smallest ``D`` that keeps this for the latest node:

1. Set ``D`` large enough that every locked node reads a margin of 2 or more. The default of 20 is enough when every frame of crossing ``b`` starts at the pins no later than 200 ns after the start of ``I_b``.
2. Clear the monitor (``COMMAND`` bit 0) and let it run for at least one orbit.
3. Read the smallest margin ``M`` over all locked nodes and set ``D`` to ``D - (M - 1)``.
4. Clear the monitor again and confirm that the smallest margin is 1 and no node shows 0.

For the latest node this gives ``T`` <= ``m`` < 2 ``T``, so ``L`` lies between 4.5 ``T`` and 5.5 ``T`` (56 ns to 69 ns) for a frame starting in the first half of a node cycle and between 5 ``T`` and 6 ``T`` (62.5 ns to 75 ns) otherwise. The allocation for this path (pins to node word, buffer write, margin and read, transport) is 7 cycles (87.5 ns), so at least one cycle is left. An earlier node waits up to the alignment depth (3 cycles) longer. The time from the pins to the sampling edge is the input buffer and ``DELAYF`` delay of the data line (up to 127 taps) and is not part of ``L``. The phase of the node clocks to the core clock is fixed by the machine clock, so ``D`` and ``L`` are the same after every reset. Reads of the earliest node must also finish before its slot is rewritten 32 node cycles after the write, so every margin must stay below 30.

A change of ``D`` takes effect in the next core cycle. When it changes by an odd number, one event start is skipped so that events stay at least two cycles apart, and events whose reader is still busy are flagged.

Spy and playback
----------------

Spy
~~~

Each receiver has a 2048-word spy memory that records the 32-bit words at the receiver's current half-word offset, one per node cycle, before any check. You arm it by writing ``COMMAND`` bit 1. The spy then writes continuously from address 0, wrapping at 2047, until its trigger, and stops after ``SPY_CONTROL.POST`` further words. ``SPY_STATUS`` then shows done and the address of the trigger word, so the words before the trigger are still in memory when ``POST`` is below 2047.

.. list-table::
   :header-rows: 1

   * - ``SPY_CONTROL.MODE``
     - Trigger word
   * - 0
     - the first word after arming
   * - 1
     - word 0 after a frame that failed in ``CONFIRM`` or ``LOCKED`` (the failed frame starts 16 words earlier)
   * - 2
     - word 0 after the frame that dropped the lock
   * - 3
     - word 0 after the frame that set the lock

You read the memory by writing ``SPY_ADDRESS`` and reading ``SPY_DATA``, which returns the word at the address and advances it by one. A read of ``SPY_DATA`` gets status 2 from the moment you arm the spy until it is done, so a host read never meets a spy write on one address. The arm command is issued at least 64 Ethernet cycles after the register write, so the mode and post count written just before it have crossed.

Playback
~~~~~~~~

Each receiver also has a 2048-word playback memory that you write through ``PLAYBACK_ADDRESS`` and ``PLAYBACK_DATA`` (the address advances by one on every data write). It holds 128 frames of 16 words, frame ``f`` at addresses ``16f`` to ``16f + 15``, word 0 first. With ``CONTROL.PLAYBACK`` set in the aligner, every event is read from playback memory ``(b + 4 o) mod 8`` at frame ``(b div 8) mod 128``, where ``o`` is the core orbit of crossing ``b``. Because the memory that serves a BCN alternates between ``n`` and ``n + 4`` from orbit to orbit, you write every frame into both memories if it must play in every orbit. Playback events carry ``ev_test`` = 1. Lock, carrier and tag are not used, and ``ev_good`` requires only that the recomputed CRC is correct and word 0 carries ``b``. A frame written with a wrong CRC or BCN therefore plays as a flagged empty frame. Events already started when you switch the mode finish in the old mode, and up to 8 events around the switch can be flagged because their reader is still busy.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect alone
   * - node ``n`` (``node_arst[n]``, asserted while its clock is absent and during qualification)
     - Receiver ``n`` returns to ``HUNT`` with orbit count 0, its counters and spy state are cleared, its delays are reloaded and stepped again, and its lock flag drops, which clears its carrier entry. The buffer contents stay. Every access to unit ``8 + n`` gets status 1 until the receiver's status has crossed again after the release. The other nodes and the event stream continue, and the crossings of node ``n`` become flagged empty frames.
   * - core (``rst_core``)
     - The aligner clears its entries, readers and pipeline, and no event is produced during the reset. After the release events start again at once, flagged until the first bunch-counter reset has set ``core_bcn_valid`` and the entries have been learned. Accesses to unit 4 get status 1 until the monitor has crossed again. The receivers continue.
   * - Ethernet (``rst_eth``)
     - The register logic, the status crossings and the command crossings restart. The settings are kept, so the receivers and the aligner run on unchanged, with the same read delay and latency. The subsystem answers a request in the first two cycles after the release with status 1 itself, and each unit answers with status 1 until its status has crossed again, which takes a few node clock cycles.
   * - board (``rst_eth_board`` together with every other reset)
     - Every setting returns to its reset value, and the receivers and the aligner take the reset values once their domains are out of reset.

Settings over an Ethernet reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master copy of every read/write register of units 4 and 8 to 15 sits in the Ethernet clock under a reset of its own, ``rst_eth_board``, which only the board reset asserts. An Ethernet reset alone therefore leaves the copy as it was, and because the source side of each settings crossing is held under the same reset, the crossing keeps sending those values throughout. The node and core domains never see a setting change or a default, even for a cycle. Writes cannot reach the copy while ``rst_eth`` is asserted, because the write strobes are cleared by it.

The copies are kept rather than taken back from the running domains because a node whose clock is absent has no running copy to give back. An Ethernet reset during a node clock outage would then lose that node's line delays, and the node would not lock again without host action. A kept copy also needs no return path for the 133 setting bits of every node.

``rst_eth_board`` is synchronized again beside each unit, and the copy is cleared only while the unit's own copies of it and of ``rst_eth`` are both asserted. Left unconnected, the port reads as 1, and the settings then return to their reset values on every Ethernet reset.

Crossings
~~~~~~~~~

Both ends of every status and command crossing are reset together. A settings crossing has its source end under ``rst_eth_board`` instead of ``rst_eth``, and both of its ends are reset by a node or core reset. After a node reset alone the node's settings are therefore sent again from the master copy and applied, and the delays are stepped to them as after any node reset. A command in flight when either side resets is lost and never executed twice.

Where requests meet
-------------------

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

Registers
---------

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
