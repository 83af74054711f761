Resets
======

Every clock domain has its own reset. It is asserted asynchronously and released through a two-stage synchronizer in the domain's own clock, and ``timing_control`` generates all of them from the board reset, the PLL lock flags and the clock monitors. A domain whose clock stops is held in reset until the clock has been qualified again, so no domain runs on a clock that is absent or unstable.

Each reset alone
----------------

The table gives what a reset of one domain does to the board as a whole. The sections below give the effect on each unit.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted while
     - Effect on the board
   * - ``node_arst[n]``
     - board reset, or node clock n lost and not yet qualified again
     - Receiver n hunts again and its crossings give flagged empty frames. The other nodes, the event stream and the record timing are not affected. Accesses to unit 8 + n are refused until the receiver is running again.
   * - ``rst_bunch``, ``rst_core``
     - board reset, system PLL unlocked, or system not qualified
     - No event is produced. The link sends filler records with busy set. The readout FIFO is reset at both ends, the event counter restarts and the restart count advances. After the release records stay flagged until a bunch-counter reset has set the BCN, the receivers have been learned again and the calibration table has been reloaded.
   * - ``rst_link``
     - as ``rst_core``, or the link clock not aligned or not qualified
     - Every lane and the clock lane stay low, which the central trigger must treat as busy. Readout is not affected.
   * - ``rst_eth``
     - board reset, or Ethernet PLL unlocked
     - The register protocol loses its session, and every OPEN is refused for the 10 ms start-up hold. The readout FIFO is reset at both ends and the datagrams in flight are lost. No other domain is reset.

The bunch and core resets have the same conditions, so neither is ever asserted without the other. The Ethernet receive domain takes ``rst_eth`` through its own synchronizer.

The settings after an Ethernet reset depend on the unit. The timing and readout units take the BCN offset, the accept latency, the busy threshold and the restart count back from their running domains, so these survive. The input subsystem and the core return to their reset values (line delays 0, read delay 20, playback off, identity calibration table, half 0), and you must write them again.

Joint reset of crossings
------------------------

Both ends of every FIFO and handshake between two domains are held in reset while either domain is in reset, and are released together once both are out of reset. This covers ``cdc_bus``, ``cdc_pulse`` and ``async_fifo`` wherever they are used. A pointer or toggle that is reset on one side only would make the other side replay old transfers or lose new ones. A command in flight when either side resets is lost and never executed twice.

The alignment buffers need no joint reset, because no pointer crosses from the node clock to the core clock. The slot tags carry the crossing and orbit, and a slot left from before a reset is never accepted under a new lock.

No port accepts a transfer while the logic behind it is in reset. A register unit whose domain is in reset answers with status 1 (unit in reset), the bunch domain ignores the accept and bunch-counter reset pins until its settings have arrived, the readout refuses accepts until its settings have arrived, and a receiver starts framing only after its line delays are applied.

Register engine time-out
------------------------

The register engine waits at most 1024 Ethernet cycles (8.2 us) for an answer. If none comes, it answers the operation with status 1 (unit in reset) and goes on with the next one, so an access to a unit whose clock has stopped never hangs the engine. Every unit must answer within 900 cycles, so that a late acknowledge is never taken as the answer to the next access.

Recovery after a bunch-clock outage
-----------------------------------

When the bunch clock stops, the system PLL loses lock and the bunch, core and link domains are reset. The board resumes without host action when the clock returns, and the recovery budget above must stay within 50 ms.

``clock_gen`` restarts the system PLL after 2^21 Ethernet cycles (16.8 ms) without lock, which is longer than the assumed lock time of 15 ms, so a PLL that is still locking is never cut short. In the worst case the bunch clock returns just before a restart, and the PLL then locks within 16.8 ms plus 15 ms. The other items of the recovery budget add less than 3.1 ms, so the board resumes within 35 ms of the bunch clock returning, inside the 50 ms limit.

Reset tests
-----------

Every reset must be tested alone in mid-traffic, with a register access in the first cycle after it ends. The table names the runs that do this so far.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, in mid-traffic
     - Access in the first cycle after the reset
   * - node
     - top-level cases ``smoke``, ``orbit_crc`` and ``orbit_relock`` (node clock stopped)
     - not run
   * - bunch and core
     - ``link_readout_tb`` (40 core resets in mid-readout), ``make core-test`` (frames during and after the table reload), top-level cases ``bunch_stop``, ``bunch_stop_bcn`` and ``relock``
     - not run
   * - link
     - ``link_readout_tb`` (link reset alone)
     - not run
   * - Ethernet
     - ``make eth-tb`` (reset during a request), ``make link-tb`` and ``make core-test``
     - ``make link-tb`` (both testbenches) and ``make core-test``, each with a register access in the first Ethernet cycle, and ``make eth-tb`` with an ARP frame that starts as the reset ends

The top-level case ``reset_access`` stops a node clock, the bunch clock and the Ethernet oscillator and gives a board reset in mid-traffic, and polls the registers behind each reset through its release. No run of it is recorded yet.
