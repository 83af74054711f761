Verification
============

The board is verified in a self-checking top-level testbench that drives the real pins of
``merger_top`` and compares every output record with the C++ reference model. The testbench
runs under Verilator with ``--timing``. The reference model is linked in through DPI-C, so the
testbench and the model share one packing of frames, records and link lanes.

Testbench structure
-------------------

The testbench top (``tb/top/tb_top.sv``) contains the board, eight node models, the bunch clock
and trigger source, the link receiver and the scoreboard. State shared between them (the
crossing timeline, the frames as sent, the grace windows and the scoreboard counts) is held in
the package ``tb_pkg``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/top/tb_pkg.sv``
     - crossing timeline, frame generation, scoreboard, DPI-C imports
   * - ``tb/top/tb_clocks.sv``
     - bunch clock with frequency offset and outages, BCR, random accepts, 25 MHz oscillator,
       RGMII receive clock
   * - ``tb/top/node_model.sv``
     - one processor node: 16 DDR lines and a forwarded clock
   * - ``tb/top/link_receiver.sv``
     - output link receiver
   * - ``tb/top/tb_top.sv``, ``tb/top/tb_cases.svh``
     - board instance, status monitor and the cases
   * - ``tb/top/tb_selftest.sv``
     - self-test of the testbench on an ideal board, with planted faults
   * - ``tb/top/run_cases.py``
     - case runner, line coverage summary

The testbench keeps a machine crossing count that advances every 25 ns even while the bunch
clock pin is stopped, as the nodes do. Crossing ``c`` has BCN ``(c - c_BCR) mod 3564``, where
``c_BCR`` is a fixed crossing of the run. BCR and accept change on the falling edge of the bunch
clock, so the board samples them half a period later.

Node model
----------

Each node sends the frame of every crossing whose count modulo 8 equals its phase. Node
positions are permuted against phases (positions 0 to 7 carry phases 3, 6, 0, 5, 1, 7, 2, 4).
The frame of crossing ``c`` starts at the time of crossing ``c`` plus a common node latency,
the node's own offset and its wander. Frames follow each other without a gap.

A frame is packed by the model (``model_frame_pack``) from jets, tower sums and a BCN. The
jet energies are a hash of the crossing count and the seed, so a run repeats exactly. The
lines carry word bit ``l`` in the first half of each node clock cycle and bit ``16+l`` in the
second. The forwarded clock rises in the middle of the first half and falls in the middle of
the second.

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
     - frame start moved by whole words while the clock keeps running
   * - ``orbit_coded``
     - the orbit number (modulo 64) is coded into the Et2 of every jet

Link receiver model
-------------------

The receiver takes every rising edge of the clock lane as the start of a record. It measures
the bit time from consecutive record starts and samples all 17 lanes in the middle of each of
the 12 bit times. Lane ``k`` bit ``t`` is record bit ``12k+t``. The clock lane must read six
ones followed by six zeros, or the record counts as a clock-lane error.

Scoreboard
----------

Every record must carry a valid CRC-8. The first good record fixes the record latency in
crossings, which is the one latency for which the record equals the model's record of a sent
frame. From then on the record of crossing ``c`` is compared bit for bit with:

* the model's record of the frame sent for ``c`` when that frame was good,
* the flagged empty record of ``c`` when the frame was dropped, silent, or had a wrong CRC or
  BCN.

The busy bit is taken from the received record, because the testbench does not model the
derandomizer fill. A good frame may also give the flagged empty record while its crossing lies
in a grace window. A grace window opens when the board leaves reset (it lasts to the next BCR
plus 600 crossings) and for 40 frames of a node after that node sends a bad frame, stops or
moves its frame boundary. A record that matches neither is wrong, so a stale frame or wrong
jets with good status always fail the case.

Latency
-------

Latency is measured from pin to pin for every good record. It starts when the last bit of the
frame appears on the node lines (the start of the last half-word) and ends when the first
bit of the record appears on the link pins (the rising edge of the clock lane). The figures
are reported per node in picoseconds and in core cycles of 12.5 ns. The limit for every node,
the earliest frame included, is 19 core cycles (237.5 ns), which leaves the spare cycle of the
latency budget.

Cases
-----

You select a case with ``+case=NAME``. The lists in ``tests/cases/`` give the plusargs of each
run. ``make tb-smoke`` runs ``smoke.list`` and ``make tb-full`` runs ``full.list`` with line
coverage.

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
       link divider restarts in a random phase, with latency identical to the picosecond
   * - ``orbit``
     - orbit-coded energies across more than three orbit wraps, one node stopped for 10 us that
       then sends CRC failures for three orbits (only flagged records for its crossings), and in
       variant 2 relocks afterwards
   * - ``bunch_stop``
     - bunch clock stopped for 20 us in mid-run with accepts continuing, no stale record after
       the restart and good records again without host action
   * - ``boundary``
     - a locked node moves its frame boundary by one word with its clock running, and must
       relock without host action

The cases that need register access (calibration writes and half switches, host restarts,
settings kept over an outage, accesses around resets) need the RGMII host model, which the
testbench does not have yet. Readout datagrams are not checked for the same reason.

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

Note that the DP16KD in the installed Yosys cell library is a black box too, so a netlist
simulation needs a model for it that is not yet in ``sim/ecp5/``.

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
  than the data sheet's figure. Recovery times measured in simulation must add the difference.
* Dynamic phase steps, standby and the trim delays of the PLL are not modelled.
* CLKDIVF draws its start phase from an xorshift generator seeded by ``+clkdivf_seed=N``
  (default 1), or by the ``SEED`` parameter, so a run repeats for a given seed.
* MULT18X18D refuses registered and bypass modes at start-up instead of simulating them.
* DELAYF models only the USER_DEFINED mode and has no insertion delay at tap 0.
