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

Accuracy
--------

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
