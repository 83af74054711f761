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
