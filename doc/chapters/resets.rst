Resets
======

Every clock domain has its own reset. It is asserted asynchronously and released through a two-stage synchronizer in the domain's own clock, and ``timing_control`` generates all of them from the board reset, the PLL lock flags, the clock monitors and the host's ``DOMAIN_RESET`` register (unit 1, offset 0x004). A domain whose clock stops is held in reset until the clock has been qualified again, so no domain runs on a clock that is absent or unstable.

Start-up
--------

The board starts correctly from its configuration alone, so you do not need to assert ``board_reset_n`` after configuration. A reset supervisor may release the pin before configuration ends, and the pin may then stay high from power-up. The ECP5 loads every flip-flop with its set or reset value at configuration, and the RTL gives two kinds of register an initial value that yosys turns into this value. Both are needed:

* Every ``reset_sync`` starts at 11, the value that its asynchronous set also gives it. Every domain, including those whose reset only the board reset asserts, therefore starts in reset and is released through its own synchronizer two clock edges after its asynchronous condition has gone, as after any other reset. The aligner's copy of the core reset starts at 1 for the same reason.
* Every register held under a reset that only the board reset asserts starts from its reset value. These are the settings that survive an Ethernet reset, so they are correct before their reset is released and even when the Ethernet clock is not yet running.

The design has no internal power-on reset. A power-on reset generator would need a known value at configuration itself and a clock that runs from configuration on, and its output would be one more source for every domain reset. The initial values cost no logic, and since they equal the reset values, a board that does assert ``board_reset_n`` after configuration starts in exactly the same state.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register (module)
     - Initial value
   * - every domain
     - ``stages`` of every ``reset_sync``
     - 11 (reset asserted)
   * - core
     - the aligner's copy of the core reset, ``rst_aligner`` (``event_aligner``)
     - 1 (reset asserted)
   * - 0
     - ``scratch``, ``board_mac``, ``board_ip``, ``readout_mac``, ``readout_ip``, ``readout_port``, ``readout_enable`` (``eth_regs``)
     - 0, 0x02004D520001, 0xC0A8010A, 0, 0, 0x4D45, 0
   * - 1
     - ``QUALIFY_WINDOWS``, ``TOLERANCE_SHIFT`` (``timing_control``)
     - 2, 6
   * - 1
     - system and link qualified flags, lock window count, last lock state, ``UNLOCK_COUNT`` (``timing_control``)
     - 0
   * - 1
     - node clock lost flags and ``node_arst[7:0]`` (``timing_control``)
     - all 1, nodes held in reset
   * - 2
     - master copy of the table, active half, ``RECORD_LAYOUT``, ``FORWARD_ETA`` (``core_regs``)
     - identity table, 0, 0, 0xF000000F
   * - 2
     - the core's copies of the record layout and the forward mask (``core``)
     - layout 1, 0xF000000F
   * - 4
     - ``delay_master``, ``playback_master`` (``aligner_registers``)
     - 20, 0
   * - 8 to 15
     - ``lock_frames``, ``unlock_failures``, ``spy_mode``, ``spy_post``, ``spy_read_address``, ``playback_address``, ``delay`` (``node_unit``)
     - 4, 4, 0, 1024, 0, 0, 0 for all 16 lines
   * - link
     - layout copy of the filler (``link_serializer``)
     - 0, layout 1
   * - link
     - ``record_phase``, the core phase of the last record, which places the filler records (``link_readout``), and bit 1 of ``LINK_STATUS`` (``link_serializer``)
     - 1, the phase of the reset read delay

The settings of unit 3 and the other settings of unit 1 are held under ``rst_eth``, which starts asserted, so they take their reset values from it. The synchronizer stages of ``sync_bit``, ``cdc_bus``, ``cdc_pulse`` and ``async_fifo`` need no initial value. Each crossing is held in its joint reset, which starts asserted, for at least two edges of each clock, and these edges flush the stages with the reset value of the other side before any logic reads them. The FIFO memories and the data registers of ``fifo_slice`` are read only after a write.

In the synthesis of commit cf236fb, 3,017 flip-flops of the netlist carry an initial value, none of them conflicts with its reset value, and each maps to a TRELLIS_FF whose REGSET equals it.

Each reset alone
----------------

The table gives what a reset of one domain does to the board as a whole. The sections below give the effect on each unit.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted while
     - While in reset
     - Afterwards
   * - ``node_arst[n]``
     - board reset, node clock n lost and not yet qualified again, or ``DOMAIN_RESET`` bit n
     - Receiver n ignores its lines and hunts again, and its crossings give flagged empty frames. Unit 8 + n answers status 1. The other nodes, the event stream and the record timing are not affected.
     - Receiver n takes its line delays and settings again from the Ethernet-domain master copy and locks, and the aligner learns it again at that lock. Its records are good from then on. The restart count, busy and every other unit are unchanged, and so is the latency.
   * - ``rst_bunch``
     - board reset, system PLL unlocked, system not qualified, or ``DOMAIN_RESET`` bit 8
     - The accept and bunch-counter reset pins are ignored, so an accept in this time is lost and not counted. ``BUNCH_COUNTERS``, ``BCR_ERRORS`` and ``ACCEPT_COUNT`` answer status 1. Records go on at the same latency but are flagged, because the BCN is not valid. The core phase is kept.
     - BCN valid (``STATUS`` bit 4) stays 0 until the next BCR, and records are good again once the aligner has learned the nodes after that BCR. ``ACCEPT_COUNT`` and ``BCR_ERRORS`` start again from 0, and the BCN offset and accept latency are copied in again before the pins are sampled. The restart count is unchanged and the core is not reset. The latency is unchanged.
   * - ``rst_core``
     - board reset, system PLL unlocked, system not qualified, or ``DOMAIN_RESET`` bit 9
     - No event is produced. The link sends filler records with busy set, in the record layout in force. The readout FIFO is reset at both ends, and the datagrams of the accepts in flight are lost. Writes to unit 2 and reads of the core-side registers of units 3 and 4 get status 1. Unit 2 still answers reads from its master copies.
     - The restart count (``RESTART_COUNT`` and the datagrams) advances by 1 and the event counter restarts at 0. The calibration table, active half included, is reloaded from the Ethernet-domain master copy, and the record layout and forward mask are sent again before the half. The core's own layout and mask were kept through the reset. The aligner has cleared what it learned. The core takes the BCN as valid again from the next BCR, and the aligner learns the nodes after it. The latency is unchanged.
   * - ``rst_link``
     - as ``rst_core``, the link clock not aligned or not qualified, or ``DOMAIN_RESET`` bit 10
     - Every lane and the clock lane stay low, which the central trigger must treat as busy. Records made in this time are not sent. ``LINK_STATUS`` answers status 1. Readout is not affected.
     - The serializer resumes with the next record, at the same latency and link phase. The link's copy of the record layout is kept, so its filler records keep their CRC preset. The restart count is unchanged.
   * - Ethernet receive (``clk_eth_rx``)
     - ``rst_eth``, or ``DOMAIN_RESET`` bit 11
     - The RGMII receiver drops every frame. The receive FIFO is reset at both ends and a frame in flight is lost.
     - The register session is kept, and a lost request is recovered by the host's retry. Readout and every other domain are unchanged.
   * - ``rst_eth``
     - board reset, or Ethernet PLL unlocked
     - The register protocol loses its session, and every OPEN is refused for the 10 ms start-up hold. The readout FIFO is reset at both ends and the datagrams in flight are lost.
     - No other domain is reset.

The bunch and core resets share the conditions that come from the board and the system PLL, so a clock or lock loss resets both together. ``DOMAIN_RESET`` resets either of them alone. ``rst_eth`` is not in the register, because the host cannot reset the domain that answers it. An Ethernet reset alone comes only from an Ethernet PLL lock loss or the board reset.

Every setting survives an Ethernet reset alone, so the latency and the records do not change and the board resumes without the host. The BCN offset, the accept latency and the monitor settings of unit 1, the busy threshold and the restart count of unit 3, the settings of unit 0, the input subsystem's master copies, the calibration table with its active half, the record layout and the forward mask are held under a reset that only the board reset asserts. These registers are never written while ``rst_eth`` is asserted. A domain that is in reset, such as a node whose clock is stopped or a core held by a lock loss, has no running copy to take back, which is why every master copy is kept rather than taken back.

Host reset actions
~~~~~~~~~~~~~~~~~~

A write to ``DOMAIN_RESET`` starts a hold of 64 Ethernet cycles (512 ns) for every bit set, and each hold asserts its domain's reset alone. When the hold ends, the reset is released through the domain's own synchronizer. A write of a bit whose hold is still running starts its 64 cycles again, and the reset is not released in between. A read returns 1 in bits 11:0 while the hold of that domain runs, not while its reset is asserted.

The node holds drive ``node_arst`` directly, and the receive hold reaches the port's RXC synchronizer one Ethernet cycle later. The bunch, core and link holds first pass a two-stage synchronizer in the domain's own clock, so their resets assert just after a clock edge of the domain. The core then never captures a bunch register that is half cleared, and the link never captures a half-cleared core record. These resets therefore last 64 Ethernet cycles plus up to three cycles of the domain's clock (72, 67 and 66 Ethernet cycles for the bunch, core and link in ``timing_control_tb``).

The write is answered with status 0 once every reset it requested is asserted. The unit waits 16 cycles and then for the bunch, core and link resets to be seen in the Ethernet domain. In ``timing_control_tb`` the answer comes 20 Ethernet cycles after the unit samples the request, for every bit. A domain that is already in reset from its own condition stays in reset while that condition lasts, whatever the hold does. Such a write starts no second reset, so a core held in reset by an unlocked system PLL advances the restart count once.

In the receive domain the port closes a frame that its parser has started with one byte marked as an error. The cut frame is then counted in ``COUNT_FCS_ERRORS`` and dropped alone, and the next frame is not joined to it.

Bunch and core apart
~~~~~~~~~~~~~~~~~~~~

Every path between the bunch and core domains lies in ``timing_control``. While the bunch domain is in reset its tick stops, so the core phase runs on by itself and stays correct, and ``core_bcn_valid``, ``core_bcr`` and ``core_accept`` stay low. When the bunch domain restarts its tick resumes in the same phase. After a core reset alone the core ignores the tick until it has two real samples, so a reset value is never taken as a tick edge, and it locks on the running tick within three crossings. ``core_bcn_valid`` then waits for the next BCR, as after a bunch reset. The crossings to and from the Ethernet domain are ``cdc_bus`` instances with the joint reset described below.

Aligner reset copy
~~~~~~~~~~~~~~~~~~

The event aligner is reset from a copy of ``rst_core`` (``rst_aligner`` in ``event_aligner``), a plain register clocked by ``clk_core`` and kept apart in synthesis, so that the placer puts it beside the aligner. Without the copy the one ``rst_core`` register drove the aligner, the core and the readout pipeline, and on seed 2 of the release 2.0 run its route of 5.03 ns across the device to the aligner limited ``clk_core`` (11.68 ns). The copy asserts and releases the aligner one core cycle after the rest of the core domain. An exact duplicate of ``rst_core`` would have to share the first stage of its synchronizer in ``timing_control``, and a second synchronizer on the same asynchronous condition can release one cycle apart from the first, so it would not be exact either.

The outcomes in the table above are unchanged by that cycle:

* When ``rst_core`` is asserted the aligner runs one cycle longer. Its event stream goes to the core, which is in reset and clears its pipeline in every such cycle, and its reads of the alignment buffers and playback memories change nothing in them.
* When ``rst_core`` is released the core runs one cycle while the aligner is still in reset. The aligner's event line is empty then, as it is after a joint release, so the core sees no event. Unit 4's core side (``aligner_registers``) samples the aligner's monitor outputs in that cycle and finds their reset values, the same values that a joint release gives. Its settings and clear pulse reach the aligner only through crossings that take several cycles after the release.
* The aligner starts its first event in the cycle it leaves reset and aligns every later event to ``core_phase`` and the read delay. After a core reset ``core_phase`` itself settles only within three crossings, so the first events fall at a time that depends on the release, with or without the copy. They give flagged empty records, because the aligner has learned no node and has no settings from unit 4 yet, and the table is still being reloaded. A good record needs a node learned after the next BCR and the reloaded table, and it keeps the cycle that ``core_phase`` and the read delay give it, so the latency is unchanged.

The top-level cases ``reset_core``, ``reset_core_l2`` and ``reset_core_host`` compare every record with the model and the latency of every node to the picosecond across a core reset.

Joint reset of crossings
------------------------

Both ends of every FIFO and handshake between two domains are held in reset while either domain is in reset, and are released together once both are out of reset. This covers ``cdc_bus``, ``cdc_pulse`` and ``async_fifo`` wherever they are used. A pointer or toggle that is reset on one side only would make the other side replay old transfers or lose new ones. A command in flight when either side resets is lost and never executed twice.

The alignment buffers need no joint reset, because no pointer crosses from the node clock to the core clock. The slot tags carry the crossing and orbit, and a slot left from before a reset is never accepted under a new lock.

No port accepts a transfer while the logic behind it is in reset:

* a register unit whose domain is in reset answers with status 1 (unit in reset),
* node lines are ignored, and a receiver starts framing only after its line delays are applied,
* the accept and bunch-counter reset pins are ignored during a bunch reset and until the bunch settings have arrived after it,
* the link lanes stay low,
* the readout FIFO refuses writes, and the readout refuses accepts until its settings have arrived,
* the RGMII receiver drops frames.

A status read through a crossing answers status 1 until the first copy after the release has arrived (96 ns after ``rst_bunch`` falls for the bunch counters in ``timing_control_tb``).

Ethernet reset and bus copies
-----------------------------

The Ethernet domain spans the whole die, because every unit holds its registers in it. No single register drives a reset or a bus request into more than one unit. ``timing_control`` synchronizes ``rst_eth`` once, and every unit synchronizes it again in a ``reset_sync`` of its own, which the placer can put beside the unit. The route from the first synchronizer to each copy is a plain register-to-register route with no gate on it. The reset is asserted through every copy at once, because each copy takes it asynchronously, and each level of copies releases it two Ethernet edges after the level above.

The register bus is copied in the same way. The top level registers the engine's request twice for every unit group. The first register spans the distance from the port, and the second, whose only loads are the unit's decode, can be placed beside the unit. The input subsystem registers the request once more where it enters and three times more on its way to each node unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bus copies
     - Ethernet reset
     - Settings reset
   * - 1
     - ``timing_far_*``, ``timing_bus_*``
     - ``rst_eth``, the first synchronizer itself
     - board reset synchronizer of ``timing_control``
   * - 2
     - ``core_far_*``, ``core_bus_*``
     - ``rst_eth_core``
     - ``rst_eth_board_core``
   * - 3
     - ``link_far_*``, ``link_bus_*``
     - ``rst_eth_readout``
     - ``rst_eth_board_readout``
   * - 4
     - ``inputs_far_*``, ``inputs_bus_*``, ``request_*``
     - ``rst_eth_inputs``, and ``rst_units`` for the requests
     - ``rst_aligner_settings``, from the aligner's own board reset copy and ``rst_units``
   * - 8 + n
     - as unit 4, then ``node_request`` and ``node_select`` of node n
     - ``rst_eth_node`` of node n
     - ``rst_settings_node``, from the node's own board reset copy and ``rst_eth_node``

The Ethernet port takes the first synchronizer's ``rst_eth`` itself, and each of its blocks (receive parser, protocol engine, unit 0, MDIO, readout sender, transmitter and the port's own registers) synchronizes it in a ``reset_sync`` of its own. Every block therefore releases two Ethernet edges after ``rst_eth``, the edge at which the whole port released from its one synchronizer in release 2.0, and no reset register drives blocks at both ends of the port. The receive clock domain's synchronizer takes a copy of the receive hold with a synchronizer of its own for the same reason.

Every copy is a ``keep`` register, because yosys would otherwise merge identical registers back into one register with a net across the die. ``make copies-check`` counts the copies in the synthesized netlist: 25 request registers and 25 offset registers on separate flip-flops, and both flip-flops of every ``reset_sync`` of the elaborated design.

Units 1 and 3 register the request together with the first terms of its decode: the unit number, whether the offset lies in page 0, the low offset bits, the range of a written value, and the valid flags of the status copies that decide status 1. They judge the access from these registers a cycle later, so each answers one Ethernet cycle later than in release 2.0. Unit 1 still decodes a ``DOMAIN_RESET`` write straight from its bus copy, so the hold rises at the Ethernet edge after the request, as before.

The first-cycle outcomes are those of the requests chapter. Units 1 and 3 sample their valid flags at the edge that samples the request. A node request passes three more registers than in release 2.0 before its node unit judges it, and the node's status copy can arrive in that time, so the first of these registers also samples the node's status flag. The node unit answers status 1 unless the flag was set both there and when it decodes the request. Without that sample the read of unit 8 in the first cycle after the Ethernet reset was answered with status 0 and the value (``reset_eth`` on the RTL of commit 512432e). The settings resets of units 4 and 8 to 15 are released with ``rst_units`` and ``rst_eth_node``, two Ethernet edges later than in release 2.0. No write can reach a master copy in between, because the write strobes are cleared by the unit's Ethernet reset and the input subsystem holds every request off with status 1 until ``rst_units`` is released. A node or aligner request reaches its unit only after that release, so every reset still reaches every flip-flop of its unit before the unit's first transfer.

Register engine time-out
------------------------

The register engine waits at most 1024 Ethernet cycles (8.2 us) for an answer. If none comes, it answers the operation with status 1 (unit in reset) and goes on with the next one, so an access to a unit whose clock has stopped never hangs the engine. Every unit must answer within 900 cycles, so that a late acknowledge is never taken as the answer to the next access.

Recovery after a bunch-clock outage
-----------------------------------

When the bunch clock stops, the system PLL loses lock and the bunch, core and link domains are reset. The board resumes without host action when the clock returns, and the recovery budget above must stay within 50 ms.

``clock_gen`` restarts the system PLL after 2^21 Ethernet cycles (16.8 ms) without lock. The timer counts from the loss of lock, not from the return of the clock, so a PLL that started to lock while the timer ran is cut short by the restart unless it locks first. With the assumed lock time of 15 ms this happens when the clock returns more than 1.8 ms after the loss of lock and less than 15 ms before the restart. The worst case is a return just after 1.8 ms, when the restart cuts a lock that was about to finish, and the PLL then locks 15 ms after the restart, at most 16.8 ms plus 15 ms after the return. The other items of the recovery budget add less than 3.1 ms, so the board resumes within 35 ms of the bunch clock returning, inside the 50 ms limit.

The full-length recovery runs (``make long-recovery``, ``runs/long/README.md``) simulate this with the real restart timer, the real 1 ms qualification windows and a PLL model that locks in 15 ms. Good records came back 17.2 ms after a return just before a restart, and 32.2 ms after the worst case above.

Reset tests
-----------

Every reset must be tested alone in mid-traffic, with a register access in the first cycle after it ends. The table names the runs that do this. Each top-level case ``reset_<domain>`` resets its domain once by a host write of ``DOMAIN_RESET`` and once from the testbench at a known edge, and places a transfer on every port behind the domain at the last clock edge before the reset and at the first edge with the synchronized reset low. Register requests that the host cannot place on an exact cycle are driven onto the unit's own bus input, and the log names the path. Every record and datagram is compared with the reference model and the latency of every node with the latency before the reset, to the picosecond. The register access in the first Ethernet cycle after the release must get exactly the outcome that the requests chapter gives for it.

Each ``reset_<domain>`` case also runs as ``reset_<domain>_host`` (plusarg ``+host_only``), which resets the domain by the host write alone and checks it from the pins. It compares the records and datagrams with the reference model and the latency of every node to the picosecond, and it checks the ``DOMAIN_RESET`` read-back while the hold runs, the restart count, the status flags and what the reset leaves on the pins for each domain:

* flagged records of the node, for a node reset,
* the BCN-valid flag of ``STATUS``, for a bunch reset,
* busy records and exactly one new restart count, for a core reset,
* a silent link clock lane of 512 ns plus its synchronizer, with at most the one record cut, for a link reset,
* a request frame cut by the receive hold and counted once in ``COUNT_FCS_ERRORS``, for an Ethernet receive reset.

``reset_eth_host`` runs the oscillator stop alone. The host variants, ``settings_eth``, ``reset_held`` and ``no_board_reset`` run on the synthesized netlist (``make tb-netlist``), as the verification chapter describes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, in mid-traffic
     - Access in the first cycle after the reset
   * - node
     - ``timing_control_tb`` (``DOMAIN_RESET`` bits 0 to 7, each asserting its own ``node_arst`` alone for 64 cycles), top-level cases ``smoke``, ``orbit_crc`` and ``orbit_relock`` (node clock stopped), top-level cases ``reset_node0`` and ``reset_node7`` (the earliest and the latest node)
     - top-level cases ``reset_node0`` and ``reset_node7`` (unit 8 + n). ``timing_control_tb`` reads unit 1 in the first Ethernet cycle after each ``node_arst`` falls
   * - bunch
     - ``timing_control_tb`` (``DOMAIN_RESET`` bit 8 with accepts and a BCR around it, core phase checked in every core cycle), ``link_readout_tb`` (BCN invalid while the core and the link run), top-level case ``reset_bunch``
     - ``timing_control_tb`` (unit 1 ``STATUS``), top-level case ``reset_bunch``
   * - core
     - ``timing_control_tb`` (``DOMAIN_RESET`` bit 9, the bunch domain counting accepts throughout), ``link_readout_tb`` (40 core resets in mid-readout), ``make core-test`` (frames during and after the table reload), top-level cases ``reset_core`` and ``reset_core_l2`` (layout 2, every filler record checked with the layout 2 CRC and busy set)
     - ``timing_control_tb`` (unit 1 ``STATUS``), ``link_readout_tb`` (unit 3 ``READOUT_STATUS``, status 1 until the status copy), top-level case ``reset_core``
   * - bunch and core together
     - top-level cases ``bunch_stop``, ``bunch_stop_bcn`` and ``relock``
     - not run
   * - link
     - ``timing_control_tb`` (``DOMAIN_RESET`` bit 10), ``link_readout_tb`` (link reset alone), top-level case ``reset_link``
     - ``timing_control_tb`` (unit 1), ``link_readout_tb`` (``LINK_STATUS`` status 1, ``READOUT_STATUS`` answered), top-level case ``reset_link``
   * - Ethernet receive
     - top-level case ``reset_eth_rx``. ``timing_control_tb`` checks only the hold that leaves unit 1 (``DOMAIN_RESET`` bit 11)
     - top-level case ``reset_eth_rx``
   * - Ethernet
     - ``make eth-tb`` (reset during a request), ``make link-tb`` and ``make core-test``, top-level case ``reset_eth``
     - ``make link-tb`` (both testbenches) and ``make core-test``, each with a register access in the first Ethernet cycle, ``make eth-tb`` with an ARP frame that starts as the reset ends, top-level case ``reset_eth``

``timing_control_tb`` also checks that every ``DOMAIN_RESET`` bit asserts its own reset and no other, that the write is answered only once the reset is asserted, that bits 31:12 are refused with status 2 and assert nothing, that the register reads back the running holds, and that a second write restarts the hold.

The top-level case ``reset_access`` stops a node clock, the bunch clock and the Ethernet oscillator and gives a board reset in mid-traffic, and polls the registers behind each reset through its release. The case ``settings_eth`` writes every setting of units 0 to 4 and 8 to 15, the calibration table and its active half included, resets the Ethernet domain alone and reads every setting back, with the latency compared to the picosecond. The results are in ``runs/tb/README.md``.

The case ``reset_held`` writes ``DOMAIN_RESET`` for domains already held in reset by their own condition (node 3 with its clock stopped, then bits 8 to 10 with the bunch clock stopped). The write must be answered with status 0 and read back, every unit behind the domain must still answer status 1 after the hold has ended, the domains must recover once the clock returns, and ``RESTART_COUNT`` must advance by exactly 1.

The case ``no_board_reset`` keeps ``board_reset_n`` high from time 0, places the nodes as ``latency_0`` does and reads 244 settings back at their reset values, which are every setting of units 0 to 4 and 8 to 15, ``RECORD_LAYOUT`` and ``FORWARD_ETA`` included. The board must lock, its records must be bit-exact and the latency of every node must equal that of ``latency_0`` to the picosecond. In a development run on the RTL of commit b3c0ef9, ``no_board_reset`` and ``latency_0`` gave the same latency for nodes 0 to 7 (221,750, 216,393, 211,036, 205,679, 200,321, 194,964, 189,607 and 184,250 ps). ``no_board_reset`` gave the same figures on the synthesized netlist of that commit (the netlist build of ``make tb-netlist``, case run alone), and read the 242 settings of that testbench at their reset values on both. The figures of the release 2.0 run are measured in that run.
