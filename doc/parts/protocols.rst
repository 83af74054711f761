Protocols
=========

Alignment slot protocol
-----------------------

The alignment slot protocol moves every node frame from its receiver, in the node clock, to the event aligner in the core clock. It is model-checked in Murphi (rumur), and the rules below are the ones the model checks. You run the models with ``make model``, and ``runs/model/README.md`` holds the figures of the last run.

Slot map
~~~~~~~~

Each node receiver owns one alignment buffer, written in the node clock and read in the core clock. The frame words of its two slots are held in a 32 x 32 dual-clock memory, and the tag of each slot in a separate 2 x 15 memory with its own read port, so that the tag can be read after the last word while the words of the next crossing are read. Both memories are ``ram_sdp`` instances and map to distributed RAM.

.. list-table::
   :header-rows: 1

   * - Memory
     - Address
     - Content
   * - words, 32 x 32
     - 16 s + w (s = 0, 1, w = 0 to 15)
     - frame word w of the frame in slot s
   * - tags, 2 x 15
     - s
     - tag of slot s


The slot of a frame is computed from the predicted BCN and the receiver's own two-bit orbit count, never from the received BCN field::

   s = bit 3 of ((predicted_bcn + 12 * orbit_count) mod 16)

This is bit 3 of the continuous crossing count plus a constant, because 3564 mod 16 = 12 and 4 x 3564 is a multiple of 16. Consecutive frames of one node therefore always use alternate slots, across the orbit wrap too, and a slot is rewritten exactly two frames (32 node cycles, 400 ns) after its previous write. A plain bit 3 of the BCN would put two consecutive frames into slot 0 at the wrap for the nodes whose last BCN of the orbit is 3556 to 3559.

Tag
~~~

The tag is written one node cycle after the last frame word of the slot. A matching tag therefore shows that the whole frame had been written when the tag was read, but not that each word was read after its write. That is why the core also checks the words it read (see Read and acceptance).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``tag_bcn``
     - predicted BCN of the frame
   * - 13:12
     - ``tag_orbit``
     - receiver orbit count, advanced when the predicted BCN wraps from 3563 to 0
   * - 14
     - ``tag_good``
     - receiver locked and the frame passed both the CRC and the BCN check

Receiver lock
~~~~~~~~~~~~~

The receiver has three states. A node domain reset (clock absent or not yet qualified) puts it in ``HUNT`` with the orbit count at zero.

.. list-table::
   :header-rows: 1

   * - State
     - Frame passes CRC (and BCN equals prediction where one exists)
     - Frame fails
     - Slot write
   * - ``HUNT``
     - go to ``CONFIRM``, prediction = received BCN + 8 (mod 3564), good count = 1
     - move to the next of the 32 half-word offsets
     - none
   * - ``CONFIRM``
     - good count + 1, go to ``LOCKED`` when it reaches 4
     - go to ``HUNT`` at the next offset
     - every frame, ``tag_good`` = 0
   * - ``LOCKED``
     - bad count = 0
     - bad count + 1, go to ``HUNT`` when it reaches 4
     - every frame, ``tag_good`` as checked

The prediction steps by 8 modulo 3564 after every frame in ``CONFIRM`` and ``LOCKED``, and the orbit count steps when the prediction wraps. A frame that fails in ``LOCKED`` is still written, with ``tag_good`` = 0, so that the slot never keeps an older frame under a fresh tag. The receiver writes both slots in ``CONFIRM`` before it can lock, so a slot left over from before a node reset is never read under a new lock. The lock flag passes a register in the node clock and crosses to the core through ``sync_bit``.

A node that restarts its frames at a different word boundary while its clock keeps running fails the CRC on every frame. After 4 failed frames the receiver drops lock and hunts again, and the aligner learns that receiver again when it locks.

Carrier learning
~~~~~~~~~~~~~~~~

The aligner keeps one entry per receiver: a valid bit, the crossing phase it carries (the core's continuous crossing count modulo 8) and the offset between the core orbit count and the receiver orbit count (2 bits).

.. list-table::
   :header-rows: 1

   * - Event
     - Action on the entries
   * - core reset
     - clear every entry
   * - ``core_bcr`` that loads a BCN other than the one the core predicted, or the first ``core_bcr`` after reset
     - clear every entry
   * - synchronized lock flag of receiver r low
     - clear entry r
   * - ``core_bcn_valid`` = 1, lock flag of r high, entry r clear
     - learn entry r from the tag of the last frame of r, within 8 crossings of its write

To learn, the aligner takes the tag's BCN x and orbit count q. With d = (``core_bcn`` - x) mod 3564 crossings since crossing x, the carried phase is the continuous crossing count minus d, modulo 8, and the orbit offset is the core orbit count of crossing x minus q, modulo 4. Entries are never learned while ``core_bcn_valid`` is 0, because a BCN that a later bunch-counter reset moves by k crossings would leave the phase wrong by k mod 8 and the orbit offset wrong near the wrap, and every record from that receiver would be flagged until it lost lock.

Read and acceptance
~~~~~~~~~~~~~~~~~~~

For crossing b the aligner reads the slot of the receiver whose entry carries b's phase, at a fixed time after b set by the read-delay register. The slot number is computed with the receiver's orbit count (core orbit minus the learned offset). Every word must be read at least one node period after its write and before the slot is rewritten two frames later. The tag is read after the last word.

The event is good only if every condition below holds. Otherwise the core emits a flagged empty record.

.. list-table::
   :header-rows: 1

   * - Condition
     - Catches
   * - ``core_bcn_valid`` = 1
     - BCN not yet set by a bunch-counter reset
   * - exactly one valid entry carries b's phase and that receiver's synchronized lock flag is high
     - unlearned, unlocked or conflicting receivers
   * - ``tag_bcn`` = BCN of b and ``tag_orbit`` = core orbit of b minus the offset
     - stopped node, frame from an earlier orbit
   * - ``tag_good`` = 1
     - CRC or BCN failure seen by the receiver
   * - CRC recomputed by the core over the 16 words as read is correct
     - late frame, words read while being written
   * - BCN field of word 0 as read = BCN of b
     - late frame whose slot still held an older complete frame

The last two checks are needed because a frame that arrives later than the phase margin is read while it is being written. The dual-clock RAM then returns old, new or mixed words, but the tag is read later and matches. The core's own CRC and BCN check on the words actually read is the only guard in that case, and ``ev_good`` must include it.

Resets
~~~~~~

A node reset clears only that receiver's state. The buffer contents are kept, and the tag and the ``CONFIRM`` writes keep them from being accepted. A core reset clears the aligner entries and the read pipeline, and the core emits no good record until a bunch-counter reset has set the BCN and the entries are learned again. The buffer needs no joint reset, because no pointer crosses the boundary.

Slot model
~~~~~~~~~~

The slot model (``proto/slot.m``) steps the whole system one bunch crossing at a time. Each crossing advances the machine and the core counters, applies the bunch-counter reset, lets every running receiver write one word, reads the first word of crossing t-2 and the second word and the tag of crossing t-3, and updates the lock synchronizers and the aligner entries. A late frame writes each word in the crossing in which it is read, and the read then returns the old word, the new word or a mixed word. Every word carries its true crossing and orbit as a label that the logic never reads, and the model fails if a good record holds a word of another crossing or orbit. It also fails if, 16 crossings after the last fault, a record is flagged or a receiver is not locked. Up to 3 faults are drawn from core reset (with any BCN), node clock stop and return, a restart at another word boundary, a corrupted frame and a late frame.

The model runs at the smallest size in which the carrier of a BCN alternates from orbit to orbit: 2 nodes, an orbit of 3 crossings, 2 words per frame and the 2-bit orbit count. An orbit of 3 crossings leaves a remainder of half the round robin, as 3564 mod 8 = 4 does, and 4 orbits of 3 crossings are a multiple of 2 x 2 crossings, as 4 x 3564 is of 16, so the slot map alternates in the same way. Lock needs 2 good frames, one per slot, and unlock needs 2 failed frames, the smallest count at which one failure does not unlock.

It leaves out the CRC arithmetic (a frame passes only when both words come from one frame and neither is corrupted, and a word that aged out keeps its BCN and passes), the 32 half-word offsets (a receiver tries 2 word offsets), synchronizer delays longer than one crossing, a late frame by more than one crossing (its tag is read before it is written and the tag check flags it), and every timing inside a crossing other than the collision of a late frame.

What the slot model found
~~~~~~~~~~~~~~~~~~~~~~~~~

Each row gives a rule that was left out or changed in a copy of the model, and the counterexample that the model then found.

.. list-table::
   :header-rows: 1

   * - Rule left out or changed
     - Counterexample
     - Rule now required
   * - entries learned while ``core_bcn_valid`` = 0 and kept over a bunch-counter reset (run ``slot_learn``)
     - after a core reset the entries are learned from a wrong BCN and the first bunch-counter reset moves the BCN. Every record of a wrongly learned receiver then stays flagged. With a late frame as well, the wrong carrier's slot still holds a frame with the same BCN from the previous orbit, the wrong orbit offset makes its tag match, and a good record carries that frame
     - clear at core reset and at a changed BCN, learn only after a bunch-counter reset
   * - no core recheck of the words read (run ``slot_recheck``)
     - a late frame is read while it is written, the slot still holds the frame from two frames earlier, and the matching tag makes it a good record
     - CRC and BCN recheck in ``ev_good``
   * - no unlock on repeated failures (run ``slot_unlock``)
     - a node restarts at another word boundary, the receiver stays locked with failing frames, and its records stay flagged
     - unlock after 4 failed frames
   * - no slot writes in ``CONFIRM`` (run ``slot_confirm``)
     - a receiver drops lock and locks again, its first locked frame is late, and the slot still holds a frame with the same BCN from an earlier orbit
     - write both slots in ``CONFIRM``

Slot test cases
~~~~~~~~~~~~~~~

The testbench must run each of these cases. Cases 1 to 4 are model counterexamples. The top-level case that runs each one is named in brackets.

1. Reset the core, let every receiver lock before the first bunch-counter reset, then give a bunch-counter reset that moves the core BCN by 3 crossings. Every record must be good from the second orbit after that reset on, and no record may carry a frame of another crossing. Repeat with a late frame as in case 2 just after the bunch-counter reset. (``orbit_move`` and ``bunch_stop_bcn`` run the first part. The repeat with a late frame is not run.)
2. Delay one node's frame by 2 node cycles beyond the phase margin so that every word is read while it is written. The record of that crossing must be flagged, and no record may carry a word of another crossing. (``late_frame``)
3. Restart one node's frames 3 half-words later without stopping its clock. The receiver must drop lock after 4 failed frames and lock again, and records from that node must be good again within 40 frames. (``boundary`` runs a shift of one word, 2 half-words.)
4. Make one receiver lose lock and lock again (restart its node at another word boundary), and make the first frame after the new lock late as in case 2. Repeat with the restart moved by one crossing at a time over 16 crossings, so that in some runs the slot still holds a frame with the same BCN from an earlier orbit. The record of the late frame must be flagged in every run. (``relock_late``: node 7 restarts one word later at 16 successive crossings, and its first locked frame comes 37.5 ns late, two node periods past its phase margin of one period. In a development run on commit b3c0ef9 the record of the late frame was flagged in all 16 runs. The aligner had learned node 7 again about 119 ns after each lock and claimed the late crossing, but in every run the slot still held the frame written two frames earlier, before the lock (BCN 16 lower, tag good 0), never a frame with the same BCN from an earlier orbit. The tag check therefore flags the record together with the recheck, and the case does not show the recheck as the only guard.)
5. Run across three orbit wraps with the orbit number coded in the jet energies and check every record for BCN 3500 to 3563. (``orbit_crc`` and ``orbit_relock``)

Register protocol
-----------------

The register protocol carries host accesses over UDP, in the register datagrams given with the formats. It is model-checked in Murphi (rumur) like the slot protocol, and the rules below are the ones the model checks.

Board state
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Reset value
     - Meaning
   * - ``issued``
     - 16
     - 0
     - the session number most recently returned in an OPEN reply. Until the first OPEN reply after a reset no session is issued, and no REQUEST matches ``issued``
   * - ``current``
     - 16 and a valid bit
     - invalid
     - the session whose requests are executed
   * - ``last_seq``
     - 16
     - none
     - sequence number of the last executed request of ``current``
   * - ``cache``
     - one RESPONSE
     - empty
     - the response of the last executed request

Sequence number a is newer than b when (a - b) mod 65536 is between 1 and 32767.

Actions
~~~~~~~

Each received datagram is handled in the first row whose condition holds.

.. list-table::
   :header-rows: 1

   * - Received
     - Condition
     - Action
   * - OPEN
     - always
     - ``issued`` = ``issued`` + 1, and + 1 again if it then equals ``current``. Send an OPEN reply with ``issued`` in the session field and the OPEN's sequence echoed. Nothing else changes.
   * - REQUEST
     - session = ``current``, sequence = ``last_seq``
     - resend ``cache``, execute nothing
   * - REQUEST
     - session = ``current``, sequence newer than ``last_seq``
     - execute, ``last_seq`` = sequence, store the response in ``cache`` and send it
   * - REQUEST
     - session = ``current``, any other sequence
     - REJECT old sequence
   * - REQUEST
     - session = ``issued`` and ``current`` invalid or different
     - ``current`` = session, execute, ``last_seq`` = sequence, store the response in ``cache`` and send it
   * - REQUEST
     - any other session
     - REJECT stale session
   * - anything else
     - 
     - drop

An operation on a unit in reset is answered with status 1 and is not performed. The request still counts as executed, so a repeat is answered from ``cache`` and the host must send the operation again in a new request.

Only the most recently issued session can become current. A session issued earlier and never used is stale as soon as a later one is issued. The board skips ``current`` when it issues a number, so a new host can never be handed the session whose window and cache belong to an earlier host.

Host rules
~~~~~~~~~~

The host keeps one request outstanding and follows these rules, and the testbench host model must follow them too.

1. After every start the host opens a session. It takes the sequence field of each OPEN from a free-running 16-bit millisecond counter and accepts only an OPEN reply that echoes the sequence of its latest OPEN. A reply to an OPEN sent before a restart then never matches, because a restart takes longer than a millisecond and the counter does not repeat within the datagram lifetime.
2. The first request of a session has sequence 0, and every new request has the next sequence number.
3. After a time-out the host resends the outstanding request with the same session and sequence.
4. On REJECT stale session it opens a new session and sends the same operations as a new request.
5. On status 1 (unit in reset) it sends the operation again as a new request.
6. It never receives REJECT old sequence for its outstanding request. The testbench host model treats one as an error.

Widths and datagram lifetime
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A delayed datagram is judged by serial arithmetic, which is only correct while a datagram cannot arrive after the host has issued 32,768 newer sequence numbers. The lifetime counts from the request to the arrival of its reply, because the board answers a delayed request with a new datagram that carries the old session and sequence. The smallest request is one minimum Ethernet frame, 84 byte times with preamble and gap, or 672 ns at 1 Gb/s, so 32,768 requests take at least 22.0 ms. The specification assumes that a request and its reply together live at most 10 ms between host and board (one switched segment, assumed figure). Within 10 ms the host can issue at most 14,881 sequence numbers, which is less than 32,768. Sessions need no serial comparison, because only the most recently issued one can become current. An old datagram could match it only after 65,536 OPENs (44.0 ms) within its lifetime.

After an Ethernet domain reset the board has no current session and ``issued`` restarts at 0. It answers every REQUEST with REJECT stale session, and it answers OPEN only after 10 ms have passed since the reset ended. Until then it rejects OPEN with reason 3 (restarting). This keeps a datagram sent before the reset from matching a session number issued after it. This rule follows from the lifetime argument and is not part of the model.

Register model
~~~~~~~~~~~~~~

The register model (``proto/regproto.m``) has one host, one board, one register and two channels of up to 4 datagrams each. The network can deliver any datagram in flight, so it reorders and delays freely, and it loses 1 and duplicates 1 datagram. The host makes 3 write requests and restarts once, and one unit can be in reset for a while. The model fails if a write executes twice, if an older write overwrites a newer one, if a request of an earlier host start executes after one of a later start, if the host accepts the response of another request or sees its request rejected as old, if the host retries more often than datagrams were lost, or if some state cannot reach the end of the host's requests.

Session and sequence numbers are 2 bits wide, and a datagram with its reply expires after 2 newer sequence numbers or 2 issued sessions. A lifetime of 2 at 2 bits keeps every delayed sequence number at or beyond half the window, as 14,881 is below 32,768 at 16 bits. It leaves out the operation body (every request is one write), reads, several hosts, the Ethernet domain reset and the lower protocol layers. The millisecond counter of host rule 1 is modelled by letting the host accept only replies to its own start.

What the register model found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule left out or changed
     - Counterexample
     - Rule now required
   * - any session issued after ``current`` accepted by serial arithmetic, and ``current`` issued again (run ``reg_sessions``)
     - a restarted host loses two OPEN replies, its session is half the window ahead and rejected as stale, it opens again until ``issued`` wraps onto ``current``, and its first request is then rejected as old or answered from the cache of the earlier host
     - only the latest issued session becomes current, and OPEN skips ``current``
   * - lifetime of 3 numbers at 2 bits (run ``reg_lifetime``)
     - a duplicate of an executed request arrives after 3 newer requests and looks newer again
     - lifetime below half the sequence space

Two rules came from counterexamples seen while the register model was written. A reply sent fresh for a delayed request outlived the datagram lifetime and matched a new request with a wrapped sequence number, so the lifetime now covers a request and its reply together. A restarted host accepted an OPEN reply meant for its earlier start and was handed that start's session, so the host now takes the OPEN sequence from a millisecond counter.

Register test cases
~~~~~~~~~~~~~~~~~~~

The numbering continues from the slot test cases. Cases 6 and 7 are model counterexamples. The unit testbench that runs each case is named in brackets. The top-level case ``registers`` runs cases 7 to 11.

6. Open a session and write. Restart the host, and let the board receive OPEN until ``issued`` has passed ``current`` by 32,768 and wrapped onto it (65,536 OPENs without a request). The next write with sequence 0 must execute. (``make long-protocol`` on ``eth_port_tb``, with ``make long-protocol-mutant`` as its planted fault)
7. Write once with sequence s, then deliver duplicates of sequence s - 1 and s - 2. Both must be rejected as old, and the register must keep the last write. (``make eth-tb`` rejects one older sequence.)
8. In session 5 write 1 with sequence 7 and hold back a duplicate. Restart the host, open session 6, write 2 with sequence 0, then deliver the duplicate. It must be rejected as stale, the register must read 2, and a repeat of the session 6 request must be answered from the cache without a second write. (``make eth-tb``)
9. Send OPEN with sequence 100, restart the host, and send OPEN with sequence 200. Deliver the reply to the first OPEN after the second OPEN. The host model must ignore it and use the session of the second reply. (no unit testbench)
10. Write to a unit held in reset, repeat the same request, then release the unit and send the write again as a new request. The first two answers must carry status 1 and only the third write may take effect. (``make eth-tb``)
11. Reset the Ethernet domain with a request of the old session in flight, then deliver it. It must be rejected as stale, and OPEN must be rejected as restarting for 10 ms after the reset. (``make eth-tb`` resets the domain during a request and rejects OPEN during the start-up hold.)
