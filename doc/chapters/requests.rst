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
