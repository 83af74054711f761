.. Generated from doc/parts and doc/chapters by doc/assemble.py.
   Do not edit by hand, edit the sources and run the script again.

==========================
Merger board specification
==========================

Design
======

The merger board sits between eight time-multiplexed processor nodes of the level-1 calorimeter trigger and the central trigger. Each node takes every eighth bunch crossing and sends the board one 512-bit frame for it, spread over the following eight crossings. The board puts the frames back in crossing order, calibrates and sorts the twelve jets of each crossing, forms the jet and tower sums and the two missing sums, and sends a 192-bit record per crossing to the central trigger. On every accept it ships the frame and the record of the accepted crossing to the host over gigabit Ethernet, which also carries the register bus. The device is an LFE5U-85F, speed grade 7, in the CABGA554 package, and the board has no external memory.

Data flow
---------

A crossing passes through these stages:

1. Each node drives 16 lines at 160 Mb/s with a forwarded 80 MHz clock. Its receiver captures the lines in the node clock, finds the frame boundary by the CRC, checks every frame and writes it with a tag into a small alignment buffer.
2. The event aligner reads the buffer of the node that carries each crossing at a fixed time after the crossing, set by the read-delay register, and streams the frame into the core. A node that stops, fails its CRC or arrives late gives a flagged empty frame and never moves this read time.
3. The core calibrates the jets from the calibration table, sorts them, forms HT, ET and the jet and tower vectors, and runs both missing vectors and their forward-excluded variants through a CORDIC. It hands one record per crossing to the output link, in the record layout that the host has set.
4. The output link sends the record on 16 LVDS lanes and a clock lane at 480 Mb/s. The readout pipeline keeps every crossing's frame and record, and an accept copies its crossing into a datagram for the Ethernet port.
5. The Ethernet port sends the readout datagrams and executes register requests from the host on every unit.

The aligner hands the core each event in four steps, two core cycles apart from one event to the next. J is the core cycle in which the jets of a crossing are presented.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Signals
   * - J
     - ``ev_jets_valid``, ``ev_jets[347:0]``, ``ev_test``
   * - J+2
     - ``ev_sums_valid``, ``ev_towers[81:0]``
   * - J+4 and J+5
     - ``ev_forward_x[13:0]``, ``ev_forward_y[13:0]``, ``ev_forward_saturated``
   * - J+6
     - ``ev_verdict_valid``, ``ev_good``, ``ev_frame[511:0]``, ``ev_bcn[11:0]``

The aligner drives ``ev_bcn`` in cycle J only, and J and J+6 of two events always coincide, so ``merger_top`` delays it by six core cycles before it reaches the core. The aligner adds the forward fields of F[493:442] as word 15 enters its frame assembly register. ``ev_forward_x`` is fExA + fExB and ``ev_forward_y`` is fEyA + fEyB, each a 14-bit signed sum, and ``ev_forward_saturated`` is set when any of the four fields is -4096 or 4095. All three come from registers and are held for the two cycles of the event. The core returns the record in cycle J+11:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Signals
   * - J+7 to J+9
     - ``rec_ahead[2:0]``, the valid bits of the event pipeline: bit 0 in J+9, bit 1 in J+8 and bit 2 in J+7 announce ``rec_valid`` in J+11
   * - J+11
     - ``rec_valid``, ``rec_data[191:0]``, ``rec_bcn[11:0]``, ``rec_frame[511:0]``, ``rec_layout`` (1 for layout 2), all but ``rec_valid`` held for two cycles

Clock domains
-------------

The board has six kinds of clock domain. The bunch, core and link clocks come from the system PLL and keep a fixed phase to each other. The node clocks and the Ethernet receive clock come from outside with unknown phase. The Ethernet clock has its own oscillator, so the register bus and the clock monitors keep running while the bunch clock is absent.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset
     - Logic
   * - bunch
     - ``clk_bunch``
     - ``rst_bunch``
     - crossing and orbit counters, accept and bunch-counter reset sampling
   * - core
     - ``clk_core``
     - ``rst_core``
     - event aligner, core, readout pipeline and copy engine, write side of the readout FIFO. The core's record layout and forward mask are under ``rst_core_board``, which only the board reset asserts.
   * - link
     - ``clk_link`` and ``eclk``
     - ``rst_link``
     - record capture and serializer. The link's copy of the record layout is under ``rst_link_board``, which only the board reset asserts.
   * - node n (n = 0 to 7)
     - ``clk_node[n]``
     - ``node_arst[n]``
     - line delays and capture, receiver, alignment buffer writes, spy and playback
   * - Ethernet
     - ``clk_eth`` and ``clk_eth_tx90``
     - ``rst_eth``
     - MAC, IPv4 and UDP, register engine, master copy of every host setting, clock monitors, reset generation
   * - Ethernet receive
     - ``clk_eth_rx``
     - ``rst_eth``, synchronized to RXC
     - RGMII receive capture, write side of the receive FIFO

Every data transfer between two domains goes through one of the crossings listed in the chapter on clock crossings, and each reset is described in the chapter on resets.

Formats and arithmetic
======================

The merger board reads one 512-bit node frame per crossing, computes one 192-bit
record from it and sends the record on the link. The record has two layouts, selected
by the RECORD_LAYOUT register. Layout 1 is the release 1.0 format and the reset value,
and layout 2 replaces the small-window jet energies with the forward-excluded missing
sums. On an accept the frame and the
record leave together in a readout datagram. Every format is given here to the bit,
and the core arithmetic exactly as the reference model in ``model/`` implements it.
The RTL must match the model bit for bit, so where the two disagree the model is the
reference.

Bits are numbered from the LSB, starting at 0. ``F`` is the frame and ``R`` is the
record. Energies and sums are in GeV with an LSB of 1 GeV. Signed fields are two's
complement.

Node frame
----------

A node sends its frame as 16 words of 32 bits, word ``w`` being ``F[32w+31:32w]``.
Word 0 is sent first, and the next frame follows without a gap.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Width
     - LSB
     - Range
     - Saturation
   * - BCN
     - F[11:0]
     - 12
     - 1 crossing
     - 0 to 3563
     - none, larger values fail the frame check
   * - jet j (j = 0 to 11)
     - F[40+29j:12+29j]
     - 29
     - see jet object
     - see jet object
     - by the node
   * - tower ET, half A
     - F[372:360]
     - 13
     - 1 GeV
     - 0 to 8191
     - by the node
   * - tower Ex, half A
     - F[386:373]
     - 14, signed
     - 1 GeV
     - -8192 to 8191
     - by the node
   * - tower Ey, half A
     - F[400:387]
     - 14, signed
     - 1 GeV
     - -8192 to 8191
     - by the node
   * - tower ET, half B
     - F[413:401]
     - 13
     - 1 GeV
     - 0 to 8191
     - by the node
   * - tower Ex, half B
     - F[427:414]
     - 14, signed
     - 1 GeV
     - -8192 to 8191
     - by the node
   * - tower Ey, half B
     - F[441:428]
     - 14, signed
     - 1 GeV
     - -8192 to 8191
     - by the node
   * - forward ExA
     - F[454:442]
     - 13, signed
     - 1 GeV
     - -4096 to 4095
     - by the node
   * - forward EyA
     - F[467:455]
     - 13, signed
     - 1 GeV
     - -4096 to 4095
     - by the node
   * - forward ExB
     - F[480:468]
     - 13, signed
     - 1 GeV
     - -4096 to 4095
     - by the node
   * - forward EyB
     - F[493:481]
     - 13, signed
     - 1 GeV
     - -4096 to 4095
     - by the node
   * - spare
     - F[495:494]
     - 2
     -
     - 0
     -
   * - CRC-16
     - F[511:496]
     - 16
     -
     -
     -

Jets 0 to 5 are list A, ranks 1 to 6, and jets 6 to 11 are list B, ranks 1 to 6.
List A is complete in word 5, list B in word 11 and the tower sums in word 13.

The jet object follows the JetTOB record of the CMX base FPGA firmware description
(appendix, Data types in base FPGA firmware). The same 29 bits are used in the
record.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Width
     - LSB
     - Range
   * - Et1 (small window)
     - [8:0]
     - 9
     - 1 GeV
     - 0 to 511
   * - Et2 (large window)
     - [18:9]
     - 10
     - 1 GeV
     - 0 to 1023
   * - eta
     - [23:19]
     - 5
     - 1 bin
     - 0 to 31
   * - phi
     - [28:24]
     - 5
     - 2pi/32
     - 0 to 31

Forward partial sums
~~~~~~~~~~~~~~~~~~~~

The forward Ex and Ey of each half are four 13-bit signed values in F[493:442].
At the tower sums' 14-bit width they would need 56 bits, and only 54 bits remain
between the tower sums and the CRC, so the node saturates each forward sum to
-4096..4095 GeV before sending it. The receiver covers them by the CRC only and never
checks their range. The core subtracts them from the tower sums to form the
forward-excluded tower vector, which reaches the record in layout 2 only. A forward
field at -4096 or 4095 may have been saturated by the node, so it sets the overflow bit
of a layout 2 record.

Frame CRC
~~~~~~~~~

The frame CRC has the polynomial x^16 + x^12 + x^5 + 1 (0x1021), a preset of 0xFFFF
and no final inversion. It covers F[495:0], taken in transmission order F[0], F[1],
up to F[495]. One bit is shifted in per step:

.. code-block:: text

   feedback = crc[15] ^ bit
   crc      = (crc << 1) ^ (feedback ? 0x1021 : 0)

Bit k of the result goes to F[496+k]. The preset is non-zero because an all-zero
frame from a stuck node would otherwise pass at every word offset.

As a check value, a frame with F[495:0] all zero has the CRC 0xC9DB, so its words 0
to 14 are zero and word 15 is ``C9DB0000``. The same register fed the ASCII string ``123456789`` with
each byte MSB first gives 0x29B1.

Frame check
~~~~~~~~~~~

A frame is good when all three checks below pass. The model returns them as a bit
mask from ``check_frame`` and ``model_frame_check``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Failure
   * - 0
     - CRC mismatch
   * - 1
     - BCN above 3563
   * - 2
     - spare bits not zero

The board acts on bits 0 and 1 only. A node must send the spare bits as 0, and the
board ignores them.

Node lines
~~~~~~~~~~

Node line ``l`` (0 to 15) carries bit ``l`` of the word in the first half of the node
clock cycle and bit ``16+l`` in the second half. A whole frame therefore puts 32 bits
on each line, in the order word 0 bit ``l``, word 0 bit ``16+l``, word 1 bit ``l``
and so on. ``frame_to_lines`` and ``lines_to_frame`` give this mapping for the node
models of the testbench.

Core arithmetic
---------------

Calibration
~~~~~~~~~~~

The calibration table holds two halves of 32 words, addressed by ``{half, eta}``.
Every jet of both lists is calibrated from the active half, and the host writes the
other half before it switches. At power-up every factor is 128 (identity). The model
starts with half 0 active.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Width
     - Weight
   * - factor1, applied to Et1
     - [8:0]
     - 9
     - 1/128
   * - factor2, applied to Et2
     - [17:9]
     - 9
     - 1/128

The calibrated energies are

.. code-block:: text

   Et1' = min(511,  (Et1 * factor1 + 64) >> 7)
   Et2' = min(1023, (Et2 * factor2 + 64) >> 7)

so the product is rounded half up before saturation. Et2' saturates once
Et2 * factor2 reaches 131008, and Et1' once Et1 * factor1 reaches 65472. Eta and phi
pass unchanged. A saturation in any of the twelve jets, in Et1' or in Et2', sets the
record's overflow bit, including jets that do not reach the leading four.

Sort
~~~~

The sort ranks all twelve jets by Et2' in descending order. Each of the 66 pairs
``(i, j)`` with ``i < j`` is compared once: jet ``j`` wins only when its Et2' is
strictly larger, so on a tie the lower input position comes first. The rank of a jet
is the number of comparisons it lost, and the jets of rank 0 to 3 become record jets
0 to 3. Jets with Et2' = 0 still take part, so a record of four zero jets is legal
and keeps their input order.

Scalar sums
~~~~~~~~~~~

.. code-block:: text

   HT = min(4095, sum of Et2' over all twelve jets)
   ET = min(4095, ETA + ETB)

A sum of exactly 4095 is not an overflow. A sum above 4095 sets the overflow bit.

Missing vectors
~~~~~~~~~~~~~~~

The tower vector is ``Ex = ExA + ExB`` and ``Ey = EyA + EyB``, each 15 bits signed,
and its components reach at most 16384. The tower missing vector is
``(Mx, My) = (-Ex, -Ey)``.

The jet vector is formed with a cosine and sine table that already carries the CORDIC
gain compensation ``K = 0.6072529350``, with 15 fractional bits:

.. code-block:: text

   CK[phi] = round(32768 * K * cos((phi + 0.5) * 2pi / 32))
   SK[phi] = round(32768 * K * sin((phi + 0.5) * 2pi / 32)) = CK[(phi + 24) mod 32]

rounded half away from zero. For phi = 0 to 31, CK is 19803, 19042, 17549, 15382,
12623, 9380, 5776, 1950, -1950, -5776, -9380, -12623, -15382, -17549, -19042,
-19803, -19803, -19042, -17549, -15382, -12623, -9380, -5776, -1950, 1950, 5776,
9380, 12623, 15382, 17549, 19042 and 19803. The sums are kept at full width:

.. code-block:: text

   Sx = sum over the twelve jets of Et2'[j] * CK[phi[j]]
   Sy = sum over the twelve jets of Et2'[j] * SK[phi[j]]

The jet missing vector is ``(Mx, My) = (-Sx, -Sy)``.

The model also forms the unscaled jet vector ``Ex_j = (sum of Et2'[j] * C[phi[j]] +
1024) >>> 11`` from a table ``C[phi] = round(2048 * cos((phi + 0.5) * 2pi / 32))``
(and ``Ey_j`` with the sine) for the accuracy report. It is not part of the record.

Forward-excluded vectors
~~~~~~~~~~~~~~~~~~~~~~~~

The forward-excluded tower vector leaves out the forward towers of both halves:

.. code-block:: text

   Ex_f = (ExA - fExA) + (ExB - fExB)
   Ey_f = (EyA - fEyA) + (EyB - fEyB)

Each difference is 15 bits signed (-12287 to 12287) and the sum is 16 bits signed
(-24574 to 24574). The vector is not saturated. Its missing vector is
``(Mx, My) = (-Ex_f, -Ey_f)``, and it is folded, scaled and rotated exactly like the
tower missing vector.

The forward-excluded jet vector leaves out the forward jets. Jet j is forward when bit
``eta[j]`` of FORWARD_ETA is set, and the reset value F000000F marks eta bins 0 to 3
and 28 to 31 as forward.

.. code-block:: text

   Sx_f = sum over the jets that are not forward of Et2'[j] * CK[phi[j]]
   Sy_f = sum over the jets that are not forward of Et2'[j] * SK[phi[j]]

Its missing vector ``(-Sx_f, -Sy_f)`` takes exactly the jet path below. When no jet is
forward it equals the full jet vector, and when every jet is forward it is zero. The
mask applies to this vector only. HT, the sort, the record jets and the full jet vector
always use all twelve jets. Both forward-excluded vectors are computed in either
layout, but only layout 2 records them.

Magnitude and angle
~~~~~~~~~~~~~~~~~~~

Every missing vector goes through the same integer CORDIC in vectoring mode
(``cordic_folded`` in the model). Its input is the vector folded into the first
quadrant and scaled by K, with 4 fractional bits, together with the signs of the two
components:

.. code-block:: text

   tower and excluded tower:  X0 = (|Mx| * 39797 + 2048) >> 12,  Y0 = (|My| * 39797 + 2048) >> 12
   jet and excluded jet:      X0 = (|Mx| + 1024) >> 11,          Y0 = (|My| + 1024) >> 11
   x_negative = Mx < 0,  y_negative = My < 0

Here 39797 is ``round(2^16 * K)``. You can pipeline the CORDIC in any way, but the
arithmetic below is exact.

1. If ``X0 = Y0 = 0``, the magnitude and the angle are 0 and no step is made.
2. Start with ``X = X0``, ``Y = Y0`` and ``Z = 0``.
3. Eight steps run for i = 0 to 7, using the values from before the step. When
   ``Y >= 0``, ``X += Y >>> i``, ``Y -= X >>> i`` and ``Z += A[i]``. Otherwise
   ``X -= Y >>> i``, ``Y += X >>> i`` and ``Z -= A[i]``. Here ``>>>`` is an arithmetic
   shift, which rounds toward minus infinity.
4. ``A[i] = round(atan(2^-i) * 65536 / 2pi)``, which is 8192, 4836, 2555, 1297, 651,
   326, 163 and 81.
5. The magnitude is ``(X + 8) >> 4``, saturated at 4095. A saturation sets the
   overflow bit in both layouts, except that the forward-excluded magnitudes set it in
   layout 2 only.
6. The phase is unfolded modulo 65536: ``P = Z`` when neither component is negative,
   ``32768 - Z`` when only x is negative, ``32768 + Z`` when both are negative and
   ``65536 - Z`` when only y is negative.
7. The angle is ``((P + 512) >> 10) mod 64`` in units of 2pi/64. Angle 0 points along
   +x and the angle grows toward +y.

The largest input the frame formats allow is the forward-excluded tower vector
(24574, 24574), which gives X0 = Y0 = 238,763 (18 bits). X then reaches 556,030 and
needs a 21-bit signed register, where the full tower vector alone, at most
(16384, 16384) with X0 = 159,188, stays below 370,718 and fits 20 bits. For inputs up
to 2^16 in each component X reaches 1,482,861, which needs 22 bits. Z never leaves the
sum of the table, 18,101.

The angle of a short vector can be one unit off the rounded atan2, because the four
fractional bits leave little residue for the last steps. The vector (0, 1) gives
angle 17, where atan2 rounds to 16. Compare the RTL against the model, never against
atan2.

Output record
-------------

Both layouts hold the same four leading jets in the same order, and every field from
R[116] upward is at the same position. Only R[115:0] differs. Layout 1 is given first.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Width
     - LSB
     - Range
     - Saturation
   * - jet k (k = 0 to 3, leading first), calibrated
     - R[29k+28:29k]
     - 29
     - see jet object
     -
     - Et1' at 511, Et2' at 1023
   * - HT
     - R[127:116]
     - 12
     - 1 GeV
     - 0 to 4095
     - 4095
   * - ET
     - R[139:128]
     - 12
     - 1 GeV
     - 0 to 4095
     - 4095
   * - tower missing magnitude
     - R[151:140]
     - 12
     - 1 GeV
     - 0 to 4095
     - 4095
   * - tower missing angle
     - R[157:152]
     - 6
     - 2pi/64
     - 0 to 63
     - wraps
   * - jet missing magnitude
     - R[169:158]
     - 12
     - 1 GeV
     - 0 to 4095
     - 4095
   * - jet missing angle
     - R[175:170]
     - 6
     - 2pi/64
     - 0 to 63
     - wraps
   * - BCN[3:0]
     - R[179:176]
     - 4
     - 1 crossing
     - 0 to 15
     -
   * - status[0], frame missing or failed
     - R[180]
     - 1
     -
     -
     -
   * - status[1], sum overflow
     - R[181]
     - 1
     -
     -
     -
   * - status[2], readout busy
     - R[182]
     - 1
     -
     -
     -
   * - status[3], test pattern
     - R[183]
     - 1
     -
     -
     -
   * - CRC-8
     - R[191:184]
     - 8
     -
     -
     -

Layout 2 drops the calibrated Et1' of each jet and carries the two forward-excluded
sums in the bits freed.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Width
     - LSB
     - Range
     - Saturation
   * - jet k (k = 0 to 3, leading first), calibrated Et2'
     - R[20k+9:20k]
     - 10
     - 1 GeV
     - 0 to 1023
     - 1023
   * - jet k, eta
     - R[20k+14:20k+10]
     - 5
     - 1 bin
     - 0 to 31
     -
   * - jet k, phi
     - R[20k+19:20k+15]
     - 5
     - 2pi/32
     - 0 to 31
     -
   * - forward-excluded tower missing magnitude
     - R[91:80]
     - 12
     - 1 GeV
     - 0 to 4095
     - 4095
   * - forward-excluded tower missing angle
     - R[97:92]
     - 6
     - 2pi/64
     - 0 to 63
     - wraps
   * - forward-excluded jet missing magnitude
     - R[109:98]
     - 12
     - 1 GeV
     - 0 to 4095
     - 4095
   * - forward-excluded jet missing angle
     - R[115:110]
     - 6
     - 2pi/64
     - 0 to 63
     - wraps
   * - HT to status[3]
     - R[183:116]
     - 68
     -
     -
     - as in layout 1
   * - CRC-8
     - R[191:184]
     - 8
     -
     -
     -

Status[3] is set for a frame from the playback memory. Status[1] (overflow) depends on
the layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Status[1] is set by
   * - 1
     - a saturation of any calibrated energy (Et1' or Et2' of any of the twelve jets), HT,
       ET, the tower magnitude or the jet magnitude
   * - 2
     - every layout 1 term, a saturation of either forward-excluded magnitude, and any of
       the four forward fields at -4096 or 4095

Note that a jet magnitude, full or forward-excluded, cannot saturate unless HT does,
because it never exceeds HT. The forward-excluded tower magnitude can saturate alone.

Status[2] (busy) is the readout's busy flag as the core samples it in cycle J+8 of the
event, three cycles before the record leaves. With the read delay ``D`` of the input
chapter, the record of crossing ``b`` takes it in crossing ``b + (D + 22) / 2`` of the
core's count (rounded down), which is ``b + 21`` at the default ``D`` of 20. The flag
there gives the derandomizer of cycle J+5, its FIFO words plus 26 words for every
queued accept, compared with ``BUSY_THRESHOLD``. It therefore counts every accept that
the core took up to cycle J+4, in crossing ``b + (D + 18) / 2`` (``b + 19`` at D = 20).
With the default ``ACCEPT_LATENCY`` of 160 that is the accept of crossing ``b - 142``,
and an accept of a later crossing shows first in a later record. The flag is also set
while the readout cannot ship a crossing, as the section on busy at the central
trigger describes.

When the frame is missing or failed, the core sends a flagged empty record in the
layout in force. Every bit below R[176] is zero, status[0] is set, status[1] is clear,
and the BCN bits, status[2], status[3] and the CRC are formed as usual, with the
preset of the layout. The link's filler record is the flagged empty record for BCN 0
with busy set, in the layout of the link's own copy of RECORD_LAYOUT. Its word 5 is
``BE500000`` in layout 1 and ``BB500000`` in layout 2.

Record CRC
~~~~~~~~~~

The record CRC has the polynomial x^8 + x^2 + x + 1 (0x07) and no final inversion.
It covers R[183:0] in the order R[0] to R[183], bit-serially as for the frame CRC, and
bit k of the result goes to R[184+k]. The preset is 0xFF in layout 1 and 0x5A in
layout 2. The record carries no layout bit, so the preset tells the layouts apart. The
two CRCs of any record differ by the constant 0x05, so a receiver set for one layout
rejects every record of the other.

.. list-table::
   :header-rows: 1

   * - Layout
     - Preset
     - Check value, word 5 (R[191:160])
   * - 1
     - 0xFF
     - ``B0100000``
   * - 2
     - 0x5A
     - ``B5100000``

The check value is the flagged empty record for BCN 0 with busy and test clear, whose
words 0 to 4 are zero.

Link lanes
~~~~~~~~~~

The record leaves on 16 data lanes and a clock lane at 480 Mb/s, 12 bits per lane per
crossing. Lane k (0 to 15) carries R[12k+11:12k], R[12k] first. The clock lane carries
1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, with its first 1 in the bit time of R[12k], so a
receiver finds the record boundary at the rising edge of the clock lane. The model's
``LinkReceiver`` does this for the testbench, and it accepts a record only when the
clock lane shows exactly this pattern.

Readout datagram
----------------

Every accepted crossing is sent to the host as one UDP datagram with a 104-byte
payload. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 1
     - magic
     - 0x4D45
   * - 2
     - version
     - 1
   * - 3
     - type
     - 0x10
   * - 4 to 7
     - event counter
     - counts shipped events
   * - 8 to 9
     - restart count
     -
   * - 10 to 11
     - flags
     - bit 0 no data, bit 1 frame failed, bit 2 test pattern, bit 3 record layout 2
   * - 12 to 13
     - BCN
     - 0 to 3563
   * - 14 to 15
     - orbit
     - low 16 bits of the core's orbit count
   * - 16 to 79
     - frame words 0 to 15
     - word 0 first
   * - 80 to 103
     - record words 0 to 5
     - R[31:0] first

The record words are the record as sent, in the layout given by flags bit 3. The
version stays 1 in both layouts.

The readout FIFO carries the payload as 26 words of 32 bits, and the first byte on
the wire is bits [31:24] of each word. Word 0 of a datagram is therefore
``4D450110``.

Register datagrams
------------------

The register protocol runs over UDP on board port 0x4D52. Every datagram starts with
an 8-byte header.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 1
     - magic
     - 0x4D52
   * - 2
     - version
     - 1
   * - 3
     - type
     - see below
   * - 4 to 5
     - session
     -
   * - 6 to 7
     - sequence
     -

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Body
   * - 0x01
     - OPEN
     - none
   * - 0x02
     - REQUEST
     - count (2 bytes), then count operations of 8 bytes
   * - 0x81
     - OPEN reply
     - none, the new session is in the header
   * - 0x82
     - RESPONSE
     - count (2 bytes), then count operations of 12 bytes
   * - 0xE0
     - REJECT
     - reason (1 byte)

A request operation is the op code (1 byte, 1 read, 2 write), the address (3 bytes)
and the data (4 bytes). A response operation echoes the op code and the address,
carries the read data or the written data, and adds a status byte (0 ok, 1 unit in
reset, 2 bad address) and three zero bytes. The address is the register bus word
address, with the unit in bits [15:12], and bits [23:16] must be zero. The reject
reasons are 1 for an old sequence, 2 for a stale session and 3 while the board is
restarting. The decoder in the model rejects a datagram whose length does not match
its type and count exactly, and a response whose padding bytes are not zero.

Clocks, pins and banks
======================

The board runs from two references. The 40 MHz bunch clock enters bank 3 as an LVDS pair and feeds the system PLL, which makes the bunch, core and edge clocks in one phase. A local 25 MHz oscillator feeds the Ethernet PLL, so the register bus stays up while the bunch clock is absent. The eight node clocks and the RGMII receive clock come in on clock pins beside their data.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
   * - ``clk_bunch``
     - 40 MHz
     - system PLL CLKOS2
     - global
   * - ``clk_core``
     - 80 MHz
     - system PLL CLKOS
     - global
   * - ``eclk``
     - 240 MHz
     - system PLL CLKOP through ECLKBRIDGECS and one ECLKSYNCB
     - edge, banks 2 and 3
   * - ``clk_link``
     - 120 MHz
     - CLKDIVF of ``eclk``, divide by 2
     - global
   * - ``clk_node[7:0]``
     - 80 MHz, any phase
     - ``node_clk[n]`` on a PCLKT pin of the node's bank
     - global, eight
   * - ``clk_eth``
     - 125 MHz
     - Ethernet PLL CLKOP
     - global
   * - ``clk_eth_tx90``
     - 125 MHz, 90 degrees
     - Ethernet PLL CLKOS
     - global
   * - ``clk_eth_rx``
     - 125 MHz
     - ``rgmii_rxc`` on PCLKT0_0
     - global

The design uses 14 of the 16 global clocks. Each of them passes through its own DCCA (five in ``clock_gen`` and nine in ``merger_top``). Resets and enables never pass through a DCCA, so they stay on general routing. Note that nextpnr can still promote a high-fanout reset to one of the two free globals by itself. You should read the ``Promoting globals`` lines of the place-and-route log after a run, and every promoted net there must be a clock.

PLL settings
~~~~~~~~~~~~

Both PLLs take their feedback from CLKOP. A CPHASE of DIV - 1 is phase zero. Each FPHASE step is one eighth of a VCO cycle.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Output
     - DIV
     - CPHASE
     - FPHASE
     - Result
   * - system
     - 40 MHz
     - 1
     - 6
     - 480 MHz
     - CLKOP
     - 2
     - 1
     - 0
     - 240 MHz, 0 degrees
   * -
     -
     -
     -
     -
     - CLKOS
     - 6
     - 5
     - 0
     - 80 MHz, 0 degrees
   * -
     -
     -
     -
     -
     - CLKOS2
     - 12
     - 11
     - 0
     - 40 MHz, 0 degrees
   * - Ethernet
     - 25 MHz
     - 1
     - 5
     - 625 MHz
     - CLKOP
     - 5
     - 4
     - 0
     - 125 MHz, 0 degrees
   * -
     -
     -
     -
     -
     - CLKOS
     - 5
     - 5
     - 2
     - 125 MHz, 90 degrees

The 90 degree output is 1.25 VCO cycles (2.0 ns) late. The rising edges of the bunch, core and edge clocks coincide at every bunch-clock rising edge, so one crossing is 2 core cycles, 3 link cycles and 6 edge-clock cycles.

The system PLL restarts by itself. When it has been unlocked for 2^21 Ethernet cycles (16.8 ms), ``clock_gen`` asserts its RST input for the last 16 of them and starts counting again. The board reset (``board_reset_n`` low) resets both PLLs.

Edge clock
~~~~~~~~~~

One ECLKSYNCB behind the ECLKBRIDGECS drives the edge clock of both right-hand banks, and nextpnr promotes it to ECLK0 of bank 2 and of bank 3. Every ODDRX2F of the link therefore uses the same edge clock in the same phase. A second ECLKSYNCB behind the bridge cannot be placed, because nextpnr has one bridge synchronizer site for it.

Link clock alignment
~~~~~~~~~~~~~~~~~~~~

CLKDIVF can leave reset on either edge-clock phase. The specified phase puts a rising edge of ``clk_link`` on every rising edge of ``clk_bunch``, so link cycle 0 of a crossing starts at the bunch-clock edge. ``clock_gen`` finds and keeps this phase after every lock of the system PLL:

1. The core domain takes a bunch-clock toggle on every falling core edge, half a core cycle clear of the bunch edges. It samples that copy and a link-clock toggle on both rising core edges of a crossing. The sampled bunch toggle moves at the second core edge, which marks it.
2. In the specified phase both core edges of a crossing see the same link toggle value, and in the other phase they see different values.
3. After 64 core cycles of settling, three wrong verdicts in a row pulse ALIGNWD for one core cycle. The divider slips by one edge-clock cycle and the settling starts again.
4. Sixteen right verdicts in a row assert ``link_aligned``. Three wrong verdicts drop it and slip again. The core reset of ``clock_gen`` clears it asynchronously, so it drops with the lock loss even though the core clock stops with the PLL.

The link domain is held in reset through the first half of every settling time, and ``timing_control`` holds ``rst_link`` until ``link_aligned`` is asserted. Alignment therefore takes 64 core cycles and 16 crossings (1.2 us) after lock, or about twice that with a slip.

The verdict relies on one timing assumption. In the specified phase the mid-crossing core edge lies one edge-clock cycle (4.17 ns) after a link edge. The check works while the insertion delay of ``clk_link`` behind ``clk_core`` stays above zero and below 4.17 ns less the flip-flop setup time and the route. The same margin applies to ``link_phase``, which the link domain counts from the crossing mark and which is 0 in the link cycle that starts at a bunch-clock rising edge.

.. list-table::
   :header-rows: 1

   * - Port of ``clock_gen``
     - Direction
     - Domain
     - Description
   * - ``bunch_clk``
     - in
     - pad
     - bunch clock, 40 MHz
   * - ``eth_osc``
     - in
     - pad
     - oscillator, 25 MHz
   * - ``board_reset``
     - in
     - async
     - resets both PLLs, active high
   * - ``clk_bunch``, ``clk_core``, ``eclk``, ``clk_link``, ``clk_eth``, ``clk_eth_tx90``
     - out
     -
     - clocks of the table above
   * - ``sys_pll_locked``, ``eth_pll_locked``
     - out
     - async
     - PLL LOCK outputs
   * - ``link_aligned``
     - out
     - ``clk_core``
     - the link clock has the specified phase
   * - ``link_phase[1:0]``
     - out
     - ``clk_link``
     - 0, 1, 2 within the crossing, 0 in the link cycle that starts at a bunch-clock rising edge

Pin and bank plan
-----------------

The plan is kept in ``scripts/pin_plan.py``, which reads the pin functions from the Trellis I/O database (``$TRELLIS_DB/ECP5/LFE5U-85F/iodb.json``). It writes ``constraints/merger.lpf`` and the tables of this section. You change the plan in the script and run it again. ``scripts/pin_plan.py --check`` fails if either output is out of date.

Every user bank runs at 2.5 V. The link lanes use the A pin of a true LVDS pair in banks 2 and 3, and the complementary pin is left to the pair. Each node's clock is on a PCLKT pin of its bank and its 16 lines are on the nearest free pins of that bank. The bunch clock pair is on the PLL input of the lower right PLL (W25, W24) with the on-chip 100 ohm termination. The oscillator is on the PLL input A2 and ``rgmii_rxc`` on PCLKT0_0. The VREF pins of banks 2, 3, 6 and 7 are never used as I/O.

Nodes 0 to 4 (banks 2, 3, 6 and 7) use SSTL18_I receivers against the board VREF. This is the backplane scheme of the CMX prototype review (Common Merger eXtended module Prototype Review, section 3.2, Backplane Inputs), in which the VREF pins of every bank with processor inputs are fed from an adjustable supply of 1.25 V and the inputs swing from 0 to 2.5 V. Nodes 5 to 7 use LVCMOS25 receivers in banks 0 and 1, which have no VREF pin (see the known issues).

The LPF is arranged by clock and interface. It locates every port, gives its I/O standard, and sets the frequency of every clock port and every PLL and divider output.

Banks
~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Pins
     - VREF pin
     - Used
     - Reserved
     - Spare
     - VCCIO (V)
   * - 0
     - 32
     - none
     - 32
     - 0
     - 0
     - 2.5
   * - 1
     - 40
     - none
     - 34
     - 0
     - 6
     - 2.5
   * - 2
     - 32
     - H22
     - 24
     - 8
     - 0
     - 2.5
   * - 3
     - 48
     - N25
     - 28
     - 12
     - 8
     - 2.5
   * - 4
     - 14
     - none
     - 8
     - 0
     - 6
     - 2.5
   * - 6
     - 48
     - N2
     - 34
     - 1
     - 13
     - 2.5
   * - 7
     - 32
     - H5
     - 17
     - 1
     - 14
     - 2.5
   * - 8
     - 13
     - none
     - 0
     - 0
     - 13
     - config

Reserved pins are the VREF pins of banks 2, 3, 6 and 7 and the complementary pins of the LVDS pairs.

Referenced banks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Pins
     - Link pins
     - Bunch clock pins
     - Left after VREF
     - Whole nodes
   * - 2
     - 32
     - 14
     - 0
     - 17
     - 1
   * - 3
     - 48
     - 20
     - 2
     - 25
     - 1
   * - 6
     - 48
     - 0
     - 0
     - 47
     - 2
   * - 7
     - 32
     - 0
     - 0
     - 31
     - 1

The four banks hold 5 whole nodes of 17 pins. Each of them runs at VCCIO 2.5 V with BANK.VREF on, and its node inputs use SSTL18_I against the board VREF. nextpnr's bank rule says otherwise, and the flow sets these banks after routing (see Bank VREF setting).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Function
     - Bank
     - I/O standard
     - VCCIO (V)
     - VREF pin
   * - ``link_data[0]``
     - C25
     - URC_GPLL0T_IN, pair C26
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[1]``
     - D23
     - A, pair D24
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[2]``
     - D25
     - A, pair E26
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[3]``
     - F25
     - A, pair F26
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[4]``
     - F22
     - A, pair F23
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[5]``
     - J21
     - A, pair K21
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[6]``
     - K22
     - GR_PCLK2_1, pair J23
     - 2
     - LVDS
     - 2.5
     - -
   * - ``link_data[7]``
     - K25
     - GR_PCLK3_0, pair J26
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[8]``
     - L25
     - A, pair M26
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[9]``
     - P23
     - A, pair P22
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[10]``
     - R23
     - A, pair T22
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[11]``
     - V23
     - A, pair U22
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[12]``
     - W23
     - A, pair V21
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[13]``
     - T24
     - A, pair U24
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[14]``
     - P25
     - A, pair P26
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_data[15]``
     - V26
     - A, pair U25
     - 3
     - LVDS
     - 2.5
     - -
   * - ``link_clk``
     - V24
     - A, pair W26
     - 3
     - LVDS
     - 2.5
     - -
   * - ``bunch_clk``
     - W25
     - LRC_GPLL0T_IN, pair W24
     - 3
     - LVDS
     - 2.5
     - -
   * - ``eth_osc``
     - A2
     - ULC_GPLL1T_IN
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxc``
     - A12
     - PCLKT0_0
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rx_ctl``
     - C8
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxd[0]``
     - B8
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxd[1]``
     - A9
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxd[2]``
     - A8
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_rxd[3]``
     - A6
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txc``
     - A5
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_tx_ctl``
     - B6
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txd[0]``
     - C6
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txd[1]``
     - D6
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txd[2]``
     - E6
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``rgmii_txd[3]``
     - C5
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``mdc``
     - D5
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``mdio``
     - A4
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``accept``
     - AA22
     - A
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``bcr``
     - AA23
     - B
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``board_reset_n``
     - AB24
     - A
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``phy_reset_n``
     - AA24
     - B
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``led[0]``
     - AB25
     - A
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``led[1]``
     - AA25
     - B
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``led[2]``
     - AE25
     - A
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``led[3]``
     - AD25
     - B
     - 4
     - LVCMOS25
     - 2.5
     - -
   * - ``node_clk[0]``
     - H3
     - PCLKT6_1
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_clk[1]``
     - H2
     - PCLKT6_0
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_clk[2]``
     - N6
     - PCLKT7_0
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_clk[3]``
     - H25
     - PCLKT3_0
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_clk[4]``
     - N21
     - PCLKT2_0
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_clk[5]``
     - E11
     - PCLKT0_1
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_clk[6]``
     - D13
     - PCLKT1_0
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_clk[7]``
     - E13
     - PCLKT1_1
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[0]``
     - J3
     - PCLKC6_1
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[1]``
     - H1
     - PCLKC6_0
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[2]``
     - K2
     - GR_PCLK6_0
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[3]``
     - J1
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[4]``
     - K3
     - GR_PCLK6_1
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[5]``
     - L3
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[6]``
     - L2
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[7]``
     - M1
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[8]``
     - K1
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[9]``
     - L1
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[10]``
     - N1
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[11]``
     - N3
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[12]``
     - M3
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[13]``
     - P4
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[14]``
     - P5
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[15]``
     - P6
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[16]``
     - N4
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[17]``
     - R4
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[18]``
     - T5
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[19]``
     - R6
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[20]``
     - T4
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[21]``
     - V4
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[22]``
     - U5
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[23]``
     - U6
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[24]``
     - U4
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[25]``
     - W4
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[26]``
     - V6
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[27]``
     - W5
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[28]``
     - W6
     - D
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[29]``
     - T3
     - A
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[30]``
     - U3
     - B
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[31]``
     - R3
     - C
     - 6
     - SSTL18_I
     - 2.5
     - N2
   * - ``node_line[32]``
     - K4
     - PCLKT7_1
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[33]``
     - L4
     - PCLKC7_1
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[34]``
     - N5
     - PCLKC7_0
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[35]``
     - K5
     - GR_PCLK7_1
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[36]``
     - J4
     - B
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[37]``
     - M6
     - GR_PCLK7_0
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[38]``
     - M4
     - D
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[39]``
     - J6
     - A
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[40]``
     - K6
     - B
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[41]``
     - H4
     - C
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[42]``
     - L5
     - D
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[43]``
     - F5
     - A
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[44]``
     - F4
     - B
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[45]``
     - H6
     - D
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[46]``
     - F2
     - A
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[47]``
     - F1
     - B
     - 7
     - SSTL18_I
     - 2.5
     - H5
   * - ``node_line[48]``
     - H24
     - PCLKT3_1
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[49]``
     - J24
     - PCLKC3_1
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[50]``
     - H26
     - PCLKC3_0
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[51]``
     - K24
     - GR_PCLK3_1
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[52]``
     - L24
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[53]``
     - K26
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[54]``
     - L26
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[55]``
     - N26
     - A
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[56]``
     - N24
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[57]``
     - M24
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[58]``
     - P21
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[59]``
     - N23
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[60]``
     - R21
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[61]``
     - T23
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[62]``
     - U21
     - C
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[63]``
     - U23
     - D
     - 3
     - SSTL18_I
     - 2.5
     - N25
   * - ``node_line[64]``
     - K23
     - PCLKT2_1
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[65]``
     - L23
     - PCLKC2_1
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[66]``
     - N22
     - PCLKC2_0
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[67]``
     - M21
     - GR_PCLK2_0
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[68]``
     - M23
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[69]``
     - H23
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[70]``
     - L22
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[71]``
     - H21
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[72]``
     - E23
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[73]``
     - F24
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[74]``
     - E24
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[75]``
     - D26
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[76]``
     - B26
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[77]``
     - B24
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[78]``
     - C23
     - C
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[79]``
     - C24
     - D
     - 2
     - SSTL18_I
     - 2.5
     - H22
   * - ``node_line[80]``
     - D11
     - PCLKC0_1
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[81]``
     - A13
     - PCLKC0_0
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[82]``
     - C11
     - GR_PCLK0_1
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[83]``
     - B11
     - GR_PCLK0_0
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[84]``
     - A10
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[85]``
     - A11
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[86]``
     - C10
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[87]``
     - B10
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[88]``
     - E10
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[89]``
     - D10
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[90]``
     - D9
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[91]``
     - C9
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[92]``
     - E8
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[93]``
     - D8
     - B
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[94]``
     - B4
     - A
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[95]``
     - A3
     - ULC_GPLL1C_IN
     - 0
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[96]``
     - D14
     - PCLKC1_0
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[97]``
     - E14
     - PCLKC1_1
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[98]``
     - C13
     - GR_PCLK1_0
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[99]``
     - C14
     - GR_PCLK1_1
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[100]``
     - B13
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[101]``
     - B14
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[102]``
     - A14
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[103]``
     - A15
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[104]``
     - D16
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[105]``
     - E16
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[106]``
     - B16
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[107]``
     - C16
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[108]``
     - A16
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[109]``
     - A17
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[110]``
     - B17
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[111]``
     - C17
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[112]``
     - D17
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[113]``
     - E17
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[114]``
     - C18
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[115]``
     - D18
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[116]``
     - E19
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[117]``
     - D19
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[118]``
     - C19
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[119]``
     - B19
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[120]``
     - A18
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[121]``
     - A19
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[122]``
     - A21
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[123]``
     - A22
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[124]``
     - B21
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[125]``
     - C21
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[126]``
     - D21
     - A
     - 1
     - LVCMOS25
     - 2.5
     - -
   * - ``node_line[127]``
     - E21
     - B
     - 1
     - LVCMOS25
     - 2.5
     - -

Checking the pins
~~~~~~~~~~~~~~~~~

``scripts/check_pins.py`` reads the LPF, the port list of ``merger_top`` and the I/O database. It fails on any of these:

* a port without a pin or an I/O standard, or a constraint for a port that does not exist
* a pin outside the package, a pin used twice (the complementary pin of an LVDS pair counts as used), or a VREF pin used as I/O
* a node clock off the PCLK pins of its own bank, or a node line in another bank than its clock
* an LVDS output that is not the A pin of a pair in bank 2 or 3
* a referenced standard outside banks 2, 3, 6 and 7, or a node input in those banks without one
* two I/O voltages in one bank, or a standard whose VCCIO is not the board's 2.5 V (referenced inputs and LVDS inputs do not set the bank voltage and are not counted)
* a clock without its FREQUENCY, or with a wrong one
* the bunch clock or the oscillator off a PLL input pin, or ``rgmii_rxc`` off a PCLK pin
* any LPF statement it cannot parse

``scripts/test_pins.sh`` runs it on the committed LPF and on the broken copies that the edits in ``tests/cases/pins/`` make from it. Each copy must fail with its own message.

Bank VREF setting
~~~~~~~~~~~~~~~~~

Banks 2, 3, 6 and 7 run at VCCIO 2.5 V with BANK.VREF on, and every node input in them uses the SSTL18_I receiver against the board VREF. nextpnr's bank rule says otherwise. It takes the VCCIO of a bank with SSTL18_I inputs to be 1.8 V, so it writes banks 6 and 7 as 1V8 and refuses banks 2 and 3, where the link drivers need 2.5 V (``incompatible IO voltages 1V8 and 2V5 on bank 2``). The ECP5 has no 2.5 V referenced standard (``ecppack`` refuses INPUT_SSTL25_I). The Trellis database, however, encodes BANK.VCCIO, BANK.VREF and the input type of each PIO as separate settings, so the flow sets them itself:

1. ``mk/top.mk`` derives ``merger_pnr.lpf`` in the build folder from ``constraints/merger.lpf``, with every SSTL18_I input changed to LVCMOS25 and PULLMODE=NONE. nextpnr packs, places and routes with this copy.
2. ``scripts/vref_config.py`` edits nextpnr's text configuration (``--textcfg``) before ``ecppack``. It reads the committed LPF for the referenced inputs and the Trellis I/O database and tile grid for their tiles.

.. list-table::
   :header-rows: 1

   * - Setting
     - Tiles
     - Written by nextpnr
     - After ``vref_config.py``
   * - ``PIOx.BASE_TYPE`` of each node input
     - the PIO tile (PICL1 or PICR1, one row below the pin) and the PIC tile beside it
     - INPUT_LVCMOS25
     - INPUT_SSTL18_I
   * - ``PIOx.HYSTERESIS`` of each node input
     - PIO tile
     - ON
     - removed
   * - ``PIOx.PULLMODE`` of each node input
     - PIO tile
     - NONE
     - NONE
   * - ``PIOx.BASE_TYPE`` and ``PIOx.PULLMODE`` of the VREF pin
     - PIO tile of the VREF pin
     - not written
     - OUTPUT_SSTL18_I and NONE
   * - ``BANK.VCCIO``
     - BANKREF2, 3, 6 and 7
     - 2V5 in banks 2 and 3, not written in banks 6 and 7
     - 2V5
   * - ``BANK.DIFF_REF``
     - same
     - ON in banks 2 and 3 (LVDS)
     - ON
   * - ``BANK.VREF``
     - same
     - not written
     - ON

These are the words that nextpnr itself writes for an SSTL18_I input in a 1.8 V bank, with 2V5 in place of 1V8. ``scripts/test_vref.sh`` checks this on the small design in ``tests/cases/vref``. It places and routes the design once with SSTL18_I in 1.8 V banks and once through the step, and the two configurations must be identical apart from the BANK.VCCIO value. The step refuses a configuration in which a referenced input is not INPUT_LVCMOS25, a VREF pin is in use or a bank has another VCCIO than 2V5, and then writes nothing.

``scripts/check_vref.py`` reads the unpacked image (``ecpunpack`` of the packed bitstream) and the committed LPF. It fails unless each of banks 2, 3, 6 and 7 has BANK.VCCIO 2V5 and BANK.VREF ON, every port of the bank other than LVDS has a referenced standard in the LPF, and the PIO tiles of these inputs and of the VREF pin hold exactly the input-type bits of INPUT_SSTL18_I and OUTPUT_SSTL18_I. With ``--banks`` you can name the banks yourself.

The check compares bits because the names that ``ecpunpack`` prints are not reliable here. The PIO tile gives every referenced input standard (SSTL18, SSTL15, SSTL135 and HSUL12, classes I and II) the same bits, so the image shows a referenced receiver but not which one, and the threshold comes from the VREF voltage. Where two referenced inputs share a pin pair, ``ecpunpack`` names the first one INPUT_SUBLVDS and leaves one bit as unknown, and it names the VREF pin setting OUTPUT_SSTL18D_I. Note also that OUTPUT_SSTL18_I of the VREF pin has the same bits in that tile as OUTPUT_LVCMOS25. The step copies this setting from nextpnr as it is.

``scripts/test_vref.sh`` also packs the small design without the step and requires ``check_vref.py`` to reject it, and it requires nextpnr to refuse the board LPF as it stands. If a later nextpnr accepts it, the test fails, and you should check whether the step is still needed.

The following are assumed and must be confirmed from the ECP5 data sheet before the board is built:

* the SSTL18_I input receiver works at VCCIO 2.5 V
* the VREF input range of banks 2, 3, 6 and 7 covers the board VREF, which is 1.25 V and adjustable by 0.5 V either way in the reference design

Known issues
------------

**Referenced inputs for five nodes only.** Banks 2, 3, 6 and 7 are the only banks with a VREF pin. After the VREF pins, the 17 link pairs and the bunch clock pair, they hold five whole nodes of 17 pins (see the table of referenced banks above). The requirement that every node uses a referenced standard cannot hold for eight nodes on this package, so nodes 5 to 7 are in banks 0 and 1 on LVCMOS25.

**Referenced banks outside nextpnr's rule.** nextpnr does not accept a referenced input in a 2.5 V bank, so the node inputs of banks 2, 3, 6 and 7 are placed and routed as LVCMOS25 and ``vref_config.py`` sets the referenced receivers, the VREF pins and the bank settings before packing (see Bank VREF setting). The I/O type does not change nextpnr's result. On one netlist, seed 1 gave a byte-identical timing report with nodes 0 to 2 on SSTL18_I and with every node input placed as LVCMOS25 (``runs/vref/README.md``). The receiver's support at VCCIO 2.5 V and the VREF range are assumed until they are confirmed from the data sheet, and nothing has been checked on hardware.

**Hold checks.** nextpnr prints hold lines only when it finds a violation. The report has no hold section, so ``timing_report.py`` can only confirm that none were printed.

Interface timing budgets
========================

nextpnr does not time the pads, so every external interface has a budget of its own. The RGMII budget is given with the Ethernet port. The budgets below cover the node inputs, the link outputs, the bunch clock with the accept and bunch-counter reset inputs, and MDIO. Figures marked (assumed) must be confirmed against the device data sheet, the node and central trigger designs and the board layout before the board is built.

Node inputs
-----------

Each node line carries 160 Mb/s, so a bit lasts 6.25 ns. The node forwards its 80 MHz clock with an edge in the centre of every bit, and the ``IDDRX1F`` of the line samples on both clock edges. The clock enters on a PCLK pin of the bank, and the data passes through a ``DELAYF`` of 128 taps. A line starts at tap 0, where the clock edge sits in the centre of the bit at the pins.

.. list-table:: Node line at tap 0, per half-bit
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - Half of the bit on either side of the centred clock edge
     - 3.125 ns
     - 3.125 ns
   * - Node output, data valid for 50 % of the bit (assumed, from the window that the base FPGA firmware description of the CMX gives for its input module)
     - -1.563 ns
     - -1.563 ns
   * - Forwarded clock jitter, 1 ns peak to peak (assumed, same source)
     - -0.500 ns
     - -0.500 ns
   * - Backplane and board skew of a line against its clock (assumed)
     - -0.400 ns
     - -0.400 ns
   * - Available at the ``IDDRX1F``
     - 0.662 ns
     - 0.662 ns
   * - ``IDDRX1F`` requirement, clock on a PCLK pin and data centred (assumed data-sheet figure for grade 7)
     - 0.520 ns
     - 0.520 ns
   * - Margin
     - 0.142 ns
     - 0.142 ns

The skew row is static, so training removes it on the hold side. With the node sending a known frame, you step one line at a time from tap 0 upwards by writing its ``DELAY``\ l register of unit 8 + n, and read the node's spy memory at each setting. The passing taps of a line form one range. Set the line to the middle of the range between tap 0 and its upper end. A line that arrives early by ``s`` then gains ``s`` on the hold side, less half a tap. A line that arrives late cannot be moved earlier, because the delay acts on the data only, so its setup column keeps the full skew, as in the table. After training the margin is therefore at least 0.142 ns on the setup side and 0.142 ns plus the recovered skew, less 0.013 ns, on the hold side.

.. list-table:: Delay line
   :header-rows: 1

   * - Item
     - Figure
   * - Tap step (assumed data-sheet figure)
     - 25 ps
   * - Range, 127 steps
     - 3.18 ns, which covers half a bit
   * - Drift of a setting of up to 64 taps over temperature and voltage, 5 % (assumed)
     - 0.08 ns, within the margin on both sides

Repeat the training when a node, its cable or the board temperature range changes. The receiver applies a written setting one tap at a time while it runs, so training does not need a reset.

Link outputs
------------

Each link lane carries 480 Mb/s, so a bit lasts 2.083 ns. Every lane, the clock lane included, leaves through an ``ODDRX2F`` on the 240 MHz edge clock, and one ``ECLKSYNCB`` drives the edge clocks of banks 2 and 3 so that all 17 pairs share one phase. The central trigger recovers the bit timing from the clock lane, whose pattern is six ones and six zeros per crossing.

.. list-table:: Link lane against the clock lane, per bit
   :header-rows: 1

   * - Item
     - Figure
   * - Bit time
     - 2.083 ns
   * - Edge-clock skew between banks 2 and 3 (assumed)
     - -0.150 ns
   * - ``ODDRX2F`` and LVDS25 output skew within a bank (assumed)
     - -0.150 ns
   * - System PLL jitter on the edge clock, peak to peak (assumed)
     - -0.100 ns
   * - Board and cable skew of a lane against the clock lane (assumed)
     - -0.200 ns
   * - Window left at the central trigger's receiver
     - 1.483 ns
   * - Receiver setup and hold window, phase error of its recovered clock included (assumed)
     - 0.800 ns
   * - Margin, split over both sides
     - 0.683 ns

The receiver must sample every lane with the clock lane's timing and needs no per-lane deskew within this budget. If its window is wider than assumed, it needs per-lane delay adjustment.

Bunch clock, accept and bunch-counter reset
-------------------------------------------

The bunch clock enters the system PLL, which makes ``clk_bunch`` in phase with the clock at the pin, up to the insertion delay of the global clock network behind the PLL. The central trigger sends ``accept`` and ``bcr`` as single-ended LVCMOS25 signals with its own bunch clock, and fabric registers in ``timing_control`` sample them on the rising edge of ``clk_bunch``. What counts at the register is the routed delay from the pad, less the insertion delay of ``clk_bunch`` at the register, and it must lie between 0 and 6.5 ns.

.. list-table:: Accept and bunch-counter reset, per 25 ns crossing
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - Central trigger output valid from 8 ns to 27 ns after its clock edge (assumed)
     - 17.0 ns
     - 2.0 ns
   * - Cable and board skew against the bunch clock (assumed)
     - -1.0 ns
     - -1.0 ns
   * - PLL phase error of ``clk_bunch`` against the pin (assumed)
     - -0.3 ns
     - -0.3 ns
   * - Pad-to-register delay less the clock insertion, 0 to 6.5 ns
     - -6.5 ns
     - 0.0 ns
   * - Register setup and hold (assumed)
     - -0.2 ns
     - -0.1 ns
   * - Margin
     - 9.0 ns
     - 0.6 ns

nextpnr does not report either path, so the flow measures the window on every routed seed (``make pnr``). ``constraints/route_crossings.py`` follows each pad through its input buffer and the routing to the register that samples it. It also follows ``clk_bunch`` from the register's clock pin back through the DCCA to the PLL output, and from the PLL's reference input back to the bunch clock pin. Because the PLL aligns its feedback input with its reference input, the routed feedback from CLKOP is taken off the clock path. The input buffers come from the Trellis speed-grade 7 database, with the fastest figure for the early end of the window and the slowest for the late end. ``scripts/check_input_window.py`` then fails the seed when a figure leaves the bounds in ``constraints/input_window.tsv``, or when a pad reaches no register or one in another clock.

Note that nextpnr gives the global network and the DCCA no delay, and the database has no figure for them, so the clock path holds only its routed part (0.14 ns). The true insertion is larger and lowers the figure. It cannot break the 6.5 ns end, but it can break the 0 ns end. On the four routed seeds of release 2.0 (3bd17be, ``make pnr-seeds``, measured again in run 16 of ``runs/pnr/README.md``) the early figure is at least 2.04 ns, so the global network and the DCCA may add up to that much before the 0 ns end is reached (assumed, to be confirmed from the data sheet).

A change of ``ACCEPT_LATENCY`` moves the named crossing, not the sampling, so the budget is the same for every setting.

MDIO
----

``mdc`` runs at ``clk_eth`` / 64 (1.95 MHz, 512 ns per bit) and is low for 256 ns and high for 256 ns. The board changes ``mdio`` when ``mdc`` falls and the PHY samples it when ``mdc`` rises. On a read, the PHY drives ``mdio`` after the rising edge, and the board samples it through a two-stage synchronizer just before the next rising edge. Both pins are LVCMOS25 with a slow slew rate.

.. list-table:: MDIO
   :header-rows: 1

   * - Item
     - Available
     - Required
     - Margin
   * - Clock period, at most 2.5 MHz (IEEE 802.3 clause 22)
     - 512 ns
     - 400 ns
     - 112 ns
   * - Setup of ``mdio`` to the rising ``mdc`` at the PHY, less 20 ns of board and buffer skew (assumed)
     - 236 ns
     - 10 ns
     - 226 ns
   * - Hold of ``mdio`` after the rising ``mdc`` at the PHY, less 20 ns of skew (assumed)
     - 236 ns
     - 10 ns
     - 226 ns
   * - Read data valid before the board samples it, the PHY driving within 300 ns of the rising edge (IEEE 802.3 clause 22), sampled 24 ns before the next rising edge at the latest
     - 488 ns
     - 300 ns
     - 188 ns

Latency budget
==============

Latency is counted from the last bit of a frame at the node pins to the first bit of its record at the link pins. The limit is ten crossings (250 ns, 20 core cycles), and the latency must be the same after every reset. The design target is 19 core cycles (237.5 ns) for every node, the earliest one included. Release 1.0 kept one core cycle of the budget spare for the forward-excluded sums, which leave the CORDIC one cycle after the full sums. This release uses that cycle, and the record stage is J+11 in both layouts.

Frames of one crossing reach the board from different nodes at different times, and the earlier frames wait for the common read time of the aligner. The budget is therefore the pipeline of the latest node plus the alignment depth, which covers the unknown node phase (one cycle) and 25 ns of skew between nodes.

Stages
------

The table follows the frame of the latest node, with the read delay set by the procedure of the input subsystem so that this node reads a phase margin of 1. ``T`` is the core period of 12.5 ns, and J is the core cycle in which the aligner presents the jets.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Allocation
     - Design figure
   * - Input centring
     - start of the last half-word at the pins
     - its sampling edge at the ``IDDRX1F``
     - part of 2 cycles
     - 3.125 ns (clock edge centred in the 6.25 ns half-word), plus the input buffer and ``DELAYF`` delay
   * - Capture, buffer write, margin, read and transport
     - sampling edge
     - start of J+4 (word 15 in a core register)
     - 7 cycles (87.5 ns)
     - 4.5 ``T`` to 6 ``T`` (56.25 ns to 75.0 ns)
   * - Core
     - start of J+4
     - start of J+11 (``rec_valid``)
     - 7 cycles (87.5 ns)
     - 7 cycles (87.5 ns)
   * - Hand-off, serializer and wait for the crossing slot
     - start of J+11
     - first record bit at the ``ODDRX2F`` output
     - 3 cycles (37.5 ns)
     - 20.83 ns when J is in core phase 1 (odd read delay), 25.00 ns in phase 0 (even read delay)
   * - Output buffer and pad
     - ``ODDRX2F`` output
     - link pin
     - rest of the 3 cycles
     - not modelled, 16.7 ns or 12.5 ns left
   * - Pipeline, latest node
     -
     -
     - 17 cycles (212.5 ns)
     - 167.7 ns to 190.6 ns (13.42 to 15.25 cycles)
   * - Alignment depth
     -
     -
     - 3 cycles (37.5 ns)
     - 37.5 ns
   * - Earliest frame
     -
     -
     - 20 cycles (250 ns)
     - at most 228.1 ns (18.25 cycles)

The range of the second stage comes from the margin rule. The write-to-read margin of word 15 of the latest node lies between one and two node periods, which puts the start of J+4 between 4.5 ``T`` and 5.5 ``T`` after the last sampling edge for a frame that starts in the first half of a node cycle, and between 5 ``T`` and 6 ``T`` for one that starts in the second half. The core figure is fixed, because ``rec_valid`` is asserted in cycle J+11 for every event in both layouts. The hand-off figure depends only on the core phase of ``rec_valid``, which is the other phase than that of J. The read delay ``D`` puts J in core phase ``D mod 2``. The smallest latest-node figure adds 3.125, 56.25, 87.5 and 20.83 ns, and the largest adds 3.125, 75, 87.5 and 25 ns. The earliest frame then takes at most 228.1 ns, within the 237.5 ns target.

Against release 1.0 the record leaves one core cycle later and in the other core phase. The latency of every node therefore grows by 16.67 ns at an even read delay (``rec_valid`` moves from phase 0 to phase 1) and by 8.33 ns at an odd read delay (from phase 1 to phase 0). A receiver set for the release 1.0 timing would take the record of the previous crossing, so the receive timing of the central trigger must be set again for this release, from the figures of this chapter.

The node clocks have a fixed phase to the bunch clock through the machine clock, and the link clock is aligned to the bunch phase after every PLL lock. The read delay is a register whose master copy is held in the Ethernet domain under the board reset only. It is applied again after a core reset and kept through an Ethernet reset alone, so every stage above is the same after every reset of the bunch, core, link, node or Ethernet domains. The record layout never changes the latency, because both layouts use J+11.

Measured latency
----------------

The top-level testbench measures every good record from pin to pin, with the cell models and without any pad or board delay. ``make tb-full`` runs the cases ``latency_0`` to ``latency_7`` of ``tests/cases/full.list``, which put the latest node at its worst phase and move it across its margin in steps of 1.5625 ns, with the other nodes spread up to 37.5 ns earlier. The cases ``latency_0_l2`` to ``latency_7_l2`` repeat them in layout 2 and must give the same figures to the picosecond. Every case runs at the default read delay of 20, an even read delay.

The release 1.0 figures below are taken from ``runs/tb/README.md`` (release 1.0 RTL, record at J+10). The release 2.0 column adds 16.67 ns to them, as the stages predict for an even read delay. It is a design figure, and the figures measured in the release 2.0 run replace it. In a development run on the RTL of commit b3c0ef9 (``latency_0``, ``latency_0_l2`` and ``no_board_reset`` run alone from ``full.list``), all three cases gave exactly the expected figures, 184,250 ps for the latest node and 221,750 ps for the earliest. ``no_board_reset`` gave the same figures on the synthesized netlist of that commit (the netlist build of ``make tb-netlist``, case run alone).

.. list-table::
   :header-rows: 1

   * - Case
     - Node
     - Release 1.0, measured
     - Release 2.0, expected
     - Target
   * - ``latency_0``
     - latest
     - 167,583 ps (13.41 cycles)
     - about 184,250 ps (14.74 cycles)
     - 237,500 ps (19 cycles)
   * - ``latency_0``
     - earliest
     - 205,083 ps (16.41 cycles)
     - about 221,750 ps (17.74 cycles)
     - 237,500 ps (19 cycles)
   * - ``latency_7``
     - latest
     - 156,646 ps (12.53 cycles)
     - about 173,313 ps (13.87 cycles)
     - 237,500 ps (19 cycles)
   * - ``latency_7``
     - earliest
     - 194,146 ps (15.53 cycles)
     - about 210,813 ps (16.87 cycles)
     - 237,500 ps (19 cycles)

The release 1.0 figures agree with the stages of that release. With the default read delay of 20, J is in core phase 0, and 167.583 ns less 3.125 ns, 75 ns and 20.83 ns leaves 68.6 ns for the second stage, inside its range. In this release the same frame gives 184.25 ns less 3.125 ns, 87.5 ns and 25 ns, which leaves the same 68.6 ns. The ``relock`` case restarts the system PLL 20 times with the link divider starting in a random phase and finds every node's latency identical to the picosecond.

The input buffer, the ``DELAYF`` insertion delay, the output buffer and the board traces are not in these figures. Together they must stay below the gap between the worst figure and the target, which is 15.75 ns with the expected release 2.0 figure (32.4 ns in release 1.0).

Alignment slot protocol
=======================

The alignment slot protocol moves every node frame from its receiver, in the node clock, to the event aligner in the core clock. It is model-checked in Murphi (rumur), and the rules below are the ones the model checks. You run the models with ``make model``, and ``runs/model/README.md`` holds the figures of the last run.

Slot map
--------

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
---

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
-------------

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
----------------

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
-------------------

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
------

A node reset clears only that receiver's state. The buffer contents are kept, and the tag and the ``CONFIRM`` writes keep them from being accepted. A core reset clears the aligner entries and the read pipeline, and the core emits no good record until a bunch-counter reset has set the BCN and the entries are learned again. The buffer needs no joint reset, because no pointer crosses the boundary.

Slot model
----------

The slot model (``proto/slot.m``) steps the whole system one bunch crossing at a time. Each crossing advances the machine and the core counters, applies the bunch-counter reset, lets every running receiver write one word, reads the first word of crossing t-2 and the second word and the tag of crossing t-3, and updates the lock synchronizers and the aligner entries. A late frame writes each word in the crossing in which it is read, and the read then returns the old word, the new word or a mixed word. Every word carries its true crossing and orbit as a label that the logic never reads, and the model fails if a good record holds a word of another crossing or orbit. It also fails if, 16 crossings after the last fault, a record is flagged or a receiver is not locked. Up to 3 faults are drawn from core reset (with any BCN), node clock stop and return, a restart at another word boundary, a corrupted frame and a late frame.

The model runs at the smallest size in which the carrier of a BCN alternates from orbit to orbit: 2 nodes, an orbit of 3 crossings, 2 words per frame and the 2-bit orbit count. An orbit of 3 crossings leaves a remainder of half the round robin, as 3564 mod 8 = 4 does, and 4 orbits of 3 crossings are a multiple of 2 x 2 crossings, as 4 x 3564 is of 16, so the slot map alternates in the same way. Lock needs 2 good frames, one per slot, and unlock needs 2 failed frames, the smallest count at which one failure does not unlock.

It leaves out the CRC arithmetic (a frame passes only when both words come from one frame and neither is corrupted, and a word that aged out keeps its BCN and passes), the 32 half-word offsets (a receiver tries 2 word offsets), synchronizer delays longer than one crossing, a late frame by more than one crossing (its tag is read before it is written and the tag check flags it), and every timing inside a crossing other than the collision of a late frame.

What the slot model found
-------------------------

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
---------------

The testbench must run each of these cases. Cases 1 to 4 are model counterexamples. The top-level case that runs each one is named in brackets.

1. Reset the core, let every receiver lock before the first bunch-counter reset, then give a bunch-counter reset that moves the core BCN by 3 crossings. Every record must be good from the second orbit after that reset on, and no record may carry a frame of another crossing. Repeat with a late frame as in case 2 just after the bunch-counter reset. (``orbit_move`` and ``bunch_stop_bcn`` run the first part. The repeat with a late frame is not run.)
2. Delay one node's frame by 2 node cycles beyond the phase margin so that every word is read while it is written. The record of that crossing must be flagged, and no record may carry a word of another crossing. (``late_frame``)
3. Restart one node's frames 3 half-words later without stopping its clock. The receiver must drop lock after 4 failed frames and lock again, and records from that node must be good again within 40 frames. (``boundary`` runs a shift of one word, 2 half-words.)
4. Make one receiver lose lock and lock again (restart its node at another word boundary), and make the first frame after the new lock late as in case 2. Repeat with the restart moved by one crossing at a time over 16 crossings, so that in some runs the slot still holds a frame with the same BCN from an earlier orbit. The record of the late frame must be flagged in every run. (``relock_late``: node 7 restarts one word later at 16 successive crossings, and its first locked frame comes 37.5 ns late, two node periods past its phase margin of one period. In a development run on commit b3c0ef9 the record of the late frame was flagged in all 16 runs. The aligner had learned node 7 again about 119 ns after each lock and claimed the late crossing, but in every run the slot still held the frame written two frames earlier, before the lock (BCN 16 lower, tag good 0), never a frame with the same BCN from an earlier orbit. The tag check therefore flags the record together with the recheck, and the case does not show the recheck as the only guard.)
5. Run across three orbit wraps with the orbit number coded in the jet energies and check every record for BCN 3500 to 3563. (``orbit_crc`` and ``orbit_relock``)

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

Core
====

The core turns each event of the aligner into one 192-bit record. It calibrates the twelve jets, sorts them, forms the scalar and vector sums, the tower and jet missing sums and their forward-excluded variants, and assembles the record in the layout set by the host, with its status bits and CRC. It runs in the core clock (80 MHz), where one crossing is an event slot of two cycles. Each stage of the vector path carries the full vector in one cycle of the slot and its forward-excluded variant in the other, so the variants need no unit of their own. The calibration table, the record layout and the forward mask are held in the Ethernet domain and copied into the core, and the host reaches them through register unit 2.

In this section J is the cycle in which the aligner presents the jets of an event (``ev_jets_valid``). The tower sums follow at J+2, the forward sums and their saturation flag (``ev_forward_x``, ``ev_forward_y``, ``ev_forward_saturated``) at J+4, and the verdict and frame at J+6. The core asserts ``rec_valid`` in cycle J+11 for every event, in both layouts, and holds ``rec_data``, ``rec_bcn``, ``rec_frame`` and ``rec_layout`` for two cycles. ``rec_layout`` is 1 when the record is in layout 2. Release 1.0 asserted ``rec_valid`` at J+10. The extra cycle is the spare cycle that the latency budget kept for the forward-excluded sums, and a record stage after J+11 would exceed the latency target.

Every event takes the record layout and the forward mask in force in its cycle J and carries them to its record, so an event is never computed with a mix of two settings. A layout change therefore never moves a record in time.

Calibration table
-----------------

The table has 64 words of 18 bits, addressed by {half, eta}, with factor1 in bits 8:0 and factor2 in bits 17:9. The core keeps twelve identical replicas in distributed RAM, one per jet, each 64 x 18 with an asynchronous read port and a write port on the core clock. All twelve lookups of an event are made in cycle J with the active half of that cycle, and the words are registered at J+1.

This departs from the plan, which placed the table in four DP16KD block RAMs with both ports on the core clock and shared the sixteen port slots of an event between the twelve lookups and the host (design review R1). The reason is timing. The block RAM has a clock-to-output delay of 5.05 ns without its output register, and with the calibration multiplier behind it the path took 12.24 ns against the 8.33 ns target. The output register would cost a cycle that the latency budget does not have. The replicas take 240 TRELLIS_DPR16X4 cells and their read multiplexers, and they remove the port-slot schedule.

The replicas keep the property that the plan's table was built for:

* Every event gets its twelve lookups, in one cycle.
* Host writes use the separate write port, so they never stall or delay an event. A forwarded word is written one cycle after it arrives, to all twelve replicas at once. The write is registered because its strobe reaches 240 RAM cells spread over the twelve DSP blocks, and the next item can only arrive after a round trip of both crossings.
* A change of the active half is applied in the cycle it arrives and takes effect with the next cycle J. It can never split an event, because all lookups of an event are made in one cycle.
* The master copy and the active half are held in the Ethernet domain. They are reloaded into the core after every core reset and kept through an Ethernet reset alone.

You change factors by writing the inactive half and then switching halves. The register unit refuses a write to a word of the active half with ``reg_error`` and acknowledges a write only after the core has applied it. A write and a lookup can meet on one word only while the table is reloaded after a reset, because the reload also rewrites the active half. Every event that starts before the reload has finished gives a flagged empty record, so such a lookup never reaches a record.

Calibration
-----------

Calibration follows the fixed arithmetic (round half up, saturate at 511 and 1023). Twenty-four multipliers form both products of all twelve jets in cycle J+1, and the unrounded products P1 = Et1 x factor1 and P2 = Et2 x factor2 are registered straight from the multipliers. The rounding constant and the saturation are applied at J+2 for the sort, HT and the record. The 24 saturation flags are combined at J+3, because they come from every DSP block.

Sort
----

The compare stage forms the 66 comparisons ``Et2[i] >= Et2[j]`` for i < j. Jet j is ranked ahead of jet i when its calibrated Et2 is larger, or when the two are equal and j < i. The rank stage counts, for every jet, the jets ranked ahead of it, and the select stage copies the jets of rank 0 to 3 into record positions 0 to 3. Jets with a calibrated Et2 of zero take part like any other.

Sums
----

HT is the sum of the twelve calibrated Et2 values and ET is ET_A + ET_B, each saturated at 4095.

The jet vector is formed from the gain-scaled table CK and SK (15 fraction bits), so the CORDIC gain compensation is already in the sum. Twenty-four multipliers form the vector products at J+2 from the unrounded P2, with no adder in front of them. For a calibrated Et2 that is not saturated, P2 is below 131,008 and::

    Et2cal = (P2 + 64) >> 7 = P2[16:7] + P2[6]
    Et2cal x CK = P2[16:7] x CK + P2[6] x CK

The multiplier takes P2[16:7], and the second product is a correction term, CK or zero, registered beside it. A saturated energy (P2 of 131,008 or more) is not clamped in front of the multiplier. Its product is replaced behind the multiplier by ``1023 x CK[phi]``, which is taken from a constant table into a register one cycle earlier, and its correction term is zero. The result is bit-exact with the fixed arithmetic.

The twelve products and twelve correction terms of each axis are summed over two cycles. At J+3 a carry-save tree of five rows reduces the 24 terms and a constant to four terms. Three constants are needed, 0 for S, 1024 for S + 1024 and -1025 for S - 1025. The constant enters the tree in its last rows, so the three trees share all but two rows. At J+4 each tree is finished with two more carry-save rows and one carry chain, and the sign of S selects the folded start value::

    X0 = S < 0 ? ~(S - 1025) >> 11 : (S + 1024) >> 11

which equals ``(|S| + 1024) >> 11`` without an adder after the sum, because ~(S - 1025) = 1024 - S. The missing vector is (-S_x, -S_y), so its x component is negative when S_x is positive and not zero.

The tower vector is summed and folded as it arrives at J+2, multiplied by K = 39797 at J+3 and rounded at J+4, ``X0 = (|M| x 39797 + 2048) >> 12``.

Forward-excluded sums
---------------------

The forward-excluded tower vector leaves out the forward towers of both halves, ``Ex_f = (ExA - fExA) + (ExB - fExB)`` and the same for y, and the forward-excluded jet vector leaves out the forward jets. The model's arithmetic is the same as for the full vectors, without saturation before the CORDIC. The format chapter gives the fields and the rounding.

The forward fields reach the core with word 15 at J+4, two cycles after the tower sums, so the tower variant cannot follow the full tower vector through the fold and the gain multipliers one cycle behind it. Instead, the core relies on K being exact. With the forward sums ``Fx = fExA + fExB`` and ``Fy = fEyA + fEyB``, the excluded missing vector is ``Mx_f = Mx + Fx``, so ``K x Mx_f = K x Mx + K x Fx``. In cycle J+4 two gain multipliers of their own scale Fx and Fy by K. The core adds these products to the signed scaled tower vector, which it keeps from J+4, and only then folds and rounds, ``X0_f = (|K x Mx + K x Fx| + 2048) >> 12``, with x negative when the sum is negative. The result equals the model's bit for bit, and X0_f and Y0_f are in the tower CORDIC input register at J+6, one cycle after the full vector.

The core has four gain multipliers, each with a signed 16-bit operand: two scale the folded tower components (0 to 16,384) from the fold registers in cycle J+3, and two scale the forward sums Fx and Fy (-8,192 to 8,190) in cycle J+4. The aligner adds the two halves' fields as word 15 arrives and delivers Fx and Fy from registers. Each multiplier takes its operand straight from a register and writes its own result register in every cycle, with no logic on either side. The plan shared two multipliers between the tower and forward vectors through an operand select. That put the select and the event's cycle flag between a register and the multiplier, and the path then limited ``clk_core`` below the 95 MHz margin target on one layout. Two more multipliers take the select out of the path; the design uses 52 of the device's 156.

The variant is folded and rounded without an adder behind the sum, as the jet sum is. With ``P = K x |M|`` kept from J+4 and ``F = K x Fx``, the core forms ``P' = P``, or its inverse plus one when the missing component M is negative, and three sums of three terms, each one carry-save row and one carry chain: ``S = F + P'``, ``S + 2048`` and ``S - 2049``. Then::

    X0_f = S < 0 ? ~(S - 2049) >> 12 : (S + 2048) >> 12

because ~(S - 2049) = 2048 - S. The sums are 31 bits wide, which holds ``|K x Mx_f| + 2049`` for ``|Mx_f|`` up to 24,574.

The jet vector products and correction terms of an event stay in their registers for both cycles of the event. In the first cycle the sum trees take every jet's terms, as above. In the second they take the same registers with the terms of every forward jet zero, so the trees deliver the forward-excluded sum S_f one cycle after S. Jet j is forward when bit eta[j] of the event's ``FORWARD_ETA`` is set. S_f is folded exactly like S and is in the jet CORDIC input register at J+6.

The product and correction-term registers load in every cycle except the event's second cycle (J+3), in which they keep their value and the registers of a forward jet are cleared. The forward flag of each jet is looked up at J+1 from the jet's eta and the mask of cycle J, and registered at J+2 and J+3. The mask applies to this variant only. HT, the sort, the leading four jets and the full jet vector use all twelve jets in both layouts.

No CORDIC unit or sum tree is added, and the forward sums have the two gain multipliers of their own described above. In layout 1 the variants are computed too, but they do not reach the record.

Missing-sum units
-----------------

Each unit (tower and jet) is an eight-step CORDIC in vectoring mode on the folded and scaled vector. It accepts a new vector every cycle. Each unit takes the full vector at J+5 and its forward-excluded variant at J+6, so the two results leave one cycle apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Full vector
     - Variant
   * - input
     - X0, Y0 and the quadrant
     - J+5
     - J+6
   * - 1
     - zero test, quadrant, steps 0 and 1
     - J+6
     - J+7
   * - 2
     - phase register loaded, steps 2 and 3
     - J+7
     - J+8
   * - 3
     - steps 4 and 5
     - J+8
     - J+9
   * - 4
     - step 6, both outcomes of step 7, magnitude rounding constant
     - J+9
     - J+10
   * - output
     - selection of step 7, saturation of the magnitude, angle, CRC term
     - J+10
     - J+11

Step 0 needs no decision, because a folded Y0 is never negative. In every stage the second step is formed for both directions, and the sign of Y after the first step selects the result after the carry chains, so that the sign never drives the operand inversion of a carry chain.

The width of X and Y is a parameter of the unit, 21 bits in the tower unit and 20 bits in the jet unit. The tower width is set by the tower variant. Each of ``ExA - fExA`` and ``ExB - fExB`` reaches 12,287 in magnitude, because the node's fields are independent and a frame with a good CRC can carry any value, so ``|Mx_f|`` reaches 24,574. Then X0 reaches (24,574 x 39,797 + 2048) >> 12 = 238,763, and X stays below the CORDIC gain times √2 times X0, 1.6467 x 1.4142 x 238,763 (about 556,000), which is above 2^19 (524,288). X and Y are therefore 21-bit signed registers in the tower unit, where release 1.0 used 20 bits for X0 of at most 159,188 (X below about 371,000). The jet variant sums a subset of the jets, so its X0 stays within the range of the full jet sum (at most 159,188), and 20 bits are enough in the jet unit. The 22 bits of the fixed algorithm cover inputs up to 2^16 that the frame formats cannot produce, and the extra bit would only lengthen the carry chains.

The angle needs no adder after the last step. A 16-bit phase register W holds the quadrant base plus 512 plus or minus the CORDIC phase Z, with minus in the two quadrants where the phase is the base minus Z (x negative and y positive, x positive and y negative). Every step then adds or subtracts its angle with that sign, and the angle is W[15:10]. W is loaded in stage 2 from the registered quadrant and the decision of step 1 (Z = 13028 or 3356 after steps 0 and 1), because the quadrant of the jet vector comes from a zero test on the 29-bit sum and has no time left in stage 1. The magnitude rounding constant 8 is added in step 7, so that it delivers X + 8 directly. Stage 4 forms both outcomes of step 7 for X (with the constant 8, as one carry-save row and one carry chain) and for the angle bits W[15:10], and the registered sign of Y after step 6 selects them in the output stage. The output stage takes bits 15:4 of the selected X and saturates to 4095 when any higher bit is set (bits 20:16 in the tower unit, 19:16 in the jet unit). It has no register of its own. The record registers take the full results at the end of J+9 and the variants at the end of J+10, which is why the table gives J+10 and J+11 for the output. A zero vector (X0 = Y0 = 0) gives magnitude 0 and angle 0.

Record
------

The verdict gates the record. The record is a normal record when ``ev_good`` was set and the table was loaded in cycle J, and a flagged empty record otherwise. A flagged empty record has every field below R[176] zero in both layouts.

The layout of the event decides what R[115:0] carry. In layout 1 they carry the four leading jets as 29-bit objects. In layout 2 they carry the same jets in the same order as 20-bit objects (calibrated Et2, eta and phi, without Et1), followed by the forward-excluded tower and jet missing sums in R[115:80]. The fields from R[116] upwards are the same in both layouts. The format chapter gives every field.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Source
   * - 0 frame missing or failed
     - not (``ev_good`` and table loaded at J)
   * - 1 overflow
     - layout 1: saturation of any of the 24 calibrated energies, HT, ET or either full magnitude. Layout 2: the same, or saturation of either forward-excluded magnitude, or any of the four forward fields at -4096 or 4095. 0 in a flagged empty record in both layouts.
   * - 2 readout busy
     - ``ro_busy`` as sampled in cycle J+8, three cycles before the record leaves at J+11
   * - 3 test pattern
     - ``ev_test`` of cycle J

A forward field at either end of its range was saturated by the node, and an excluded sum built from it is wrong. Such a field sets the overflow bit of a layout 2 record. The aligner tests the four fields with the sums and hands the core the result as ``ev_forward_saturated``.

The saturation of the forward-excluded jet magnitude never sets the overflow bit alone, because HT saturates first. Every jet term of the sum has the length ``Et2' x |(CK[phi], SK[phi])|``, and the longest table entry is 19,898.8 (phi bins 0, 7, 8, 15, 16, 23, 24 and 31), so the excluded jet sum S is at most 19,898.8 times the sum of the non-forward jets' Et2', which is at most HT. With ``X0 = (|Sx| + 1024) >> 11`` and the same for Y0, the CORDIC input for HT up to 4095 lies in the quarter disk of radius (19,898.8 x 4095 + 1448) / 2048 = 39,788.5, where 1448 is 1024 x 1.4142 from the rounding of both components. The magnitude grows with the radius at 1.646743 / 16 per unit, so it reaches 4095 only near that radius. Every integer input (X0, Y0) in the outer 400 units of the disk, 24.9 million points, gives a magnitude of at most 4095 through the eight steps of the format chapter, so the magnitude does not saturate while HT is 4095 or less. A saturated jet magnitude therefore comes with HT above 4095, which sets the overflow bit by itself, and the same holds for the full jet magnitude. No test can show the excluded jet magnitude's saturation term on its own.

The CRC-8 is linear apart from its preset, so the core splits it and adds the parts through the CRC's linear part in successive stages. At J+9 it registers the CRC of the record with the missing sums, their angles and the late part of the overflow bit set to zero. At J+10 it adds the contribution of the full magnitudes and angles, and at J+11 that of the forward-excluded magnitudes and angles and the rest of the overflow bit. In layout 1 the last part adds nothing. The preset enters as a constant selected by the event's layout (0xFF for layout 1, 0x5A for layout 2), so both layouts share every XOR tree, and a record of one layout fails the CRC check of the other. A saturated magnitude contributes the CRC term of 4095 as a constant, selected after the XOR tree of the unsaturated bits, so that the saturation test is not in series with the tree. ``rec_frame`` is the ``ev_frame`` of the event as the aligner delivered it.

.. list-table::
   :header-rows: 1

   * - Register
     - Cycle
     - Contents
   * - early record and its CRC
     - J+9, held in J+10
     - jets in the layout's format, HT, ET, BCN, the status bits with the early part of the overflow bit (24 energies, HT, ET and, in layout 2, a forward field at a limit), CRC with the layout's preset
   * - full sums
     - J+10
     - full magnitudes and angles, the overflow bit when a full magnitude saturates, CRC of the early record with these added
   * - record
     - J+11
     - in layout 2 the forward-excluded magnitudes, angles and their overflow added, and the CRC with them

The early record and its CRC are loaded once per event and held in J+9 and J+10, because the last stage reads them in J+10. Only the 37 late bits of the full sums are registered at J+10.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Held in registers
   * - J
     - jets from the aligner, twelve table lookups, the record layout and the forward mask of the event
   * - J+1
     - table words of all twelve jets
   * - J+2
     - unrounded Et1 and Et2 products, cosine and sine factors and their products with 1023, towers from the aligner
   * - J+3
     - calibrated jets, jet vector products and correction terms, folded tower vector, ET
   * - J+4
     - carry-save sums of S, S + 1024 and S - 1025, jet vector products and correction terms held with the forward jets' terms zero, scaled tower vector, forward sums and their saturation flag from the aligner (held in J+5), pair comparisons, combined saturation flag, HT of jets 0 to 5 and of jets 6 to 11
   * - J+5
     - X0, Y0 and quadrant of both full vectors, carry-save sums of the excluded jet sum, forward sums scaled by K and the scaled tower vector kept from J+4, ranks, HT
   * - J+6
     - CORDIC steps 0 and 1 of the full vectors, X0, Y0 and quadrant of both variants, leading four jets
   * - J+7
     - CORDIC steps 2 and 3 (full) and 0 and 1 (variants), verdict and frame from the aligner
   * - J+8
     - CORDIC steps 4 and 5 (full) and 2 and 3 (variants)
   * - J+9
     - CORDIC step 6 and both outcomes of step 7 (full), steps 4 and 5 (variants), record without the missing sums and its CRC
   * - J+10
     - full magnitudes and angles added to the record and its CRC, CORDIC step 6 and both outcomes of step 7 (variants)
   * - J+11
     - ``rec_valid``, ``rec_layout`` and the complete record

Paths that start at the aligner's registers (the lookups in cycle J, the tower fold in cycle J+2 and the forward sums into the gain multipliers in cycle J+4) start at ports when the core is placed alone, and nextpnr does not time a path from a port. ``make core-ooc`` therefore places ``core_ooc``, which puts a stand-in register in front of every core-clock input: the event stream, the delayed BCN, busy and the two core resets. The register bus and the Ethernet resets stay ports. The placer puts a stand-in near its loads, so out of context these paths are timed but shorter than in the full device, where the aligner's registers sit where the aligner is placed.

Placement
---------

The core needs a placement constraint for its multipliers. Without it the placer puts the calibration multiplier of a jet and its two vector multipliers up to 55 columns apart, and the route between them decides cycles J+1 and J+2. The nextpnr script ``constraints/core_dsp.py`` places them, and every nextpnr run that contains the core must load it with ``--pre-place constraints/core_dsp.py``.

The script finds the jets by connectivity, because synthesis names the multiplier cells after nets that change with every edit. A calibration multiplier for Et2 is the multiplier that feeds, through one register, the inputs of exactly two other multipliers. The script expects exactly twelve of them and stops nextpnr with an error otherwise. Each jet gets one DSP block of four multipliers, in the six blocks nearest the centre of DSP rows 34 and 58, with the vector x product, the calibration product and the vector y product on its first three sites. The Et1 multiplier of the jet takes the fourth site. The script finds it from the table replica that feeds its factor register, because the replicas keep the names of their generate blocks (``g_table[j]``). The factor registers of the two vector multipliers are kept within four rows and two columns of the block. Without that region the placer put them up to 17 rows away, towards the sum tree, because they also feed the correction terms. The four gain multipliers are pinned to the first DSP block right of the jets on row 34, the row nearer the aligner that sends the tower and forward sums. Their result registers and the core's registers that feed them (the tower fold) are kept within two columns and four rows of that block. The forward sums' registers stay in the aligner, whose other logic they are part of. The script expects exactly four multipliers besides the jets' 48, all in ``u_sums``, and stops nextpnr otherwise. The rest of the tower path and both CORDIC units are kept in a region 33 columns wide around the middle of the jets, between the two rows. The gain multipliers and their registers stay out of that region, because the jets fill every DSP site inside it and the placer cannot legalise a multiplier there. The cells are found under the instance path of the core, ``core_unit`` in both ``merger_top`` and ``core_ooc``, so the script works both out of context and in the full device. Out of context the netlist has no I/O cells, and the script stops after the core's constraints and prints ``core_dsp: out of context, no aligner and no Ethernet port floorplan``. In the full device it goes on to the region of the aligner's timing input stage and the Ethernet port floorplan (floorplan chapter). If you add multipliers elsewhere in the device, keep them out of DSP rows 34 and 58.

Timing
------

The core meets its latency. ``rec_valid`` is asserted in cycle J+11 for every event in both layouts, and the record is held in J+11 and J+12.

Out of context the core is placed with ``make core-ooc-seeds``, which synthesizes ``core_ooc`` once and runs nextpnr with ``--placer static`` and the placement script on seeds 1 to 4 side by side. ``core_ooc`` is the core behind a stand-in register at every core-clock input, as the pipeline section describes. The targets are a third over the 80 MHz core clock (106.7 MHz) for ``clk_core`` and 187.5 MHz for ``clk_eth``. Both are met on all four seeds in run 42 of ``runs/core/README.md``, a development run on the core RTL of commit a2a3da3, in which the aligner delivers the forward sums.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_core``
     - ``clk_eth``
   * - 1
     - 121.09 MHz
     - 220.56 MHz
   * - 2
     - 123.11 MHz
     - 205.04 MHz
   * - 3
     - 120.53 MHz
     - 212.81 MHz
   * - 4
     - 121.36 MHz
     - 213.63 MHz

The longest ``clk_core`` paths are the CORDIC stages of two steps (8.1 to 8.3 ns) and, on seed 3, the registered verdict into the CRC of the record without the missing sums (8.30 ns, 6.59 ns of routing). No path from a stand-in register limits a seed. On the Ethernet side the longest paths are the reload word select, the column select of a table word read and the write strobe of the master copy into its word enables (4.5 to 4.9 ns).

The placer puts each stand-in near its loads, so out of context a path from the aligner is shorter than in the full device. In a trial on seed 1 the forward stand-ins were pinned 73 columns from the gain multipliers. The J+4 path then took 11.85 ns, of which 5.61 ns is one route, against 12.70 ns for the release 2.0 core with its adder in front of the operand select under the same pinning. The adder thus cost less than 1 ns of that path, and the distance from the aligner's register costs the rest.

.. list-table::
   :header-rows: 1

   * - Resource
     - Release 1.0 (run 31, seed 1)
     - Release 2.0 (run 40, seed 1)
     - Run 42, seed 1
   * - TRELLIS_COMB
     - 15,074
     - 16,239
     - 16,193
   * - TRELLIS_FF
     - 9,108
     - 9,589
     - 10,579
   * - TRELLIS_RAMW
     - 240
     - 240
     - 240
   * - MULT18X18D
     - 50
     - 50
     - 50
   * - DP16KD
     - 0
     - 0
     - 0

The figures include register unit 2 and both crossings. Run 42 includes the 990 stand-in registers, so the core itself has the 9,589 flip-flops of run 40 and 46 fewer LUTs, because the forward adders and the saturation test are now in the aligner. The figures of the full device are measured in the release run.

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

Readout on the Ethernet port
----------------------------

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

Register protocol
=================

The register protocol carries host accesses over UDP, in the register datagrams given with the formats. It is model-checked in Murphi (rumur) like the slot protocol, and the rules below are the ones the model checks.

Board state
-----------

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
-------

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
----------

The host keeps one request outstanding and follows these rules, and the testbench host model must follow them too.

1. After every start the host opens a session. It takes the sequence field of each OPEN from a free-running 16-bit millisecond counter and accepts only an OPEN reply that echoes the sequence of its latest OPEN. A reply to an OPEN sent before a restart then never matches, because a restart takes longer than a millisecond and the counter does not repeat within the datagram lifetime.
2. The first request of a session has sequence 0, and every new request has the next sequence number.
3. After a time-out the host resends the outstanding request with the same session and sequence.
4. On REJECT stale session it opens a new session and sends the same operations as a new request.
5. On status 1 (unit in reset) it sends the operation again as a new request.
6. It never receives REJECT old sequence for its outstanding request. The testbench host model treats one as an error.

Widths and datagram lifetime
----------------------------

A delayed datagram is judged by serial arithmetic, which is only correct while a datagram cannot arrive after the host has issued 32,768 newer sequence numbers. The lifetime counts from the request to the arrival of its reply, because the board answers a delayed request with a new datagram that carries the old session and sequence. The smallest request is one minimum Ethernet frame, 84 byte times with preamble and gap, or 672 ns at 1 Gb/s, so 32,768 requests take at least 22.0 ms. The specification assumes that a request and its reply together live at most 10 ms between host and board (one switched segment, assumed figure). Within 10 ms the host can issue at most 14,881 sequence numbers, which is less than 32,768. Sessions need no serial comparison, because only the most recently issued one can become current. An old datagram could match it only after 65,536 OPENs (44.0 ms) within its lifetime.

After an Ethernet domain reset the board has no current session and ``issued`` restarts at 0. It answers every REQUEST with REJECT stale session, and it answers OPEN only after 10 ms have passed since the reset ended. Until then it rejects OPEN with reason 3 (restarting). This keeps a datagram sent before the reset from matching a session number issued after it. This rule follows from the lifetime argument and is not part of the model.

Register model
--------------

The register model (``proto/regproto.m``) has one host, one board, one register and two channels of up to 4 datagrams each. The network can deliver any datagram in flight, so it reorders and delays freely, and it loses 1 and duplicates 1 datagram. The host makes 3 write requests and restarts once, and one unit can be in reset for a while. The model fails if a write executes twice, if an older write overwrites a newer one, if a request of an earlier host start executes after one of a later start, if the host accepts the response of another request or sees its request rejected as old, if the host retries more often than datagrams were lost, or if some state cannot reach the end of the host's requests.

Session and sequence numbers are 2 bits wide, and a datagram with its reply expires after 2 newer sequence numbers or 2 issued sessions. A lifetime of 2 at 2 bits keeps every delayed sequence number at or beyond half the window, as 14,881 is below 32,768 at 16 bits. It leaves out the operation body (every request is one write), reads, several hosts, the Ethernet domain reset and the lower protocol layers. The millisecond counter of host rule 1 is modelled by letting the host accept only replies to its own start.

What the register model found
-----------------------------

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
-------------------

The numbering continues from the slot test cases. Cases 6 and 7 are model counterexamples. The unit testbench that runs each case is named in brackets. The top-level case ``registers`` runs cases 7 to 11.

6. Open a session and write. Restart the host, and let the board receive OPEN until ``issued`` has passed ``current`` by 32,768 and wrapped onto it (65,536 OPENs without a request). The next write with sequence 0 must execute. (``make long-protocol`` on ``eth_port_tb``, with ``make long-protocol-mutant`` as its planted fault)
7. Write once with sequence s, then deliver duplicates of sequence s - 1 and s - 2. Both must be rejected as old, and the register must keep the last write. (``make eth-tb`` rejects one older sequence.)
8. In session 5 write 1 with sequence 7 and hold back a duplicate. Restart the host, open session 6, write 2 with sequence 0, then deliver the duplicate. It must be rejected as stale, the register must read 2, and a repeat of the session 6 request must be answered from the cache without a second write. (``make eth-tb``)
9. Send OPEN with sequence 100, restart the host, and send OPEN with sequence 200. Deliver the reply to the first OPEN after the second OPEN. The host model must ignore it and use the session of the second reply. (no unit testbench)
10. Write to a unit held in reset, repeat the same request, then release the unit and send the write again as a new request. The first two answers must carry status 1 and only the third write may take effect. (``make eth-tb``)
11. Reset the Ethernet domain with a request of the old session in flight, then deliver it. It must be rejected as stale, and OPEN must be rejected as restarting for 10 ms after the reset. (``make eth-tb`` resets the domain during a request and rejects OPEN during the start-up hold.)

Handling on the Ethernet port
-----------------------------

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

Reset generation and recovery
-----------------------------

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

Recovery after a bunch-clock outage
-----------------------------------

When the bunch clock stops, the system PLL loses lock and the bunch, core and link domains are reset. The board resumes without host action when the clock returns, and the recovery budget above must stay within 50 ms.

``clock_gen`` restarts the system PLL after 2^21 Ethernet cycles (16.8 ms) without lock. The timer counts from the loss of lock, not from the return of the clock, so a PLL that started to lock while the timer ran is cut short by the restart unless it locks first. With the assumed lock time of 15 ms this happens when the clock returns more than 1.8 ms after the loss of lock and less than 15 ms before the restart. The worst case is a return just after 1.8 ms, when the restart cuts a lock that was about to finish, and the PLL then locks 15 ms after the restart, at most 16.8 ms plus 15 ms after the return. The other items of the recovery budget add less than 3.1 ms, so the board resumes within 35 ms of the bunch clock returning, inside the 50 ms limit.

The full-length recovery runs (``make long-recovery``, ``runs/long/README.md``) simulate this with the real restart timer, the real 1 ms qualification windows and a PLL model that locks in 15 ms. Good records came back 17.2 ms after a return just before a restart, and 32.2 ms after the worst case above.

Input subsystem
---------------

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

Core
----

The core and register unit 2 take four resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Clears
   * - ``rst_core``
     - ``clk_core``
     - every core reset
     - event pipeline, ``rec_valid``, the core's active half, sequence and loaded flag, both crossings
   * - ``rst_core_board``
     - ``clk_core``
     - the board reset only, synchronized into the core clock
     - the core's copies of the record layout and the forward mask, which start from layout 1 and 0xF000000F at configuration
   * - ``rst_eth``
     - ``clk_eth``
     - Ethernet PLL lock loss and the board reset
     - request, item and status logic of unit 2, both crossings
   * - ``rst_eth_board``
     - ``clk_eth``
     - the board reset only
     - master copies of the table, the active half, the record layout and the forward mask

A core reset clears the event pipeline and ``rec_valid``, sets the active half in the core to 0 and marks the table as not loaded. Both crossings to the Ethernet domain are reset with it. The Ethernet side then withdraws its pending item and refuses writes, and once the core is out of reset it sends the 64 words of the master copy, then the record layout and the forward mask, and then the active half (67 items). Records stay flagged empty until the half arrives. The reload takes about 67 round trips of the two crossings.

The core's copies of the layout and the mask are kept through a core reset, because only ``rst_core_board`` clears them. The flagged empty records of the reload are therefore already in the layout in force, and so are the link's filler records. The reload still sends both settings, before the half, because a write that a core reset cut may have reached the master copy and not the core. Both copies agree again before the first normal record.

An Ethernet reset alone leaves the table of the core untouched. The master copy and the active half are held under ``rst_eth_board``, so they keep the values that the core runs with, and the core keeps its table, its half and its loaded flag, because only ``rst_core`` clears them. While the crossings restart, the core sees item 0, which it never applies. Once the status crossing runs again, unit 2 takes the core's sequence number from it. When the core reports its table loaded, unit 2 marks the table loaded and sends nothing. When it does not, because the Ethernet reset met a reload, the reload starts again from word 0. Records therefore carry on at the same values through an Ethernet reset alone. Register requests are not taken while ``rst_eth`` is asserted, and afterwards reads are answered at once. Writes get status 1 until unit 2 has taken the core's status, which takes a few Ethernet cycles.

The master copy is kept rather than taken back from the core, because the single read port of every replica belongs to the lookups of the events. Reading the table back would need a thirteenth replica and a return crossing for 64 words. The record layout and the forward mask behave like the table through an Ethernet reset alone. Their master copies are held under ``rst_eth_board``, and the core keeps its own copies.

The board reset returns the master copy to the identity table, the active half to 0, the record layout to layout 1 and the forward mask to 0xF000000F, in the master copies and in the core. Since it also resets the core, the identity table is then reloaded. All of these also start from their reset values at configuration, because the board reset pin may stay high from power-up.

A host write that is in flight when the Ethernet reset comes loses its answer. The master copy then holds the new word, half, layout or mask, and the core may not. The host retries an unanswered write, and the retry brings both copies together again, because a word of the inactive half and the three other settings can always be written again with the same value.

Ethernet port
-------------

``rst_eth`` resets the whole port except its settings. The receive domain takes its reset from ``rst_eth`` or from the receive hold of ``DOMAIN_RESET`` through a ``reset_sync`` on RXC, and the receive FIFO and the readout FIFO hold both ends in reset together. After an Ethernet reset alone:

- every unit 0 setting (``SCRATCH``, the board and readout addresses, the readout port and ``READOUT_CONTROL``) keeps its value, because only the board reset clears these registers, and readout resumes without the host. ``PHY_CONTROL`` and ``MDIO_STATUS`` return to 0 and an MDIO command in progress is abandoned. The settings of the other units are kept as well, as their chapters describe,
- no session is current and ``issued`` is 0, so every REQUEST is rejected as stale until a new OPEN,
- for the start-up hold of 10 ms the PHY is held in reset and every OPEN is rejected with reason 3, so that no datagram sent before the reset can still be in the network when sessions are issued again,
- readout datagrams of the start-up hold go to a PHY in reset and are lost, although ``COUNT_READOUT_SENT`` counts them, and the event counter of the next datagram shows the gap,
- a frame or request in progress is lost without an answer, and so is a payload in the staging memory,
- a frame being sent is cut, and both halves of the echo buffer are cleared, so the echo requests they held are not answered.

The PHY reset can also be held from unit 0. A reset of another domain reaches the port only through the readout FIFO, as described under readout datagrams. An access to a unit in reset gets status 1 from the unit or from the time-out.

Clock crossings
===============

Every path between two clock domains uses one of five methods:

* A level that may be sampled at any time (lock flag, clock presence, phase-margin pointer) passes through ``sync_bit``, a two-stage synchronizer. The lock flag is a node-clock register (``locked_node``), cleared asynchronously by the node reset, so the synchronizer always starts from a register.
* A setting or a status word is copied continuously by ``cdc_bus``, a handshake whose destination marks its copy valid only after the first complete transfer since either reset.
* A command crosses as a toggle with acknowledge in ``cdc_pulse``. A new command waits until the previous one has been acknowledged.
* A stream crosses through ``async_fifo`` with Gray-coded pointers.
* Between the bunch, core and link clocks, which come from one PLL with coincident edges, data is captured on a fixed edge and its routed delay is bounded.

The frame words reach the core through the alignment buffers, which are written in the node clock and read in the core clock (see Alignment buffer below). Resets are asserted asynchronously into the ``reset_sync`` of each domain, including the joint resets of the handshakes and FIFOs.

Routed check
------------

nextpnr applies no false-path exception on the ECP5 (its ``set_false_path`` has no effect), so it times every path between two clocks as if the clocks were related, and its report keeps only the worst path of each pair of clocks. Its pass or fail for these paths is not used. Instead, ``constraints/route_crossings.py`` runs in a second nextpnr run on the routed netlist (``--run``) and times every path from a register in one clock domain to a register in another. It adds the routed delay of every net (``getNetinfoRouteDelay``) to the cell delays of the speed-grade 7 timing database of Trellis, which nextpnr itself uses, and writes one row for every pair of clocks and method with the worst delay, the number of endpoints and the worst path's start and end.

The method comes from the destination register:

.. list-table::
   :header-rows: 1

   * - Method
     - Destination
   * - ``related clocks``
     - any other register, between two of the bunch, core and link clocks
   * - ``crossing mark``
     - ``mark_seen`` of ``clock_gen``, which takes the crossing mark ``bunch_seen`` into the link clock
   * - ``half-cycle sampler``
     - a core-clock flip-flop on the falling edge that takes a bunch-clock register (``bunch_fall`` of ``clock_gen``, ``tick_fall`` of ``timing_control``)
   * - ``same-edge hold``
     - a related-clock sampler (see Same-edge hold), timed by its earliest arrival
   * - ``alignment buffer``
     - read register of a receiver's ``u_words`` or ``u_tags``
   * - ``alignment buffer write``
     - write port of the same memories, from the node clock
   * - ``reset_sync``
     - a stage of a reset synchronizer (asynchronous assertion), also between related clocks
   * - ``joint reset``
     - a stage of the reset synchronizer of one end of a handshake or FIFO (``u_src_reset``, ``u_dst_reset``, ``u_wr_reset``, ``u_rd_reset``), timed with the spread of its output
   * - ``Gray pointer``
     - the first stage of a ``*_gray_sync`` synchronizer
   * - ``async_fifo data``
     - read register of a FIFO memory
   * - ``cdc_bus``, ``cdc_pulse``
     - the request or acknowledge synchronizer of a handshake, or the copy of ``cdc_bus``
   * - ``sync_bit``
     - the first stage of any other ``sync_bit``
   * - ``asynchronous``
     - a path from or to a pin

An error in the script, such as an unrouted data net or a missing ``ROUTED_CROSSINGS``, fails the check. The walk also fails when a falling-edge flip-flop of one related clock feeds another related clock, because every related-clock bound assumes a rising launch edge. It fails as well when it finds no crossing mark, no half-cycle sampler or no same-edge sampler, but only after it has written both tables, so you can still read the figures of such a run. A related-clock capture on a falling edge other than a half-cycle sampler gets a method of its own and fails the check as unlisted. Because the script runs after the routed netlist and the report are written, it never costs the routed result.

The walk gives distributed RAM the write-clock-to-output arc (0.82 ns, ``WCK`` to ``F``) that nextpnr leaves out. Without it the paths through the alignment buffers and the FIFO memories would start at the read address and never appear as crossings. ``make pnr`` runs it as follows, and you can run it on the routed netlist of an earlier run in the same way::

   ROUTED_CROSSINGS=crossings.tsv nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
       --lpf constraints/merger.lpf --json routed.json --run constraints/route_crossings.py

``scripts/check_crossings.py`` reads that table and ``constraints/crossings.tsv``. It fails when a pair of clocks and method is not listed below, when a delay exceeds its bound, when a same-edge figure falls below its bound, when a crossing mark, half-cycle or same-edge bound has no routed row, when the alignment buffer of a node lacks its write side, read side or bound, or when the table has an unparsed line. It also fails when a Gray pointer bound exceeds the smaller period of its two clocks, which it takes from the ``FREQUENCY NET`` lines of ``constraints/merger.lpf`` and ``constraints/route_clocks.lpf``, or when a clock of such a row has no frequency there. With ``--report`` it also compares the worst path of every pair in nextpnr's report with the table, and fails when the table has no path as long, which shows that the walk missed a path. A path that the report ends on a falling edge is compared with the half-cycle rows alone, and any other path with the remaining rows. ``make crossings-test`` runs the check on written tables in ``tests/cases/crossings``, among them a crossing mark and a half-cycle sampler over their bounds or without a row, a same-edge figure below its bound, the rising-edge bunch samplers of 7e126eb, a Gray pointer bound over the smaller period and a report whose falling-edge path is longer than the half-cycle row, and each of these must fail.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Method
     - Bound (ns)
   * - ``clk_bunch``
     - ``clk_core``
     - related clocks
     - 10.0
   * - ``clk_core``
     - ``clk_link``
     - related clocks
     - 6.5
   * - ``clk_link``
     - ``clk_core``
     - related clocks
     - 4.1
   * - ``clk_core``
     - ``clk_link``
     - crossing mark
     - 3.6
   * - ``clk_bunch``
     - ``clk_core``
     - half-cycle sampler
     - 5.7
   * - ``clk_core``
     - ``clk_link``
     - same-edge hold
     - at least 0.5 (assumed)
   * - ``clk_link``
     - ``clk_core``
     - same-edge hold
     - at least 0.5 (assumed)
   * - ``clk_bunch``
     - ``clk_core``
     - reset_sync
     - 12.5
   * - ``clk_core``
     - ``clk_link``
     - reset_sync
     - 8.3
   * - ``clk_link``
     - ``clk_core``
     - reset_sync
     - 12.5
   * - ``clk_node[n]``
     - ``clk_node[n]``
     - alignment buffer write
     - 12.5
   * - ``clk_node[n]``
     - ``clk_core``
     - alignment buffer
     - 12.5
   * - ``clk_node[n]``
     - ``clk_core``
     - Gray pointer
     - 12.5
   * - ``clk_node[n]``
     - ``clk_core``
     - sync_bit
     - 12.5
   * - ``clk_node[n]``
     - ``clk_core``
     - reset_sync
     - 12.5
   * - ``clk_node[n]``
     - ``clk_core``
     - joint reset
     - 25.0
   * - ``clk_bunch``
     - ``clk_eth``
     - cdc_bus
     - 8.0
   * - ``clk_bunch``
     - ``clk_eth``
     - sync_bit
     - 8.0
   * - ``clk_bunch``
     - ``clk_eth``
     - reset_sync
     - 8.0
   * - ``clk_bunch``
     - ``clk_eth``
     - joint reset
     - 16.0
   * - ``clk_eth``
     - ``clk_bunch``
     - cdc_bus
     - 25.0
   * - ``clk_eth``
     - ``clk_bunch``
     - sync_bit
     - 25.0
   * - ``clk_eth``
     - ``clk_bunch``
     - reset_sync
     - 25.0
   * - ``clk_eth``
     - ``clk_bunch``
     - joint reset
     - 50.0
   * - ``clk_core``
     - ``clk_eth``
     - cdc_bus
     - 8.0
   * - ``clk_core``
     - ``clk_eth``
     - cdc_pulse
     - 8.0
   * - ``clk_core``
     - ``clk_eth``
     - Gray pointer
     - 8.0
   * - ``clk_core``
     - ``clk_eth``
     - sync_bit
     - 8.0
   * - ``clk_core``
     - ``clk_eth``
     - reset_sync
     - 8.0
   * - ``clk_core``
     - ``clk_eth``
     - joint reset
     - 16.0
   * - ``clk_eth``
     - ``clk_core``
     - cdc_bus
     - 12.5
   * - ``clk_eth``
     - ``clk_core``
     - cdc_pulse
     - 12.5
   * - ``clk_eth``
     - ``clk_core``
     - Gray pointer
     - 8.0
   * - ``clk_eth``
     - ``clk_core``
     - sync_bit
     - 12.5
   * - ``clk_eth``
     - ``clk_core``
     - reset_sync
     - 12.5
   * - ``clk_eth``
     - ``clk_core``
     - joint reset
     - 25.0
   * - ``clk_link``
     - ``clk_eth``
     - cdc_bus
     - 8.0
   * - ``clk_link``
     - ``clk_eth``
     - sync_bit
     - 8.0
   * - ``clk_link``
     - ``clk_eth``
     - reset_sync
     - 8.0
   * - ``clk_link``
     - ``clk_eth``
     - joint reset
     - 16.0
   * - ``clk_eth``
     - ``clk_link``
     - cdc_bus
     - 8.3
   * - ``clk_eth``
     - ``clk_link``
     - sync_bit
     - 8.3
   * - ``clk_eth``
     - ``clk_link``
     - reset_sync
     - 8.3
   * - ``clk_eth``
     - ``clk_link``
     - joint reset
     - 16.6
   * - ``clk_eth_rx``
     - ``clk_eth``
     - Gray pointer
     - 8.0
   * - ``clk_eth_rx``
     - ``clk_eth``
     - async_fifo data
     - 8.0
   * - ``clk_eth_rx``
     - ``clk_eth``
     - sync_bit
     - 8.0
   * - ``clk_eth_rx``
     - ``clk_eth``
     - reset_sync
     - 8.0
   * - ``clk_eth_rx``
     - ``clk_eth``
     - joint reset
     - 16.0
   * - ``clk_eth``
     - ``clk_eth_rx``
     - Gray pointer
     - 8.0
   * - ``clk_eth``
     - ``clk_eth_rx``
     - sync_bit
     - 8.0
   * - ``clk_eth``
     - ``clk_eth_rx``
     - reset_sync
     - 8.0
   * - ``clk_eth``
     - ``clk_eth_rx``
     - joint reset
     - 16.0
   * - ``clk_node[n]``
     - ``clk_eth``
     - cdc_bus
     - 8.0
   * - ``clk_node[n]``
     - ``clk_eth``
     - cdc_pulse
     - 8.0
   * - ``clk_node[n]``
     - ``clk_eth``
     - sync_bit
     - 8.0
   * - ``clk_node[n]``
     - ``clk_eth``
     - reset_sync
     - 8.0
   * - ``clk_node[n]``
     - ``clk_eth``
     - joint reset
     - 16.0
   * - ``clk_eth``
     - ``clk_node[n]``
     - cdc_bus
     - 12.5
   * - ``clk_eth``
     - ``clk_node[n]``
     - cdc_pulse
     - 12.5
   * - ``clk_eth``
     - ``clk_node[n]``
     - sync_bit
     - 12.5
   * - ``clk_eth``
     - ``clk_node[n]``
     - reset_sync
     - 12.5
   * - ``clk_eth``
     - ``clk_node[n]``
     - joint reset
     - 25.0
   * - asynchronous
     - any
     - asynchronous
     - none
   * - any
     - asynchronous
     - asynchronous
     - none

The bound of a handshake, FIFO or synchronizer crossing is one period of the destination clock. A reset asserted from one related clock into the synchronizer of another (``rst_link`` from the core clock) gets this bound too, because it is not captured at the edge that the related-clock bounds assume. It limits the skew between the bits of one word or pointer, which the synchronizer cannot correct, and for a reset into a domain it keeps the assertion within one destination cycle. A Gray pointer is bounded by the smaller of its two clock periods (8.0 ns from ``clk_eth`` to ``clk_core``), because it can step at every source edge. With more skew between its bits than one source period, the destination can sample a code that is neither the old nor the new pointer, which makes the FIFO's full flag and level wrong. A joint reset is bounded by what its destination needs instead. Both ends of a handshake or FIFO exchange only toggles and Gray pointers through two-stage synchronizers, and each end is reset through its own synchronizer from the same assertion. When the near end's reset changes a toggle or a pointer, the far end can act on that change no earlier than its own second edge after the change arrives, which is at least two destination periods after the assertion started. The far end is safe when its reset has reached every flip-flop it clears by then. The walk therefore adds, for each joint reset, the assertion delay into the synchronizer, the clear-to-output delay of the synchronizer's flip-flop and the latest arrival of its output at any flip-flop it drives, setup included, and the bound on that sum is two destination periods. The Trellis database has no clear-to-output arc, so the clock-to-output delay (0.46 ns) is taken in its place. A reset into a domain that is not one end of a handshake or FIFO keeps the one-period bound.

The bounds of the related-clock crossings follow from their capture edges:

* Bunch to core. The core captures the bunch registers at the end of core phase 0, 12.5 ns after they change, and the data delay plus clock skew must stay below 10.0 ns.
* Half-cycle sampler. The bunch toggle of ``clock_gen`` and the phase tick of ``timing_control`` are taken on the falling core edge, half a core cycle (6.25 ns) after the bunch edge that moves them, and 18.75 ns before they move again. The route, setup included, must stay below 6.25 ns less the skew between the two networks. With the setup time of 0 ns and the assumed skew of 0.5 ns (see Same-edge hold) that leaves 5.75 ns, and the list uses 5.7 ns. The step from the falling-edge flip-flop to the rising-edge one (``bunch_seen``, ``tick_sample``) stays in ``clk_core``, and nextpnr times it against half the core period.
* Core to link. The record is held for two core cycles and captured at a fixed link phase. The setup window is 8.33 ns when ``rec_valid`` is in core phase 0 and 12.5 ns in phase 1, and the routed delay with skew must stay below 6.5 ns and 10.0 ns. The capture plan changes at the end of core phase 0 and is taken at the end of link phase 2, a window of 12.5 ns. The list uses the tighter figure for all of them.
* Crossing mark. ``bunch_seen`` changes at the mid-crossing core edge, and ``mark_seen`` takes it at the next link edge, one edge-clock cycle (4.17 ns) later. The route, setup included, must stay below 4.17 ns less the skew by which ``clk_link`` can lead ``clk_core``. With the database's setup time of the flip-flop (0 ns at ``DI`` and ``M``) and the assumed skew of 0.5 ns (see Same-edge hold) that leaves 3.67 ns, and the list uses 3.6 ns. A longer route moves ``link_phase``, and with it every record, by one link cycle.
* Link to core. The ALIGNWD check samples a link-clock toggle in the core clock one edge-clock cycle (4.17 ns) after the link edge, so the insertion delay of ``clk_link`` behind ``clk_core`` plus the route must stay below 4.1 ns.

Same-edge hold
--------------

The bunch, core and link clocks have a common rising edge at every bunch-clock rising edge. A sampler that loads at every edge of its own clock therefore captures, once per crossing, at the edge on which its source may change. The new value must not arrive before the hold time of the sampler has passed in its own clock, so the earliest arrival less the hold time must exceed the skew by which the capture clock network can lag the launch clock network. These samplers need the bound:

.. list-table::
   :header-rows: 1

   * - Sampler
     - Source
     - Common edge
   * - ``link_seen`` of ``clock_gen``
     - ``link_toggle`` (``clk_link``), toggles every link cycle
     - the core edge at every bunch-clock rising edge
   * - ``mark_seen`` of ``clock_gen``
     - ``bunch_seen`` (``clk_core``), changes at the mid-crossing core edge only
     - the link edge at every bunch-clock rising edge, where ``bunch_seen`` holds its value

The bunch toggle and the phase tick are taken on the falling core edge first (``bunch_fall`` and ``tick_fall``). A half-cycle sampler is not a same-edge sampler, because its edge lies half a core cycle from every bunch edge, so its hold side has 6.25 ns more margin than a same-edge sampler on the same route. The walk leaves it out of the same-edge rows, and ``constraints/crossings.tsv`` has no same-edge row from ``clk_bunch`` to ``clk_core``. A rising-edge sampler of a bunch register without a clock enable therefore fails the check as an unlisted crossing.

The walk finds the same-edge samplers by their structure, as every rising-edge flip-flop without a clock enable whose data input is reached by one other related clock alone. It does not tell whether the source changes at the common edge, so ``mark_seen`` is checked as well. Synchronizer stages are left out, because a sample one edge early is within what a synchronizer allows. The capture registers of the bunch-to-core crossing have a clock enable, which is off at the common edge. The record registers of the link load at the common edge only for a record in core phase 1, which changed at the mid-crossing core edge and holds at the common one. The plan registers of the link load at every common edge from core registers that change only at the mid-crossing edge, and they have a clock enable.

For every sampler the walk follows the route of each connection back pip by pip and adds the minimum figures of the pips and of the cells, clock-to-output included. It also checks that the maximum figures along the same pips add up to nextpnr's delay of the connection. Less the largest hold time of the pin (0.27 ns at ``DI`` and ``M``), this gives one ``same-edge hold`` row for each sampler, and ``check_crossings.py`` fails when a row is below 0.5 ns.

Both samplers take their data through two LUTs of ``clock_gen`` (``link_delay_first`` and ``link_delay_second`` for ``link_seen``, ``mark_delay_first`` and ``mark_delay_second`` for ``mark_seen``). Each LUT adds at least 0.176 ns and a route to the earliest arrival, because a sampler placed beside its source can otherwise come out below the bound. The LUTs add at most 0.42 ns and two routes to the latest arrival, which the setup rows of the two crossings still bound. Synthesis reads ``LUT4`` as a black box so that the cells stay in the netlist, and ``make copies-check`` fails when either chain is missing.

Note what this check covers and what it does not:

* The Trellis database holds a minimum, a typical and a maximum figure for every cell arc and every pip class, all from the one timing model of speed grade 7. It has no fast corner. The check uses the minimum column of grade 7, which is not the fast corner (fast silicon, low temperature, high supply), where every delay is shorter. A pass shows the margin at the grade 7 minimum figures, and the hold at the fast corner is not checked.
* nextpnr and the database give the global networks and the DCCAs no delay, so the walk cannot measure the skew between two networks. The 0.5 ns (assumed) is made up of 0.15 ns of phase error between two outputs of the system PLL, the figure that the RGMII budget assumes between the Ethernet PLL's outputs, and 0.35 ns of mismatch between two primary clock networks with their DCCAs. Both figures must be confirmed from the ECP5 data sheet.
* The half-cycle bound takes the falling core edge at exactly half the core period. The core output of the system PLL divides the VCO by 6, an even number, so its nominal duty cycle is 50%. The duty-cycle error of the PLL output and of the clock network is not in the database, and it is assumed to lie within the same 0.5 ns.
* ``clk_link`` is not a PLL output. It passes the edge-clock bridge, the ECLKSYNCB and the CLKDIVF before its DCCA, which nextpnr gives no delay either, so the insertion delay of ``clk_link`` behind ``clk_core`` is not measured. The crossing mark and link-to-core rows check the route alone. The link clock alignment holds while that insertion delay lies between 0 and 4.17 ns less the setup time and the route, and this is assumed.

Alignment buffer
----------------

The frame words and tags pass from the node clock to the core clock through each receiver's alignment buffer in distributed RAM. The write is synchronous to the node clock and the read is asynchronous, registered in the core clock (``rd_data`` of ``ram_sdp``). A word is stored at the node edge W that samples its write enable, and from W the new content takes the RAM's write-clock-to-output delay, the read multiplexer and the route to reach the read register. The alignment slot protocol reads every word at least one node period after its write, so the read edge R is at least W + 12.5 ns. Two paths must therefore be bounded:

* Write side. The node registers must bring the word, address and enable to the RAM's write port within one node period, setup included, so that the word is stored at W. Bound 12.5 ns.
* Read side. From the write clock at the RAM to the core read register, setup included, the new word must settle before R. Because R - W is at least 12.5 ns, the bound is 12.5 ns.

The read address is a core-domain path that nextpnr times against the core clock. The global clock networks are modelled without insertion delay, and the phase-margin monitor measures the write-to-read margin with a synchronizer that lags by at least two core cycles, so the margin in the device is larger than the one the rule assumes. The check prints both sides for every node with the margin left on the read side, and fails when either exceeds its bound.

The alignment buffer is also guarded by design:

* The read delay is set so that every word is read at least one node period after its write, and before the slot is written again two frames later.
* The phase-margin monitor measures the write-to-read margin of word 15 of every locked node and shows the smallest value since the last clear (``MARGIN_LOW`` and ``MARGIN_HIGH`` of unit 4). A margin of 0 means that a read came less than one node period after its write.
* The tag is written one node cycle after the last word and read after it, so a complete frame is needed for a match.
* The core recomputes the CRC over the 16 words as read and compares word 0 with the BCN of the crossing. A frame read while it is being written fails one of the two checks and gives a flagged empty frame, never wrong data.

Routed results
--------------

The figures below are from the release run of commit 22fc872 (run 42 of ``runs/pnr/README.md``). On each of the four seeds ``check_crossings.py --report`` gave 137 passed and 0 failed.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Bound (ns)
   * - ``clk_core`` to ``clk_link``, ``related clocks`` (record and capture plan)
     - 2.36
     - 2.20
     - 2.31
     - 2.29
     - 6.5
   * - ``clk_core`` to ``clk_link``, ``crossing mark``
     - 2.18
     - 1.83
     - 1.68
     - 2.10
     - 3.6
   * - ``clk_link`` to ``clk_core``, ``related clocks`` (ALIGNWD check)
     - 1.78
     - 1.78
     - 1.60
     - 1.61
     - 4.1
   * - ``clk_bunch`` to ``clk_core``, ``related clocks``
     - 1.63
     - 1.60
     - 1.58
     - 1.61
     - 10.0
   * - ``clk_bunch`` to ``clk_core``, ``half-cycle sampler`` (``bunch_fall``, ``tick_fall``)
     - 1.08
     - 1.46
     - 1.42
     - 1.28
     - 5.7
   * - same-edge hold, ``link_seen``
     - 1.16
     - 1.15
     - 1.01
     - 1.01
     - at least 0.5
   * - same-edge hold, ``mark_seen``
     - 1.47
     - 1.20
     - 1.09
     - 1.29
     - at least 0.5
   * - ``clk_eth`` to ``clk_core``, ``Gray pointer``
     - 2.09
     - 1.80
     - 1.63
     - 1.81
     - 8.0

The record path includes the capture plan, which the link takes from registers, so the latest arrival at a record register is the record bit alone. The two LUTs in front of each same-edge sampler add 0.4 to 1.2 ns to the latest arrival of the crossing mark and of the link-to-core sample.

Floorplan
=========

The multipliers of the core are placed on DSP rows 34 and 58 with the regions described in the placement section of the core, the aligner's timing input stage is kept in a region above the middle of the jets, and every other unit is placed freely. ``constraints/core_dsp.py`` creates these before placement, so every nextpnr run of the full device must load it with ``--pre-place``. The script also sizes a region for the Ethernet port, readout sender included, beside its RGMII pins in bank 0, and applies it when you set ``ETHERNET_REGION=1`` in the environment of nextpnr. It is off by default, because on run 7 it raised clk_eth on one seed and lowered it on two.

Aligner timing input stage
--------------------------

The aligner registers the core BCN, orbit, phase and bunch-counter reset, plans the read of each crossing and forms the forget flag in a stage of about 80 flip-flops: ``bcn_in``, ``orbit_in``, ``bcn_valid_in``, ``bcr_in``, ``phase_in``, ``bcn_last``, ``bcn_next``, ``bcr_seen``, ``forget_all``, ``back``, ``back_wrapped``, ``start_due``, ``spacing`` and the ``plan_`` registers. Its inputs come from the timing unit and from the aligner's settings at the lower right of the die. Its outputs feed the claim logic, which chooses the carrier through five LUT levels, and the learn logic of every carrier beside that carrier's tag RAM. Placed freely, the stage went to the lower right, beside its sources, and its outputs crossed the die into the claim and learn logic, which kept ``clk_core`` below the 95 MHz margin target on some seeds. The script keeps the stage's flip-flops in the 33 columns around the middle of the jets (41 to 73) and in rows 16 to 27, above the jets' upper DSP row, where the runs without the region placed the claim logic and most of the readers, so that the route across the die lies on the stage's inputs, which reach a register directly or through the read offset's arithmetic. It finds them by name under ``inputs.u_aligner`` and stops nextpnr when it finds fewer than 40. ``make pnr-seeds`` compares ``clk_core`` of every seed with the 95 MHz margin target and fails below it (``scripts/check_core_margin.py``), so a seed that the region no longer serves shows.

Die map
-------

The LFE5U-85F has logic tiles in columns 2 to 124 and rows 2 to 93. Rows 10, 34 and 58 hold the multipliers and rows 22, 46, 70 and 82 the block RAMs, and these rows have no logic tiles. A logic tile holds 8 LUT4 (carry and distributed-RAM halves included) and 8 flip-flops. The pins of each unit, from the LPF and the Trellis I/O database of the device, are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Pins
   * - Ethernet port (RGMII, MDIO, oscillator)
     - 0, top
     - columns 4 to 20, and the receive clock at column 65
   * - node 5
     - 0, top
     - columns 49 to 65, two lines at columns 4 and 6
   * - nodes 6 and 7
     - 1, top
     - columns 69 to 96 and 98 to 114
   * - nodes 0 and 1
     - 6, left
     - rows 47 to 56 and 71 to 83
   * - node 2
     - 7, left
     - rows 20 to 44
   * - nodes 4 and 3
     - 2 and 3, right
     - rows 11 to 44 and 47 to 77
   * - output link
     - 2 and 3, right
     - rows 11 to 92

Ethernet region
---------------

The region spans columns 2 to 43 above the RGMII and MDIO pins and grows down from the top edge one row at a time until it holds twice the LUT4 and flip-flop sites that the port's cells need, and at least one block-RAM site for each of its block RAMs. Twice the sites matches the use of the whole device (41,907 of 83,640 LUT4 sites), so the region is as full as the die around it. The script prints the region with its counts, and it stops nextpnr with an error when no cell matches the instance ``ethernet`` or when no rectangle on the edge is large enough.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used by the port
     - Sites in columns 2 to 43, rows 1 to 26
   * - LUT4
     - 3,742
     - 7,728
   * - flip-flops
     - 3,847
     - 7,728
   * - block RAM
     - 2
     - 18

The flip-flops set the size. The port needs 481 tiles, so the region needs 962, which 42 columns reach at 23 logic rows (rows 2 to 9, 11 to 21 and 23 to 26). Row 1 has no logic tiles and adds none.

The region was made because the placer put the port at the lower left (run 5) or the left middle (run 6) of the die, away from bank 0, and clk_eth was the tightest clock on every seed. On run 6 seed 1 the worst clk_eth path was inside the readout sender, 9.61 ns of which 7.98 ns were routing.

Regions not used
----------------

Regions for the eight node units beside their banks (twice their sites, each reaching a block-RAM row for its spy memories) and for the rest of the core between the multiplier rows (columns 23 to 91, rows 23 to 69) were tried in run 7. With any node region the static placer did not finish its final legalisation within 9 to 64 minutes, also with the spy memories left free or with only the node-clock flip-flops in the regions, while the Ethernet region alone was placed within 7 minutes. Its analytic solver ignores regions, and its legaliser searches at random around each cell's solved position. The cause was not found, so these regions are left out. In runs 5 to 7 the placer put the node units near their banks without a region (see the picture).

Placement
---------

.. image:: ../runs/pnr/placement_run42_seed1.png
   :alt: Placement of run 42, seed 1

The picture is drawn by ``scripts/placement_picture.py`` from the routed netlist of seed 1 of run 42, the release run of commit 22fc872, placed with the core's regions and the aligner's timing input stage region and no unit region. A tile takes the colour of the unit with the most cells there: node units blue, aligner and spy memories cyan, core red, readout orange, timing and control purple, Ethernet port green. The node units sit beside their banks and the core between its multiplier rows. The Ethernet port is at the bottom, away from bank 0 at the top, where the RGMII pins are. Every seed of run 42 meets clk_eth (147.1 to 151.7 MHz), but the placer can split the port's receive parser between the pins and its block RAMs, and in development runs 33 and 34, whose receive capture differed in one register, that route took clk_eth below 125 MHz on two seeds (``runs/pnr/README.md``).

The region trial of run 7 gave these clk_eth figures:

.. list-table::
   :header-rows: 1

   * - clk_eth (target 125 MHz)
     - Seed 1
     - Seed 2
     - Seed 4
   * - run 7, Ethernet region
     - 117.30 MHz
     - 122.55 MHz
     - 120.12 MHz
   * - run 6, no region
     - 104.11 MHz
     - 127.75 MHz
     - 121.77 MHz

With the region the worst clk_eth path leaves the port and moves to the core's Ethernet-side register unit (``core_unit.u_regs``) or to a reset synchronizer of the aligner registers, because those cells follow the port to the left (on seed 1 the register unit spreads over rows 17 to 66). Every other clock meets its target on all three seeds, but the core-to-link record path grows from 4.35 ns (run 6 seed 1) to 6.38 ns (run 7 seed 2) against its 6.5 ns bound. A region for the core's register unit between the port and the core is the next step. The runs are recorded in ``runs/pnr/README.md`` (runs 6 and 7).

Calibration and angle accuracy
==============================

You can regenerate the figures below with ``make model-accuracy``, which writes
``runs/accuracy/report.txt``. Calibration errors are taken against
``Et * factor / 128`` in double precision, with Et uniform over its full range and the
factor codes uniform over 64 to 256 (0.5 to 2.0). CORDIC errors are taken against
``hypot`` and ``atan2`` of the same integer vector, so they hold the CORDIC and the
6-bit rounding only. The jet path is taken end to end against the double-precision
sum at the phi bin centres, for two to six jets with Et2 drawn from an exponential of
mean 60 GeV and the identity calibration.

Both forward-excluded sums are taken through the core in layout 2 and read back from
the record. The excluded tower vector is drawn from the CORDIC distributions, with the
uniform one widened to -24574 to 24574, and each component is split into tower and
forward fields drawn uniformly over the values that fit the frame. The forward fields
are therefore a synthetic distribution that reaches both ends of their range. The
excluded jet sum uses the jet events above with eta uniform over 0 to 31 and the reset
FORWARD_ETA, so a quarter of the jets are forward, and its reference is the
double-precision sum over the jets that are not forward.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Distribution
     - Max error
     - RMS error
   * - calibrated Et2
     - uniform, unsaturated (79.5 %)
     - 0.500 GeV
     - 0.289 GeV
   * - calibrated Et2 against a real factor
     - real factor 0.5 to 2.0 rounded to 1/128
     - 4.46 GeV
     - 1.18 GeV
   * - CORDIC magnitude
     - uniform, length below 4095
     - 0.817 GeV
     - 0.300 GeV
   * - angle, 6-bit rounding alone
     - uniform, length below 4095
     - 0.500 unit
     - 0.288 unit
   * - record angle
     - uniform, length below 4095
     - 1.000 unit
     - 0.292 unit
   * - record angle
     - uniform over the tower range
     - 0.572 unit
     - 0.292 unit
   * - record angle
     - uniform, length 20 to 200 GeV
     - 0.595 unit
     - 0.292 unit
   * - record angle
     - every vector with components up to 16 GeV
     - 1.000 unit
     - 0.298 unit
   * - jet Ex and Ey (unscaled jet vector)
     - physics-like jets
     - 0.695 GeV
     - 0.290 GeV
   * - jet missing magnitude
     - physics-like jets
     - 0.811 GeV
     - 0.302 GeV
   * - jet missing angle
     - physics-like jets, length 1 GeV or more
     - 1.433 units
     - 0.291 unit
   * - jet missing angle
     - physics-like jets, length 20 GeV or more
     - 0.631 unit
     - 0.290 unit
   * - excluded tower magnitude
     - uniform, length below 4095
     - 0.814 GeV
     - 0.300 GeV
   * - excluded tower angle
     - uniform over -24574 to 24574
     - 0.572 unit
     - 0.292 unit
   * - excluded tower angle
     - uniform, length below 4095
     - 1.000 unit
     - 0.292 unit
   * - excluded tower angle
     - uniform, length 20 to 200 GeV
     - 0.595 unit
     - 0.292 unit
   * - excluded tower angle
     - every vector with components up to 16 GeV
     - 1.000 unit
     - 0.298 unit
   * - excluded jet magnitude
     - physics-like jets, a quarter forward
     - 0.863 GeV
     - 0.283 GeV
   * - excluded jet angle
     - physics-like jets, a quarter forward, length 1 GeV or more
     - 1.408 units
     - 0.273 unit
   * - excluded jet angle
     - physics-like jets, a quarter forward, length 20 GeV or more
     - 0.623 unit
     - 0.276 unit

An angle unit is 2pi/64. About 20 % of the uniformly drawn energies saturate at
factors up to 2.0 and are left out of the calibration errors. The CORDIC magnitude is
on average 0.02 GeV low over the uniform vectors and 0.06 GeV high over the
physics-like jets. The record angle differs from the rounded atan2 for 3.8 % of the
uniform vectors, the same between 20 and 200 GeV, for 5.3 % of those with components
up to 16 GeV and for 3.9 % of the physics-like jets of 20 GeV or more. The excluded
tower vector is exact, so its errors match those of the tower CORDIC, and the angle
stays within 0.572 unit over the widest vectors, whose magnitude saturates in 97.9 %
of the uniform draw. The excluded jet angle differs from the rounded atan2 for 3.6 % of
the events of 20 GeV or more. The physics-like distribution and the forward fields are
synthetic, and none of these figures comes from an RTL run.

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

Core testbenches
----------------

``make core-model-test`` builds the core with the reference model under Verilator and compares every record with the model's record through DPI-C, in both layouts. Layout 1 records are compared with ``model_process_crossing`` and layout 2 records with ``model_process_layout``. The test streams 6,000 events back to back, one every two cycles, with random frames and these kinds of extremes: largest energies and tower sums, zero jet and tower vectors, ties on Et2, opposite jets that cancel, one jet on each phi bin with tower vectors around a circle, small values, tower and forward corners, all jets on one phi bin, a single jet on a rounding edge with tower vectors on the rounding edge of the gain scaling (``|M| = 2048 + 4096k``), a forward field at -4096 or 4095 as the only overflow term, the widest excluded tower vector, and excluded jet vectors that are zero or differ from the full one under the mask in force. The widest excluded tower vectors have ``|Ex_f|`` and ``|Ey_f|`` up to 24,574, and vectors longer than 32,768 near a diagonal, which need the 21-bit CORDIC. The forward fields are random over their whole range, and the testbench forms the forward sums and the saturation flag from them as the aligner does. One frame in twenty is failed, and busy and test pattern are random. Every record must arrive at J+11 with the BCN and frame of its event, be held for two cycles and carry the ``rec_layout`` of the layout it was computed in, and its CRC must pass the check of that layout.

While the stream runs, the host writes all 32 words of the inactive half four times, with random factors, factors of 511 and 0, and switches halves after each. It also writes RECORD_LAYOUT and FORWARD_ETA many times, apart and back to back: masks of none, all and each single eta bin, random masks and the reset value, and both layouts, with bits 31:1 of RECORD_LAYOUT set in some writes. Every write must be answered with status 0 and read back as written, and both registers must read their reset values after a board reset before any write. An event that starts between a write and its answer may use the old or the new setting (or half) and must equal the model with one of them exactly. An event after the answer must use the new one. No record may match a mix of settings, and once an event has used the new setting no later event may use the old one.

Events 64 to 111 are directed at the two rounding constants of the jet sum. Each has a jet sum S, on x or on y, that is an odd multiple of 1024 (exactly half way between two values of X0), with twelve events for each axis and sign of S. The testbench builds them under the identity table from up to five random jets, solves the energy of the last jet for the half-way sum, and keeps an event only when X0 one unit lower changes the jet magnitude or angle of the record. A copy of the core with -1024 in place of -1025, or with 1023 in place of 1024, on either axis fails the test (rows F5 and F6 of the planted-fault table). The selection uses its own copy of the CORDIC, but the records are still compared with the model.

After the last change the test asserts ``rst_eth`` alone for 64 Ethernet cycles while events flow, and the table, the half, the layout and the mask must read back unchanged. It then asserts ``rst_core`` alone in layout 2 with a mask other than the reset value. Writes are refused during the reset and the reload, and every record after the reset, the flagged empty records of the reload included, must be in layout 2 with the mask in force. A board reset (``rst_eth_board``, ``rst_eth``, ``rst_core`` and ``rst_core_board``) must return layout 1, the mask 0xF000000F and the identity table, with flagged empty records in layout 1 during the reload. Records of the events around a reset may be lost. A block of 48 half-way events is then aimed at the rounding constants of the excluded jet sum in layout 2.

A last block of 96 events in layout 2 is aimed at the rounding of the excluded tower vector, ``X0_f = (|K x Mx + K x Fx| + 2048) >> 12``. On one axis the excluded missing component ``M`` is set so that ``|K x M|`` is exactly half way, ``2048 + 4096k``, or one unit below that, ``2047 + 4096k``. Since K is odd, these are ``|M| = 2048 + 4096k`` and ``|M| = 2851 + 4096k``. The rounding constant of the RTL depends on the sign of the excluded vector and on that of the full tower vector, so the events cover every combination of axis, both signs and both points, six events each. The testbench splits the components over the tower and forward fields of both halves, and keeps an event only when X0_f one unit lower (half way) or higher (one below) changes the excluded magnitude or angle. In practice only k = 0 passes that test (no kept event had a larger ``|M|`` in the development run below), because from ``|M|`` = 6144 the magnitude saturates and one unit of X0_f moves the angle by about a tenth of a phase unit.

A copy of the core with any of the eight rounding constants of the excluded tower vector one unit off (2049, 2048, -2048 or -2049 in ``excluded()`` of ``core_sums.sv``, each one up and one down) fails the test with 9 to 12 wrong records, all of them directed events. Before these events were added, the same eight copies passed it. With the events the test gave 38,405 passed, 0 failed on the unchanged core (development runs of ``make core-model-test`` with seed 1 on commit ca44478, and on the test of commit 6ed30db for the copies without the events).

A development run on commit b3c0ef9 (``make core-model-test`` with ``CORE_MODEL_SEED`` = 1) gave these counts:

.. list-table::
   :header-rows: 1

   * - Result
     - Count
   * - records compared
     - 5,972 (1,845 in layout 1 and 4,127 in layout 2, 758 of them flagged empty during a reload)
   * - records in a write window
     - 470, of which 120 used the new setting
   * - records lost around the resets
     - 28
   * - checks
     - 38,328 passed, 0 failed

The run on commit fe3443e, where the aligner forms the forward sums, gave the same counts, and ``make core-test`` on it ended with 16278 passed, 0 failed.

``make core-test`` runs the directed unit testbench (Icarus). It checks records whose values were taken from the reference model: a good frame before the table is loaded, the identity table with a tie, a failed frame with busy and test pattern, the second half after a switch, saturation of the calibrated energies, ET and the tower magnitude, and after a core reset one frame during the reload and one after it. It also checks the register errors for a write to the active half and to an unused offset.

It then writes RECORD_LAYOUT and FORWARD_ETA and checks layout 2 records taken from the model: the plain event with the reset mask and with mask 0x00000010, an event whose overflow comes only from forward fields at 4095 and -4096, one whose forward-excluded tower magnitude saturates, a saturating event and a failed frame. After a core reset in layout 2 the flagged empty record of the reload must be in layout 2 (CRC preset 0x5A, ``rec_layout`` set). A mask write while the core is in reset must be refused with status 1 and leave the mask unchanged, and an Ethernet reset alone must keep the layout and the mask. A board reset must return layout 1 and the reset mask, and the event with forward fields at their limits must then give the layout 1 record with the overflow bit clear. Every record's CRC is checked with the preset of the ``rec_layout`` it arrives with.

The Ethernet reset case streams 100 events with the second half active and asserts ``rst_eth`` alone for 64 Ethernet cycles from the tenth event on. Every record must match the model's record, the core must write no table word and keep its table marked loaded throughout, and a read in the first Ethernet cycle after the reset must return the word written before it. The case then reads back the active half and all 64 words, writes a word and reads it back. A core reset that follows must reload the kept table, and a board reset (``rst_eth_board``, ``rst_eth``, ``rst_core`` and ``rst_core_board`` together) must give the identity table, half 0 and the identity record again. On commit b3c0ef9, as on the RTL of run 40 in ``runs/core/README.md``, ``make core-test`` ended with 16278 passed, 0 failed.

Timing, link and readout testbenches
------------------------------------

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

Reference model
---------------

The model is a C++17 library (``build/model/libmerger_model.a``, header
``model/merger_model.h``). The C++ API works on ``std::array`` words. A flat
``extern "C"`` layer with the ``model_`` prefix takes ``uint32_t`` arrays in the
``svBitVecVal`` layout, so you can import it by DPI-C. That layer keeps one
calibration table of its own, which the testbench must write and switch in step with
the host writes it sends to the board.

The calls without a layout argument (``model_process_crossing``,
``model_record_empty``, ``model_record_crc`` and ``model_record_check``) work in
layout 1. Their layout counterparts take the layout as 1 or 2, never as the
RECORD_LAYOUT bit, and stop the simulation on any other value. The testbench must pass
the layout and FORWARD_ETA in force in the event's cycle J.

.. code-block:: c

   void model_process_layout(const uint32_t frame[16], int bcn, int good, int test, int busy,
                             int layout, uint32_t forward_eta, uint32_t record_out[6]);
   void model_record_empty_layout(int bcn, int test, int busy, int layout, uint32_t record_out[6]);
   int  model_record_crc_layout(const uint32_t record[6], int layout);
   int  model_record_check_layout(const uint32_t record[6], int layout);  /* 1 when the CRC matches */

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make model-lib``
     - the library
   * - ``make model-test``
     - the unit tests, ending with a pass and fail count
   * - ``make model-accuracy``
     - the accuracy report
   * - ``make model-dpi``
     - a Verilator smoke test that calls the C layer by DPI-C
   * - ``make model-tool``
     - ``build/model/merger_tool``, which decodes frames and records, runs events and
       prints lanes (``--layout 2`` and ``--forward-eta`` select layout 2 and the mask)

Implementation flow
-------------------

The flow is in ``mk/top.mk``. Each stage is rebuilt when the content of its inputs or its command changes, because ``scripts/run_stage.sh`` keeps a hash of both beside the output.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``pins``
     - ``pin_plan.py --check``, ``check_pins.py``, ``test_pins.sh`` and ``test_vref.sh``
   * - ``synth``
     - yosys ``read_slang`` of ``rtl/files.f`` and ``synth_ecp5 -nowidelut``
   * - ``pack-check``
     - ``nextpnr-ecp5 --pack-only`` with the derived LPF, for CI
   * - ``pnr``
     - ``nextpnr-ecp5 --placer static --no-route`` with the derived LPF on ``SEED`` (1 by default), nextpnr's routing of the placed netlist, ``timing_report.py``, a further nextpnr run of ``route_crossings.py`` on the routed netlist with ``check_crossings.py`` and ``check_input_window.py``, one of ``route_boundary.py`` with ``check_boundary_routes.py``, and the placement picture
   * - ``bitstream``
     - the run of ``pnr`` on ``SEED``, then ``vref_config.py``, ``ecppack``, ``ecpunpack`` and ``check_vref.py``. The routed design is packed even when it misses timing.
   * - ``pnr-seeds``
     - seeds 1 to 4 side by side, one core each, and a summary
   * - ``boundary-routes``
     - ``route_boundary.py`` and ``check_boundary_routes.py`` again on the routed seeds 1 to 4 in the build folder. A seed without ``routed.json`` fails.

``scripts/timing_report.py`` reads the JSON report and the log of one run. It fails when a clock of the design is missing from the report (a clock that the log names as having no interior paths is listed as such), was constrained below its target or misses it, when the log has no final timing section, or when the log shows a hold violation. ``pnr-seeds`` fails unless seed 1 and at least one other seed meet every clock.

``constraints/route_boundary.py`` times the register bus route of the input subsystem on the routed netlist, with the same routed and cell delays as ``route_crossings.py`` (both take them from ``constraints/routed_timing.py``). For each node unit it writes the worst clk_eth register-to-register path of every hop, from the boundary request registers through the three request stages to the node unit's request registers, from the node unit's status flag to the first stage, and from the node unit's answer through the two answer stages and the merge to the boundary answer. Each row holds the delay (clock-to-output, logic, routing and setup), its routed part and the path's start and end. The script stops when a stage's flip-flops are not found by name or a hop has no path. ``scripts/check_boundary_routes.py`` fails a hop over the 8 ns clk_eth period (``constraints/boundary_routes.tsv``), a missing node or hop, an unparsed line, and a worst hop longer than nextpnr's own worst clk_eth path in ``report.json``. The figures of run 20 are in ``runs/input/README.md``.

nextpnr places in one process, which writes the placed netlist (``placed.json``), and routes it in a second process. On the release 2.0 placements router1 took 1,631 to 2,306 s from the saved netlist, against 1,936 to 7,834 s in the process that placed (``runs/pnr/README.md``, runs 15 and 18). The second process takes the router from the settings saved with the placement, so ``--router $(ROUTER)`` is given to the first. It also no longer derives the clocks behind the DCCAs from their pins, so ``constraints/route_clocks.lpf`` constrains the node clocks and ``clk_eth_rx`` again, and ``timing_report.py`` fails a clock that is constrained below its target. Every run prints the wall time of both processes in a ``pnr_time:`` line, which ``scripts/timed.sh`` keeps beside the outputs, so a stage found up to date shows the time of the run that built it. The summary of ``pnr-seeds`` names every seed that takes more than an hour for both, or that has no time. This is reported and does not fail the target, because the time depends on the load of the build host. ``ROUTER`` selects nextpnr's router (router1 by default, router2 does not converge on this design).

Outputs go to ``build/top``, or to the ``top`` folder under ``BUILD`` when you set it. ``PRE_PLACE`` names the pre-placement script given to nextpnr (``constraints/core_dsp.py`` by default).
