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
