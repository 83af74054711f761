Verification
============

The board is verified in a self-checking top-level testbench that drives the real pins of
``merger_top`` and compares every output record with the C++ reference model. The testbench
runs under Verilator with ``--timing``. The reference model is linked in through DPI-C, so the
testbench and the model share one packing of frames, records and link lanes.

Testbench structure
-------------------

The testbench top (``tb/top/tb_top.sv``) contains the board, eight node models, the bunch clock
and trigger source, the link receiver, the host on the RGMII port and the scoreboard. State
shared between them (the crossing timeline, the frames as sent, the accepts, the link records as
received, the calibration tables as switched, the grace windows and the scoreboard counts) is
held in the package ``tb_pkg``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/top/tb_pkg.sv``
     - crossing timeline, frame generation, scoreboard, DPI-C imports
   * - ``tb/top/tb_clocks.sv``
     - bunch clock with frequency offset and outages, BCR, random accepts, 25 MHz oscillator
       with outages
   * - ``tb/top/node_model.sv``
     - one processor node: 16 DDR lines and a forwarded clock
   * - ``tb/top/link_receiver.sv``
     - output link receiver
   * - ``tb/top/host_pkg.sv``
     - Ethernet, ARP, IPv4, UDP and register datagram building and parsing, CRC-32
   * - ``tb/top/rgmii_host.sv``
     - PHY side of RGMII: receive clock, frame transmission, capture of the board's frames
   * - ``tb/top/tb_host.svh``
     - host following the host rules of the register protocol, readout datagram checker
   * - ``tb/top/tb_top.sv``, ``tb/top/tb_cases.svh``, ``tb/top/tb_host_cases.svh``
     - board instance, status monitor and the cases
   * - ``tb/top/tb_layout_cases.svh``, ``tb/top/tb_boot_cases.svh``
     - record settings and their cases, the start without a board reset
   * - ``tb/top/tb_long_cases.svh``
     - full-length cases of ``tests/cases/long.list``
   * - ``tb/top/tb_selftest.sv``
     - self-test of the testbench on an ideal board, with planted faults
   * - ``tb/top/run_cases.py``
     - case runner, line coverage summary

The testbench keeps a machine crossing count that advances every 25 ns even while the bunch
clock pin is stopped, as the nodes do. Crossing ``c`` has BCN ``(c - c_BCR) mod 3564``, where
``c_BCR`` is a fixed crossing of the run. A case can move the machine orbit, and from then on the
BCN counts from a new ``c_BCR``. BCR and accept change on the falling edge of the bunch clock, so
the board samples them half a period later. The BCR is sampled in the crossing before the one
with BCN 0, because the board loads the offset into the crossing after the one in which it
samples the BCR.

The testbench instantiates ``merger_top`` with ``WINDOW_CYCLES`` = 2500, so the clock
qualification window is 20 us in place of 1 ms. A board reset then takes about 64 us of simulated
time. A node whose clock returns is held in reset for up to three windows (2400 crossings).

The Ethernet start-up hold is shortened in the same way, from 10 ms to 20 us. The top level has
no parameter for it, so 20 us after every release of ``rst_eth`` the testbench forces the hold
counter of ``eth_port`` to two cycles before its end and releases it again. A case can set
another length (``startup_ns``) for the releases that follow, as ``restart_eth_outage`` does.

The simulation is built with ``SIMULATION`` defined, which turns on the collision model of
``ram_sdp``. A read within 1.5 ns of a write to the same address on the other clock returns a
random mix of old and new bits, and the memory counts such reads (``collisions``) for the
testbench.

Almost all of the simulation time goes to Verilator's scheduler, not to the design, so the
testbench keeps the number of triggers and waiting processes small. A process that waits for
long, such as a job queue, waits in a loop with ``@()`` on the variables of its condition and
never with ``wait()``, because Verilator 5.046 resumes a process in ``wait()`` in every delta
cycle. A task that waits on one of its own variables adds a trigger wherever it is expanded,
so such a task is written to wait on shared variables only. The DELAYF model gives each delayed
edge a process of its own and passes an edge at once at tap 0, so an idle line has no waiting
process.

Node model
----------

Each node sends the frame of every crossing whose count modulo 8 equals its phase. Node
positions are permuted against phases (positions 0 to 7 carry phases 3, 6, 0, 5, 1, 7, 2, 4).
The frame of crossing ``c`` starts at the time of crossing ``c`` plus a common node latency,
the node's own offset and its wander. Frames follow each other without a gap.

The cases without a host keep ``READ_DELAY`` at its default of 20 and move the nodes instead,
which has the same effect on the phase margin and on the latency. With the default read delay
of 20, the latest node reads a phase margin of 2 at a node latency of 234.125 ns, 1 from
234.5 ns to at least 245.5 ns, and 0 at 248.5 ns. Every case except ``latency`` uses 240 ns,
inside that range. You can override it with ``+node_latency_ns=``.

A frame is packed by the model (``model_frame_pack``) from jets, tower sums and a BCN. The
jet energies are a hash of the crossing count and the seed, so a run repeats exactly. The
lines carry word bit ``l`` in the first half of each node clock cycle and bit ``16+l`` in the
second. The forwarded clock rises in the middle of the first half and falls in the middle of
the second.

The forward sums (fExA, fEyA, fExB, fEyB) are drawn from the same hash after the tower sums, so
the jets and tower sums of a crossing are the same as in release 1.0. Each field takes -4096 and
4095 with a chance of 1 in 32 each, and any other value of its 13-bit range otherwise. Every case
sends them, and layout 1 records do not depend on them.

.. list-table::
   :header-rows: 1

   * - Setting
     - Effect
   * - ``offset_ns``
     - static skew and node clock phase, up to 37.5 ns between nodes
   * - ``wander_ns``, ``wander_ppm``
     - slow triangular phase wander of the given amplitude, with a slope of the given
       number of ppm
   * - ``error_per_mille``
     - random frames with a wrong CRC, a wrong BCN (CRC recomputed) or all zeros
   * - ``frames_stopped``
     - all-zero lines while the clock runs
   * - ``clock_stopped``
     - lines and clock held low
   * - ``force_kind``, ``forced_kind``
     - every frame of the given kind, for example CRC failures only
   * - ``boundary_shift_ns``
     - frame start moved by whole words, with zero words sent in the gap so the clock keeps
       running
   * - ``orbit_coded``
     - the orbit number (modulo 64) is coded into the Et2 of every jet
   * - ``early_lines``, ``early_ns``
     - the lines of the mask change the given time before the other lines and the clock, so
       the node is received correctly only with matching line delays

Link receiver model
-------------------

The receiver takes every rising edge of the clock lane as the start of a record. It measures
the bit time from consecutive record starts and samples all 17 lanes in the middle of each of
the 12 bit times. Lane ``k`` bit ``t`` is record bit ``12k+t``. The clock lane must read six
ones followed by six zeros, or the record counts as a clock-lane error.

The receiver notes every change of the lanes with its time and reads the 12 samples from these
notes at the last bit time, when it checks the record. A record then costs the simulation one
time step in place of twelve. A lane change in the same time step as a sample is read as
coming after it.

Scoreboard
----------

Every record must carry a valid CRC-8 with the preset of the layout in force. The first good record fixes the record latency in
crossings, which is the one latency for which the record equals the model's record of a sent
frame. From then on the record of crossing ``c`` is compared bit for bit with:

* the model's record of the frame sent for ``c`` when that frame was good,
* the flagged empty record of ``c`` when the frame was dropped, silent, or had a wrong CRC or
  BCN.

The busy bit is taken from the received record, because the testbench does not model the
derandomizer fill. Accepts are held while the last record reports busy. On the RTL the
testbench also checks the busy bit of every record as it leaves the core against the
readout's busy flag in the core cycle that the format chapter names for it, J+8 of the
event in crossing ``b + (D + 22) / 2``, with the read delay taken from the aligner. When
an accept reaches an empty derandomizer and the threshold is at most one datagram, the
first record whose J+4 is at or after the accept's core cycle must carry busy and the
record before it must not. A wrong busy bit fails the case. A good frame may also
give the flagged empty record while its crossing lies in a grace window. A grace window opens
when the board leaves reset (it lasts to the next BCR plus 600 crossings) and for 40 frames of
a node after that node sends a bad frame, stops or moves its frame boundary. A node whose clock
stops also gets the three qualification windows. A record that matches neither is wrong, so a
stale frame or wrong jets with good status always fail the case.

Three kinds of record are accepted only around a reset:

* the link's filler record (BCN 0, status[0] and status[2] set, CRC of the layout in force) inside the global grace window,
* a flagged empty record with any BCN for a crossing before the first BCR after the reset,
  because the board's BCN is not valid until then,
* one record per board reset or bunch clock stop whose clock-lane pattern is cut, if it starts
  within 100 ns of the disturbance. It is counted as cut, not as a clock-lane error.

Host model
----------

The host stands in for the PHY and the host computer. It drives RXC at 125 MHz plus 100 ppm,
with the data centred between the edges as a PHY with its receive delay on gives it, and it
captures TXD and TX_CTL on both edges of TXC. Every frame of the board is taken apart at once:

* a register reply must carry exactly the Ethernet, IPv4 and UDP headers that the board sends
  to the host, and goes to the waiting request,
* an ARP reply is counted,
* a readout datagram goes to the readout checker,
* an ICMP frame goes to the echo checker of ``readout_flood``, which takes it as an error when
  no echo request waits for it,
* anything else, or a frame with a wrong preamble, is an error.

Processes that send frames take the wire in the order in which they asked, so a process that
sends back to back cannot keep the others off it.

The MDIO line is only pulled up, so an MDIO read finds no PHY and returns all ones. A case can
set ``phy_answers`` to turn on a PHY management model in ``tb_top``, which answers every read
with 0x1234 plus the register number.

The host follows the host rules of the register protocol. It takes the sequence of each OPEN
from a free-running counter of microseconds (a run lasts less than a few milliseconds, so a
millisecond counter would not move), accepts only the OPEN reply that echoes it, waits 5 us and
opens again on REJECT restarting, resends after 100 us without a reply, and opens a new session
on REJECT stale session. A REJECT old sequence for its own request is an error. All exchanges
run in one process of the testbench, and the cases hand their requests to it.

The readout checker requires that the event counter runs on by one within a restart count and
that a new restart count is larger than the last. Event 0 under the restart count of the datagram
before it is reported as a new core run that carries the count of an earlier one. Each datagram
must name the crossing of the oldest accept not yet shipped (the accepted crossing is the crossing
of the sampling edge less ``ACCEPT_LATENCY``), and its orbit must stay at a fixed offset from the
machine orbit within a restart count. The whole frame is then compared byte for byte with a frame built from the
model's datagram (``model_readout_datagram``). Its frame is the frame as sent for that crossing
and its record is the link record received for that crossing, which the scoreboard has already
compared with the model. A flagged record may come with its frame or with zeros. A datagram with
the no-data flag must carry zeros and is accepted only for a crossing inside the grace window
of a reset. Accepts that never get a datagram are counted.

Calibration changes
~~~~~~~~~~~~~~~~~~~

The testbench keeps every table that the host has made active as a version, with the
crossings between which it may have taken effect. Before it sends the write to ``CAL_HALF``,
it opens a window from 24 crossings before the request (the jets of a crossing reach the core
about 17 crossings after it) to the crossing in which the answer arrives. A record in that
window must match the model with either the old or the new table. Once a record has used the
new table, no later crossing may use the old one, so every switch must fall on one event
boundary and all twelve lookups of an event come from one half.

Record settings
~~~~~~~~~~~~~~~

The testbench keeps every record setting (layout and ``FORWARD_ETA``) that the host has written,
with the crossings between which it may have taken effect. A write of ``RECORD_LAYOUT`` or
``FORWARD_ETA`` opens a new setting 24 crossings before the request, and the answer closes the
window. A record in the window may match the old or the new setting, and after the answer only
the new one. Each register write is a setting of its own, so a record must match the layout and
the mask of one setting, never a mix. Once a record has used a setting, no later crossing may use
an older one. A board reset returns the settings to layout 1 and 0xF000000F at once.

The link receiver checks the CRC with the preset of the layout it was told, and with the preset
of an older setting only for a crossing inside a window. A record that fails both counts as a bad
CRC. The readout checker requires flags bit 3 to equal the layout of the record, and accepts
either value in a datagram without data, which carries no record.

Cases call ``tb_set_record_settings(layout, forward_eta)`` to change the settings. It writes
``RECORD_LAYOUT`` and then ``FORWARD_ETA``, each answered with status 0. With ``+layout=2`` or
``+forward_eta=`` the testbench makes these writes as soon as the calibration table is loaded
after the board leaves reset, and again after every board reset.

With ``+compare_layout`` the case is followed by a second measurement in the other layout, and
the latency of every node must be the same in both to the picosecond. The ``latency_N_l2`` cases
use it. ``+require_fillers`` fails the case unless a filler record of the case's layout arrived.
Note that the core's flagged records of BCN 0 with busy set, sent during the table reload after a
core reset, equal the link's filler bit for bit, so the filler count includes them.

Latency
-------

Latency is measured from pin to pin for every good record. It starts when the last bit of the
frame appears on the node lines (the start of the last half-word) and ends when the first
bit of the record appears on the link pins (the rising edge of the clock lane). The figures
are reported per node in picoseconds and in core cycles of 12.5 ns. The limit for every node,
the earliest frame included, is 19 core cycles (237.5 ns), the design target of the latency
budget.

The ``latency`` case sets the node latency to 234.5 ns, the earliest phase at which the latest
node still reads a margin of 1, and so the phase with the longest latency. Steps 1 to 7 move the
latest node later by 1.5625 ns each, across the rest of the margin. The case fails if the latest
node does not read a margin of exactly 1, as the read-delay procedure of the input part requires.
At the end of every case the smallest phase margin of each receiver is printed from the aligner's
monitor.

Cases
-----

You select a case with ``+case=NAME``. The lists in ``tests/cases/`` give the plusargs of each
run. Every case runs in layout 1 unless you add ``+layout=2``, which makes the host write
``RECORD_LAYOUT`` before any record is checked, and ``+forward_eta=`` sets ``FORWARD_ETA`` in hex.
The model then computes every record in that layout and with that mask. The lists run
``smoke``, ``relock``, ``readout``, ``reset_core``, ``reset_link`` and ``latency_0`` to
``latency_7`` in layout 2 as well, under the same names with ``_l2`` added, and ``smoke_l2`` uses
the mask 0xC0000003. The reset cases also run as ``reset_<domain>_host``, as the resets chapter
describes. ``make tb-smoke`` runs ``smoke.list`` and ``make tb-full`` runs ``full.list`` with line
coverage. The runner merges the coverage of all cases, counts the annotated lines of the files
in ``rtl/`` only, and fails when less than 90 % of them were executed.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``smoke``
     - node skew of 25 ns, wander of 0.3 ns at 20 ppm, bunch clock 15 ppm fast, 0.5 % bad frames,
       random accepts, one node clock stopped for 1.5 us, a board reset in mid-traffic and
       recovery after it
   * - ``latency``
     - latest node at one of eight phase steps of 1.5625 ns, the others spread up to 37.5 ns
       earlier, latency of every node at most 237.5 ns
   * - ``relock``
     - bunch clock outages of 1 to 2 us at random times, so the system PLL relocks and the
       link divider restarts in a random phase, with latency identical to the picosecond. The
       case counts the ALIGNWD pulses and fails if the divider never started in the wrong
       phase. The list sets ``+clkdivf_seed=12345``, because the first five draws from seed 1
       all give the same phase.
   * - ``orbit``
     - orbit-coded energies across more than three orbit wraps, one node stopped for 10 us that
       then sends CRC failures for three orbits (only flagged records for its crossings), and in
       variant 2 relocks afterwards
   * - ``bunch_stop``
     - bunch clock stopped for 20 us in mid-run with accepts continuing, no stale record after
       the restart and good records again without host action. In variant 2 the machine orbit
       moves by 3 crossings during the stop. In variant 3 it moves with the bunch clock running,
       so the first BCR corrects a valid BCN by 3 crossings and the aligner must relearn.
   * - ``boundary``
     - node 0 restarts its frames one word later (``+shift_ns=``, 12.5 by default) with its
       clock running. It must lose its frame boundary and relock without host action.
   * - ``late_frame``
     - node 7 is moved 20 ns later than its margin allows and swept by ±6 ns at 100 ppm, so its
       word and tag reads meet its writes in the collision model. At least one read must meet a
       write and at least one of its records must be flagged. Its records may be flagged but
       never wrong.
   * - ``layout_change``
     - the layout changes five times and ``FORWARD_ETA`` takes the values 0xF000000F, 0,
       0xFFFFFFFF, 0x0F0F0F0F and random masks. The energies and tower sums are reduced to an
       eighth of their range, so that the overflow bit of a layout 2 record is seen set by a
       saturated forward field alone. One write of ``RECORD_LAYOUT`` sets bits 31:1, which must be
       ignored. Every write is read back. Every setting that changes a record must be used, the
       datagrams must change layout once per change and inside its window, and the latency of
       every node must not move (design review L5).
   * - ``relock_late``
     - slot test case 4. Node 7 restarts its frames one word later at 16 successive crossings,
       and its first locked frame comes 37.5 ns late. The record of the late frame must be
       flagged in every run.
   * - ``reset_held``
     - ``DOMAIN_RESET`` written for domains already held in reset by their own condition, as the
       resets chapter describes
   * - ``no_board_reset``
     - the board starts from its configuration alone, with ``board_reset_n`` never asserted, as
       the resets chapter describes. The settings read back include ``RECORD_LAYOUT`` (layout 1)
       and ``FORWARD_ETA`` (0xF000000F). On the RTL, unit 1's node clock lost flags and
       ``node_arst`` must all be 1 at time 0, and on the RTL and the netlist no node unit may
       leave reset before one monitor window (20 us) has passed. Note that the board reset's
       synchronizers start asserted and reset these registers as the design starts, so the
       case sees what they hold at configuration, not the registers' own initial values
   * - ``layout_cut``
     - a ``RECORD_LAYOUT`` write cut by a core reset, 25 times in each direction of the layout
       change. ``DOMAIN_RESET`` bit 9 is driven on unit 1's bus copy and the layout write on
       unit 2's copy from 20 Ethernet cycles before to 4 cycles after it. Each answer must be
       status 0 with the master copy changed, or status 1 with the master copy changed (cut) or
       kept (refused). After the reload the core's copy and the link's copy must equal the
       master copy, ``LINK_STATUS`` bit 2 must show it, and every record must be in the
       master copy's layout. Each direction must have at least one write that reached the
       master copy and not the core and one that was refused. Records must be good again
       after the last reset.
   * - ``reset_core``, ``reset_core_l2``
     - with ``+link_status_in_reset``, ``LINK_STATUS`` is read from the bus 320 ns into the
       second core reset, while the core is held. It must answer status 0 with bit 2 equal to
       the layout in force and bit 0 set (filler records), and the core must still be in reset
   * - ``registers``
     - reads and writes of every unit with their exact answers, refusals (read-only, unused
       offsets, units 5 to 7, address bits 23:16, unknown op), a repeat answered from the cache,
       protocol cases 7 to 11, and two host restarts whose first writes use the old session's
       last sequence number and a lower one (design review R7). ``FRAMES`` of every receiver
       is read twice, one request per receiver, the second read about 20 us after the first.
       The first value must be above 0 and no more than the frames that the node model has
       finished at the pins. The advance must lie between the frames that the node finished
       from the reply of the first read to the send of the second and those from the send of
       the first to the reply of the second, with 2 frames more on either side for the
       receiver's pipeline and the age of the status copy. ``STATUS`` of every receiver must
       show lock after each round
   * - ``calibration``
     - twelve different eta values in every frame and a good frame on every crossing. In each
       round eight words of the inactive half are written with random factors (511 and 0 among
       them) and read back, and the halves are switched 50 to 150 crossings later, so a switch
       comes about every 600 crossings (R1)
   * - ``settings``
     - line delays of node 3 (its lines 0 to 7 change 3.5 ns early), ``READ_DELAY`` 21,
       ``BCN_OFFSET`` 17 and calibration half 1 with random factors, then a bunch clock stop of
       20 us and a node 3 clock stop of 2 us. Without host action the records must be bit-exact
       with the same record latency and the same pin-to-pin latency of every node to the
       picosecond, and the settings must read back at the end.
   * - ``readout``
     - random accepts at 200 kHz, every readout datagram checked, and a bunch clock stop just
       after an accepted crossing has reached the readout, so that the core resets in
       mid-readout. The counters ``COUNT_READOUT_SENT``, ``RESTART_COUNT`` and ``EVENT_COUNT``
       must agree with the datagrams (R5, R6).
   * - ``readout_busy``
     - ``readout`` with ``BUSY_THRESHOLD`` set to 1 word once the first datagram has arrived,
       so that every accept sets busy. Within 10,000 crossings more than 20 records must have
       raised busy and more than 20 accepts into an empty derandomizer must have been checked
       against the first record that carries them.
   * - ``readout_flood``
     - readout at the trigger rules' rate with spy reads of the largest RESPONSE, ARP requests and
       a flood of the largest echo requests, described below. It runs from ``long.list``.
   * - ``reset_access``
     - a node clock stop, a bunch clock stop, an Ethernet oscillator stop and a board reset in
       mid-traffic. Registers behind the reset are polled in requests of 24 reads through the
       reset and its release. A node clock stop right after an answered spy arm command and
       another while the command is in flight must leave the spy idle afterwards (R5).
   * - ``aligned_outage``
     - the bunch clock stopped for 30 us, then a board reset of 5 us while the board runs. From
       5 us into the outage the LEDs are read every 500 ns and ``STATUS`` three times, and both
       must read 0x1, with only the Ethernet PLL locked. Over the board reset and the 6 us after
       it, LED bit 2 (link aligned) must be clear at every read that finds bit 1 (system PLL
       locked) clear. The LEDs must return to 0xF after each.
   * - ``filler_core_reset``
     - ``DOMAIN_RESET`` written with 0x200 (core alone) with ``READ_DELAY`` at 20. Every record
       start on the clock lane, from before the reset until the link takes its first record from
       the core after the release, must come one crossing after the one before and at the offset
       from its bunch edge that 100 good records showed before the reset. The read delay must be
       even, because with an odd one the capture edge of the records is the one that a cleared
       record phase gives. The core's first records after the release are not checked, because
       they may fall at a time that depends on the release.
   * - ``filler_start``, ``filler_board_reset``
     - the filler records that the link sends from the release of its reset until the core's
       first record, with ``READ_DELAY`` at its reset value of 20, which the case reads back
       and never writes. Every record start on the clock lane is noted with the serializer's
       ``sending_filler`` from the first one on, until 100 records from the core have followed.
       The record time is then learned from the next 100 record starts. The first noted start
       must be a filler record, and from it on every start must come 25 ns after the one before
       and at the record time, both within 0.5 ns. ``filler_start`` runs from configuration
       alone (``+no_board_reset``). ``filler_board_reset`` runs after the testbench's own board
       reset and then holds ``board_reset_n`` low for 1 us in mid-traffic. Every input clock
       must run through the pulse, within one edge of its count, and ``led[1]`` must show the
       system PLL unlocked during the pulse and locked again after it. The same checks then
       apply to the filler records after the pulse, and the record time must not move.
   * - ``read_delay_parity``
     - every node sends good frames, and ``CONTROL`` is written four times with bits 31:8 kept,
       so that ``READ_DELAY`` goes from 20 to 21, 22, 21 and 20, with 5 us of traffic after each
       write. Every record start from 1 us before a write to 5 us after its answer is logged with
       its 192 bits and placed in the crossing whose model record it equals. Every crossing of
       the log must have exactly one record, in crossing order, none of them a filler record, and
       each must start within 0.5 ns of the record time of its own read delay. After each
       decrease by one, the crossing after the last one at the old read delay may have no record.
       At the end the records must be good at the record time and latency of the start.
   * - ``mdio_board_reset``
     - the PHY model answers an MDIO read of PHY 2 register 2 with 0x1236, then ``board_reset_n``
       is pulsed for 1 us. After the start-up hold, ``MDIO_STATUS`` must read 0 before any MDIO
       command. The same is required after an Ethernet reset (25 MHz oscillator stopped for
       2 us) that follows a second read. ``MDIO_STATUS`` is also read at the first session, which
       with ``+verilator+rand+reset+2`` (``mdio_board_reset_random``) checks the register after
       the testbench's own board reset from random start values.
   * - ``restart_eth_outage``
     - readout on and ``RESTART_COUNT`` 1, then the bunch clock stopped and 5 us later the 25 MHz
       oscillator stopped for 20 us, so that the Ethernet domain leaves reset while the core is in
       reset. The start-up hold of this reset is 400 us, and the bunch clock returns 300 us before
       it ends, so the core runs again inside the hold. After the hold ``RESTART_COUNT`` must read
       2, and the datagrams of the new core run must carry restart count 2 from event 0.

In ``settings`` the scoreboard counts the records that arrive while the settings are written
without checking them, and it learns the record latency again afterwards. Node 3 is allowed
two more windows than the other nodes after its clock stop, and 2 crossings per delay tap for
its lines to be stepped to their settings.

In ``read_delay_parity`` the record time of a read delay D is the record time learned at 20
from 100 good records, plus 12.5 ns for every step of D above 20, less 4.17 ns when D is odd.
An odd D puts ``rec_valid`` in core phase 0, and such a record leaves 20.83 ns after the start
of its ``rec_valid`` cycle in place of 25 ns. From 20 to 21 the record start therefore moves
8.33 ns later within its crossing, and from 21 to 22 it moves 16.67 ns later, into the next
crossing. The case takes as the last crossing at the old read delay the
one that leaves the fewest records off their record time and the fewest crossings without a
record, among the crossings whose next one reaches the new record time between the write and
2 us after its answer. A decrease by one skips the event start of the next crossing, so that
events stay two core cycles apart. The first read of each of the other seven nodes after it then
meets the last cycle of that node's previous read and is flagged, so those seven crossings may
give flagged records, placed by their BCN[3:0], and no other crossing may. The receiver takes its
latency in crossings from the record time that each record start shows, and it allows flagged
records up to 120 crossings after each decrease is written, because they leave before the
answer. Every record is therefore still checked against the model, and the intervals between
the record starts are printed. With ``+plant=`` and one of these names a check is given a wrong
expectation or a bad input: ``parity_start`` (``READ_DELAY`` 21 expected, 1000 good records
asked while learning), ``parity_match`` (the model record of every 64th crossing with bit 0
inverted, flagged records looked for 20 crossings either side), ``parity_order`` (two logged
records swapped), ``parity_copy`` (the first logged record logged again at the end, the second
taken as the filler pattern), ``parity_ignored`` (the old read delay written again),
``parity_flagged`` (no flagged record allowed) and ``parity_end`` (latency, record time and
``CONTROL`` expected off by one at the end). ``make tb-parity-faults`` runs the seven of them from
``tests/cases/parity_faults.list``, and each must make the case fail.

In ``reset_access`` a refused read must have status 1 and zero data, and a register must be
refused over one stretch only. The case prints how long after the release of each reset the
first register strobe reached the unit. It resets the bunch, core and link domains together
through the bunch clock pin, and the Ethernet domain by stopping the 25 MHz oscillator. The
cases ``reset_<domain>`` reset each domain alone through ``DOMAIN_RESET``, as the reset tests
section describes. After an Ethernet reset the clock monitors
keep their flags for two windows, so the case waits three windows before it stops a node
clock again.

In ``layout_cut`` the outcome of a write moves with its offset. The table gives a development
run of the testbench of commit 2bbc39c on the RTL it carries, each case run alone with its
plusargs from ``full.list``.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``layout_cut``
     - in each direction 6 writes applied before the reset (status 0), 10 cut before the core
       took them and 7 cut after it (status 1, master copy changed), 2 refused. 48,424 records,
       0 wrong, 4,083 filler records (2,042 in layout 1, 2,041 in layout 2), good records again
       after the last reset of each direction
   * - ``readout_busy``
     - 46,120 records checked against the readout at J+8, 6,697 with busy, 211 rises, 0 wrong.
       209 accepts into an empty derandomizer, each first shown by the record whose J+4 is its
       cycle. 216 datagrams, 0 wrong
   * - ``no_board_reset``
     - 244 settings at their reset values, node clock lost flags and ``node_arst`` 0xFF at time 0,
       every node unit first released at 64.1 us
   * - ``reset_core_l2``
     - ``LINK_STATUS`` 0x7 read at 217.2 us with the core held in reset (layout copy 2, last
       capture at link phase 2, filler records), 303 filler records in layout 2

Readout under host load
~~~~~~~~~~~~~~~~~~~~~~~

``readout_flood`` (``make long-flood``, in ``long.list``) runs readout at the trigger rules'
rate while the host loads the Ethernet port in every way the Ethernet chapter allows. Accepts are
drawn as in ``long_readout``, with a burst of 8 at the least spacing every 200 accepts, but with
a mean gap of 175 crossings in place of 190, so that a run of 2,000 accepts still averages well
above 200 kHz. While they run, the host

* reads spy memories back to back in requests of 120 operations (a ``SPY_ADDRESS`` write and 119
  ``SPY_DATA`` reads), so every RESPONSE is the largest, 1450 bytes of UDP data,
* sends every request six times, as a host does whose time-out is shorter than the reply's wait.
  The copies after the first are answered from the cache without being executed, so a largest
  RESPONSE is waiting nearly all the time,
* keeps at most two register or ARP requests waiting for an answer, which the two receive slots
  always take, and sends an ARP request every 50 us,
* floods the port with echo requests of 977 data bytes, the largest taken, in every gap that the
  other frames leave on the wire.

.. list-table::
   :header-rows: 1

   * - Check
     - Requirement
   * - accepts
     - at least 200 kHz on average, no spacing or window violation on the accept pin
   * - readout datagrams
     - one per accept, each compared byte for byte with the model's, ``COUNT_READOUT_SENT`` equal
       to the datagrams received
   * - busy
     - ``ro_busy`` never asserted while accepts run, no accept lost at a full descriptor queue
   * - derandomizer peak
     - FIFO words plus 26 words per queued descriptor at most 416 (16 datagrams, readout chapter)
   * - RESPONSE
     - every request answered within 1 ms, each RESPONSE byte for byte equal to the one built from
       the words of a first read made before the accepts started
   * - ARP
     - every request answered, each reply byte for byte
   * - echo
     - every reply byte for byte equal to the reply built from its request, in the order of the
       requests. The requests without a reply must equal ``COUNT_ECHO_DROPPED``.
   * - drops
     - ``COUNT_DROPPED`` 0, and the host sent no frame other than those counted

``+no_echo`` leaves out the flood, ``+copies=`` sets how often each request is sent,
``+arp_gap_ns=`` the spacing of the ARP requests and ``+accept_gap=`` the mean gap. With
``+plant=flood`` every check except busy is given a wrong expectation or a bad input: accepts 3
crossings apart (run it with ``+accept_gap=1``, so that they come at the least spacing), one
accept withheld from the pin, one byte of every echo reply, one bit of a spy word and the IP
address of the ARP reply changed, and every count and bound off by one. The busy check is seen
failing on the transmit order of release 2.0, as the run record in ``runs/tb/README.md`` shows.

Planted faults in the layout checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check of the record settings was seen to fail once on a fault planted in the testbench with
``+plant=``. The figures below are from a development run on commit b3c0ef9, each case run
with its seed from ``full.list`` or ``smoke.list`` and ``--expect-fail``:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Fault
     - Seen failing in
   * - ``+plant=layout_receiver``
     - receiver left at layout 1
     - ``smoke`` with ``+layout=2``, 2556 bad CRCs
   * - ``+plant=layout_mask``
     - checker told a wrong mask
     - ``latency_0_l2``, 2620 wrong records
   * - ``+plant=layout_compare``
     - layout 2 latency moved by 1 ps
     - ``latency_0_l2``, 8 nodes differ
   * - ``+plant=layout_flags``
     - flags bit 3 expected inverted
     - ``layout_change``, 116 wrong datagrams
   * - ``+plant=layout_window``
     - window closed at the request
     - ``layout_change``, layout 1 records in the window fail the CRC, 2 wrong datagrams
   * - ``+plant=layout_order``
     - every record after a write taken as out of order
     - ``layout_change``, 10654 order errors

Planted faults in the release 2.1 checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks of ``no_board_reset``, ``layout_cut``, the ``LINK_STATUS`` read in reset and the busy
bit were each seen to fail on a copy of the RTL of commit 2bbc39c with faults planted by hand.
Two copies were built, the first with the faults of the last four rows below at once and the
second with those of the first two rows.

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen failing in
   * - ``node_arst`` from the host holds alone, not from the node clock lost flags
     - ``no_board_reset``, every node unit first released 148 to 323 ns after time 0
   * - ``FORWARD_ETA`` master copy reset to 0xF000001F by the board reset
     - ``no_board_reset``, the read-back of unit 2
   * - ``node_lost`` starting at 0 and the master ``FORWARD_ETA`` starting at 0xF000001F
     - none, ``no_board_reset`` passes, because the board reset's synchronizers reset both as
       the design starts
   * - the core takes the busy flag of J+7 in place of J+8
     - ``readout_busy``, 334 wrong busy bits of 46,146, and 189 of 189 accepts into an empty
       derandomizer first shown one record late or not at all
   * - the reload after a core reset sends layout 1 in place of the master copy's layout
     - ``layout_cut``, core copy and link copy 1 after the reload with master copy 2, from the
       first write on
   * - the link's copy of the layout cleared by a core reset
     - ``reset_core_l2``, ``LINK_STATUS`` bit 2 clear with the core in reset in layout 2

Ethernet port testbench
-----------------------

``make eth-tb`` runs ``tb/eth/eth_port_tb.sv``, the port alone with the host model, a readout
FIFO and register units that answer after set delays. Besides the register protocol, ARP and
readout it sends these ICMP echo requests. Each expected reply is built by the testbench from the
request with the header that the Ethernet chapter specifies, and compared byte for byte.

.. list-table::
   :header-rows: 1

   * - Requests
     - Expected outcome
   * - 0 data bytes with padding of 0xA5, and 1, 17, 18, 19, 64, 501, 975, 976 and 977 data bytes
     - answered. Below 18 data bytes the request carries padding of 0xA5, which must not enter
       the checksum, and the reply is padded with zeros.
   * - type of service 0x28, TTL 1, don't fragment, and 12 bytes after the IPv4 datagram
     - answered with the board's own header, the trailing bytes neither checked nor echoed
   * - identifier, sequence number and data all zero
     - answered with checksum 0x0000
   * - 978 data bytes (1024-byte frame)
     - dropped, counted in ``COUNT_ECHO_DROPPED`` and ``COUNT_DROPPED``
   * - wrong ICMP checksum, with 100 and with 7 data bytes
     - dropped and counted
   * - more-fragments flag, and fragment offset 185 with ICMP bytes that are not an echo request
     - dropped and counted
   * - timestamp request, code 1, echo reply, other IP address, other MAC address, wrong IPv4
       checksum, total length one byte over the frame, total length 27
     - ignored, no count
   * - two smallest and two largest requests back to back
     - both answered, in order
   * - an echo request behind a request that executes for 2,700 cycles and another that waits
     - the echo is answered first, both slots stay in use, nothing dropped
   * - 12 readout payloads, then two echo requests, a register request, an ARP request and a
       third echo request while the datagrams leave
     - every datagram first, then echo, ARP, RESPONSE, echo in the turn after a RESPONSE. The
       third echo request finds both halves holding replies and is counted.
   * - four echo requests of 200 to 203 data bytes between three register requests and an ARP
       request, back to back
     - every frame answered once, none dropped
   * - a largest request, a smallest one, and an Ethernet reset 2 us into the first reply
     - the reply is cut, the other is never sent, ``COUNT_ECHO_DROPPED`` reads 0 after the reset

Each echo check was seen to fail once on a fault planted in the testbench with ``+plant=``, run
on commit 5f26918:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Fault
     - Checks seen failing
   * - ``echo_reply``
     - one data byte of every expected reply flipped
     - 22, every reply comparison
   * - ``echo_valid``
     - the requests to be dropped or ignored sent valid, the third request of the turn case sent
       after the replies
     - 13, every silence and drop count check
   * - ``echo_count``
     - expected ``COUNT_ECHO_DROPPED`` one too high
     - 7, every count read
   * - ``echo_order``
     - RESPONSE expected before the ARP reply
     - 2
   * - ``echo_mixed``
     - echo replies of the interleaved case expected in reverse order
     - 1
   * - ``echo_cut``
     - no Ethernet reset during the reply
     - 4

On the port of release 2.0 (3bd17be), which has no ICMP echo and lets a RESPONSE go between
two datagrams, the testbench of 5f26918 fails 46 of its 127 checks. Datagrams 7 to 12 of the
readout-first case come after a reply there, and no echo request is answered.

Netlist simulation
------------------

``make tb-netlist`` synthesizes ``merger_top`` as ``make synth`` does, with the testbench's
qualification window, and runs the top-level testbench on the netlist with the cell models. It
runs ``smoke``, ``registers``, ``readout``, the host variant of every reset case,
``settings_eth``, ``reset_held`` and ``no_board_reset``. The following still need the RTL
hierarchy, which the flattened netlist does not keep:

.. list-table::
   :header-rows: 1

   * - Case or check
     - Reason
   * - testbench-edge variant of the seven ``reset_*`` cases
     - it forces the bus copies (``timing_bus_*``, ``core_bus_*``, ``link_bus_*``,
       ``reg_req_unit``) and ``readout.fifo_write``, and reads every domain reset and clock to
       place transfers on the last and first edges
   * - the Ethernet PLL lock loss of ``reset_eth``
     - it forces ``eth_pll_locked``
   * - reset timing, hold length and "no other domain reset"
     - they read the reset nets. The host variant checks the same effects from the pins only.
   * - ``filler_core_reset``
     - it reads ``rst_core`` and the serializer's ``sending_filler`` to find the filler records
   * - ``filler_start``, ``filler_board_reset``
     - they read the serializer's ``sending_filler`` to tell the filler records from the core's
   * - ``read_delay_parity``
     - it learns the record time with the clock-lane watch of the filler cases, which reads
       ``sending_filler``
   * - ``relock_late``, ``late_frame``, ``boundary`` (collision counts)
     - they read the receiver state and the buffer collision counters, and the netlist has no
       collision model
   * - ``long_*``
     - they read the system PLL and the restart counter

Note that the 10 ms start-up hold is still shortened by the force on ``ethernet.startup_count``
in every netlist case, through the probe that ``tb/fourstate/netlist_probes.py`` adds.

Planted faults in the design
----------------------------

``make faults`` (``scripts/plant_faults.py run``) plants each row of ``tests/faults.tsv`` in a
copy of the repository, checks that the copy still builds, and requires the named check to fail.
A copy builds when Verilator and slang (the synthesis front end) both elaborate it. The rows are
drawn at random by ``scripts/plant_faults.py draw`` from a fixed list of operators. Rows F7 to
F11 were drawn with ``--since`` from the lines changed since release 1.0, and rows F13 and F15
with ``--lines rtl/core/core_sums.sv:269-273`` from the rounding of the excluded tower vector.
Rows F5, F6, F19 and F20 are in state ``directed``: each names a fault chosen by hand, not drawn, and
is run like the drawn rows. F19 lies in ``rtl/input``, which no pool of the draw covers.
A row in state ``equivalent``, ``gone`` or ``unbuilt`` is kept as a record and not run, and
another row is drawn in its place.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Check
     - State
   * - F1
     - ``core_sort.sv``, a jet is always ranked ahead
     - ``core-test``
     - caught
   * - F2
     - ``link_serializer.sv``, a lane sends the wrong nibble bit
     - ``link-tb``
     - caught
   * - F3
     - ``merger.lpf``, a node line as LVCMOS18 in place of SSTL18_I
     - ``pins``
     - caught
   * - F4
     - ``cordic.sv``, minus to plus in the first step
     - ``core-test``
     - gone, the line no longer exists since the CORDIC width became a parameter
   * - F5
     - ``core_sums.sv``, -1024 in place of -1025 on x
     - ``core-model-test``
     - caught by the directed half-way events
   * - F6
     - ``core_sums.sv``, 1023 in place of 1024 on y
     - ``core-model-test``
     - caught by the directed half-way events
   * - F7
     - ``core_regs.sv``, or to and in the decode of the writable offsets of unit 2
     - ``core-model-test``
     - caught
   * - F8
     - ``timing_control.sv``, one term of the unit 1 read multiplexer 33 bits wide
     - ``link-tb``
     - equivalent, not run
   * - F9
     - ``core.sv``, 13 bits in place of 12 in the test for a forward field at -4096
     - ``core-model-test``
     - gone, the test moved into the aligner with the forward sums
   * - F10
     - ``link_readout.sv``, and to or in the status code of a unit 3 answer
     - ``link-tb``
     - gone, the line no longer exists since the range of a threshold write is registered
   * - F11
     - ``link_readout.sv``, the refused term of a unit 3 answer set by the Ethernet reset
     - ``link-tb``
     - caught by the check that the answer outputs rest at zero outside the answer cycle
   * - F12
     - ``core_sort.sv``, a rank written 5 bits wide, drawn in place of F4
     - ``core-test``
     - unbuilt, slang rejects the part select of jet 11 (``-Wrange-oob``)
   * - F13
     - ``core_sums.sv``, the sign mask of the excluded tower rounding 32 bits wide
     - ``core-model-test``
     - equivalent, not run
   * - F14
     - ``core_calib.sv``, a jet position 11 bits wide, drawn in place of F12
     - ``core-test``
     - unbuilt, part select of jet 11 out of range
   * - F15
     - ``core_sums.sv``, the excluded tower magnitude taken from bits 29:13 when positive, drawn
       in place of F13
     - ``core-model-test``
     - caught
   * - F16
     - ``core_sort.sv``, five leading jets selected, drawn in place of F14
     - ``core-test``
     - unbuilt, generate index out of range
   * - F17
     - ``cordic.sv``, the magnitude shifted by 5 in place of 4, drawn in place of F16
     - ``core-test``
     - caught
   * - F18
     - ``core_sums.sv``, the y operand of the tower gain multiplier with its zero-extension bit set
       to one, drawn in place of F9
     - ``core-model-test``
     - gone, the line no longer exists since the tower and forward sums have gain multipliers of
       their own
   * - F19
     - ``node_receiver.sv``, the frame counter counts down
     - ``tb-smoke``
     - caught by the ``FRAMES`` reads of the ``registers`` case
   * - F20
     - ``core_sums.sv``, F18's fault on the operand of the tower y gain multiplier
     - ``core-model-test``
     - caught

F8 is truncated by the 32-bit result. The yosys commands ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` on ``timing_control`` with and without the change prove all 3243 equivalence
cells, so F8 stays listed as equivalent. F11 first survived: it sets ``reg_error`` and
``reg_rdata`` for one cycle after the Ethernet reset without ``reg_ack``, which the engine masks.
``link_readout_tb`` now also fails when a unit 3 answer output is set outside the answer cycle,
and catches F11.

F4's line went with the parameterized CORDIC, and F12, F14 and F16 were drawn one after another
in its place until F17 built. Before the slang elaboration joined the build check, F12 passed
Verilator's elaboration and survived ``core-test``, because Verilator drops the bits out of
range. F13 is truncated by the 31-bit operand, and ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` on ``core_sums`` with and without the change prove all 3888 equivalence cells.
F15 fails 1869 checks of ``core-model-test``. In a development run of ``make faults`` on
commit b195aed every row that is run was caught (10 passed, 0 failed).

Testbench self-test
-------------------

``make tb-selftest`` runs the node models, the link receiver and the scoreboard against an
ideal board that sends the model's record of each crossing 12 crossings later. It also checks
every frame as captured from the lines on both clock edges. ``make tb-selftest-faults`` plants
four faults (a flipped lane bit, a wrong clock-lane bit, a stale record with a valid CRC and a
flipped node line). Each must make the self-test fail.

Cell models
-----------

Yosys provides only black boxes for several ECP5 cells, so behavioural models are kept in
``sim/ecp5/``, one module per file under the cell's own name. You add them to a simulation
with ``-y sim/ecp5``. They work under Verilator with ``--timing`` and under Icarus, and pass
``verilator --lint-only -Wall`` with the waivers in ``sim/ecp5/lint.vlt``. ``make prims-test``
runs every cell test on both simulators and lints the models. ``make prims-mutants`` plants
one fault per row of ``tb/ecp5/mutants.txt`` and requires the cell's test to fail.

Note that the DP16KD in the installed Yosys cell library is a black box too, so the netlist
simulation takes the model in ``sim/ecp5/``. It covers the 9, 18 and 36 bit modes with NOREG and
OUTREG. A 36-bit port must be paired with another 36-bit port, and only the plain pin routing of
the ``*MUX`` parameters is accepted. Any other use stops the simulation at time zero.

.. list-table::
   :header-rows: 1

   * - Cell
     - Documented behaviour checked by its test
     - Source
   * - IDDRX1F
     - Q0 is the sample at the rising edge, Q1 the sample at the following falling edge, both
       presented at the next rising edge. RST clears both.
     - ECP5 and ECP5-5G High-Speed I/O Interface, IDDRX1F primitive
   * - ODDRX1F
     - D0 is driven while SCLK is high and D1 while it is low. RST clears the output.
     - same guide, ODDRX1F primitive
   * - ODDRX2F
     - D0, D1, D2 and D3 leave in that order on ECLK edges, starting one ECLK cycle after the
       rising SCLK edge that captured them. RST clears the output.
     - same guide, ODDRX2F primitive
   * - DELAYF
     - USER_DEFINED mode starts at DEL_VALUE taps, LOADN low reloads it, each MOVE pulse steps
       one tap (DIRECTION 0 adds delay, 1 removes it), the count stops at 0 and 127, CFLAG marks
       the end in the current direction. The model uses 25 ps per tap (parameter ``TAP_PS``)
       and passes pulses shorter than the delay.
     - same guide, DELAYF primitive
   * - EHXPLLL
     - outputs at VCO / DIV with the VCO at input / CLKI_DIV x CLKFB_DIV x feedback DIV,
       phase in VCO cycles of CPHASE - (DIV - 1) plus FPHASE eighths, coincident edges on
       every reference edge, LOCK after the lock time, tracking of a 300 ppm change, outputs
       and LOCK dropped when the input stops or RST is asserted
     - ECP5 and ECP5-5G sysCLOCK PLL/DCS/DCC Design and Usage Guide, EHXPLLL primitive
   * - DP16KD
     - 9 and 18 bit ports and the 512 x 36 mode (data on DIA and DIB, byte enables on ADA0 to
       ADA3, read data on DOA and DOB), INITVAL presets, CE holding the output, OUTREG adding a
       cycle
     - ECP5 and ECP5-5G Memory Usage Guide, DP16KD and pseudo dual-port sections. The 36-bit
       bit split follows the mapping Yosys writes and has not been compared with the guide
   * - ECLKSYNCB
     - STOP gates the edge clock low, changing only while the clock is low, without a runt
       pulse
     - ECP5 and ECP5-5G High-Speed I/O Interface, ECLKSYNCB primitive
   * - ECLKBRIDGECS
     - SEL 0 passes CLK0 and SEL 1 passes CLK1
     - same guide, ECLKBRIDGECS primitive
   * - CLKDIVF
     - DIV 2.0 halves the clock, the divider leaves RST in either phase, and one ALIGNWD pulse
       slips the output by one input cycle
     - same guide, CLKDIVF primitive
   * - MULT18X18D
     - 36-bit product with SIGNEDA and SIGNEDB setting the sign of each operand, SIGNEDP set
       when either is signed (combinational mode only)
     - ECP5 and ECP5-5G sysDSP Usage Guide, MULT18X18D primitive
   * - DCCA
     - CE low holds the clock output low with whole pulses only
     - ECP5 and ECP5-5G sysCLOCK PLL/DCS/DCC Design and Usage Guide, DCCA primitive

The models differ from the silicon in these points:

* The PLL lock time is 100 reference cycles by default (parameter ``LOCK_CYCLES``), far shorter
  than the data sheet's figure. The full-length recovery runs set it to the assumed 15 ms with
  ``+pll_lock_ns`` once the board runs (``make long-recovery``).
* Dynamic phase steps, standby and the trim delays of the PLL are not modelled.
* CLKDIVF draws its start phase from an xorshift generator seeded by ``+clkdivf_seed=N``
  (default 1), or by the ``SEED`` parameter, so a run repeats for a given seed.
* MULT18X18D refuses registered and bypass modes at start-up instead of simulating them.
* DELAYF models only the USER_DEFINED mode and has no insertion delay at tap 0.
