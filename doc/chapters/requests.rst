Where requests meet
===================

This chapter gives the outcome wherever two requests can meet on one address or resource, or states that their order is free. The cases within the input subsystem and within the Ethernet port follow the table, which holds the cases of the other units.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host write to the calibration table and a core lookup of the same word
     - They cannot meet in normal operation. A write to a word of the active half is refused with status 2, and the inactive half is never read. Only the reload after a core reset writes the active half, and every event that starts before the reload has finished gives a flagged empty record.
   * - Host write to the calibration table while an earlier write, a half switch or the reload is in flight
     - refused with status 2, nothing changes
   * - Half switch and the events around it
     - The switch takes effect with the next cycle J after the core has applied it, and all twelve lookups of an event use one half. An event that starts between the write of ``CAL_HALF`` and its answer may use either half, so the order is free within that window.
   * - Calibration write that is not applied within 899 Ethernet cycles (the core enters reset)
     - status 2, and the master copy keeps the new value, which the next reload carries into the core
   * - Register access to unit 1 while the bunch domain is in reset
     - A read of ``BUNCH_COUNTERS``, ``BCR_ERRORS`` or ``ACCEPT_COUNT`` gets status 1. The settings can be read and written, and they are copied in when the domain leaves reset.
   * - Register access to unit 2 while the core is in reset
     - reads are answered, writes get status 1
   * - Register access to unit 3 while the core or the link is in reset
     - A read of offsets 0x004 to 0x007 during a core reset, or of 0x00A during a link reset, gets status 1. The other registers are answered.
   * - Register access in the first Ethernet cycle after any unit leaves reset
     - answered as usual
   * - Accept during a core reset
     - not seen by the readout. The restart count advances, so the host can see that accepts may be missing.
   * - Accept whose crossing precedes the refilled readout pipeline or the first bunch-counter reset, or whose pipeline entry has been overwritten
     - shipped with the no-data flag
   * - Accept that finds the descriptor queue full or the readout settings missing
     - counted in ``OVERFLOW_COUNT`` and not shipped, which leaves a gap in the event counter
