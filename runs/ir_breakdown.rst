Static IR drop of the top level
===============================

In the fifth layout pass the sign-off's ``ir`` check read static drops of 3.417% on VDD, 3.690% on VSS and 2.133% on VDD_TAG at the top level, against the top's 2.0% at peak (specification, IR budget). This record shows where each worst drop is spent, names the cause, and gives the grid change in ``flow/iocb/pdn.tcl`` with its estimated effect. The change is not yet built into a layout, and the sign-off has not run on it.

How the drop is split
---------------------

The sign-off solves each net with OpenROAD's PSM and writes only the voltage of each instance pin and the current of each resistor, so the voltage of a node inside the grid has to be solved again. ``scripts/ir_estimate.tcl`` sets up a database as the check does: the sheet and cut resistances that the check sets, one supply of 0.7 V, each feed point of ``flow/iocb/bumps.toml`` as a square of its M9 strap's width, and each instance's power from the sign-off's power run (``power/instances.tsv``) plus the specification's macro power (4 mW for each 64x256, 1.5 mW for each register file) and the partition's own run for ``u_tag`` (39.72 mW). It writes the network with ``write_pg_spice`` and runs ``analyze_power_grid``. ``scripts/ir_breakdown.py`` then solves that network by conjugate gradients, follows the path of least resistance from the worst pin node to the feed squares of the nearest bump of its net, and adds up the drop of each level along that path. Segments on which the current flows against the path count as negative, so the levels always add up to the whole drop.

.. code-block:: text

   ODB=build/iocb/final/iocb.odb NET=VDD POWER=build/signoff/iocb/power/instances.tsv \
     PLACES=build/signoff/iocb/ir/VSS.voltage.csv PARTITION_MW=39.7167 OUT=build/ir/final \
     SPICE=1 openroad -no_init -threads 1 -exit scripts/ir_estimate.tcl
   python3 scripts/ir_breakdown.py build/ir/final VDD --voltage build/signoff/iocb/ir/VDD.voltage.csv

On the fifth pass's final database, with the sign-off's own voltage files to place the loads, the solve matches PSM's pin voltages within 6.9 uV on VDD, 5.5 uV on VSS and 11.6 uV on VDD_TAG. ``analyze_power_grid`` itself needs more than 3 GB on the routed database, so the breakdown of the sign-off's run only writes the network there (``ANALYZE=0``).

Where the drop is spent
-----------------------

The figures below are from the sign-off's run on the fifth pass's final database (``signoff run signoff/iocb.toml --only``, started at commit aa565e5, ``runs/signoff_iocb_fifth_pass.txt``), split by ``scripts/ir_breakdown.py``. The levels are taken along the path from the nearest bump of the net down to the worst node.

VDD, worst at the VDD pin of ``u_tracker.u_payload.u_ram`` (35.20, 10.70) um, from bump 0.0 at (11.82, 27.48) um:

.. list-table::
   :header-rows: 1

   * - Level
     - mV
     - Share
   * - Bump feed (M9 under the pad)
     - 1.314
     - 5.5%
   * - M9 straps
     - 0.000
     - 0.0%
   * - M8 to M9 vias
     - 0.137
     - 0.6%
   * - M8 straps
     - 2.741
     - 11.5%
   * - Stack from M8 to M5 (V7, M7, V6, M6, V5)
     - 3.919
     - 16.4%
   * - M5 strap
     - 4.443
     - 18.6%
   * - Macro pin (V4 and the M4 pin shapes)
     - 11.359
     - 47.5%
   * - Total
     - 23.912
     - 3.416%

VSS, worst at the VSS pin of ``u_tracker.u_payload.u_ram`` (35.20, 9.94) um, from bump 1.0 at (51.82, 27.48) um:

.. list-table::
   :header-rows: 1

   * - Level
     - mV
     - Share
   * - Bump feed (M9 under the pad)
     - 0.000
     - 0.0%
   * - M9 straps
     - 2.502
     - 9.7%
   * - M8 to M9 vias
     - 0.096
     - 0.4%
   * - M8 straps
     - 2.238
     - 8.7%
   * - Stack from M8 to M5 (V7, M7, V6, M6, V5)
     - 11.098
     - 43.0%
   * - M5 strap
     - 0.000
     - 0.0%
   * - Macro pin (V4 and the M4 pin shapes)
     - 9.891
     - 38.3%
   * - Total
     - 25.825
     - 3.689%

VDD_TAG, worst at the one node that stands for ``u_tag``, from bump 5.1 at (211.82, 67.48) um:

.. list-table::
   :header-rows: 1

   * - Level
     - mV
     - Share
   * - Bump feed (M9 under the pad)
     - 0.145
     - 1.0%
   * - M9 straps
     - 6.357
     - 42.6%
   * - M8 to M9 vias
     - 0.086
     - 0.6%
   * - M8 straps
     - 0.108
     - 0.7%
   * - Stack from M8 to M5 (V7, M7, V6, M6, V5)
     - 3.408
     - 22.8%
   * - M5 pin of the partition
     - 4.812
     - 32.3%
   * - Total
     - 14.916
     - 2.131%

On VSS the stack's 11.1 mV lie almost all in the core's M6 and M7 straps: 2.6 mV in the one M7 VSS strap near the macro (x = 36.65 um) and 8.4 mV in the M6 strap at y = 8.46 um with its cuts down to the M5 strap. The worst drop of any instance in each 10 um tile around the payload register file shows that the drop is the macro's own: the tile that holds it reads 23.9 mV, and no other tile reads more than 10.0 mV.

.. code-block:: text

   VDD, worst instance drop in mV by 10 um tile (lower left corner in um)
   y \ x         0      10      20      30      40      50      60
       40       1.1     1.2     1.6     2.3     2.6     2.5     2.9
       30       0.8     1.4     2.5     3.5     3.9     3.9     2.8
       20       1.0     2.0     3.7     5.6     5.5     4.8     4.2
       10       1.9     3.0     4.9  [23.9]    10.0     4.1     3.7
        0       2.2     3.3     5.4     5.4     5.3     4.8     4.1

The next worst nodes are the mask register file ``u_wbuf.u_mask.u_ram`` (22.2 mV on VDD, 15.3 mV on VSS) and, on VSS, ``u_tag`` (12.2 mV). On VDD the clock buffer beside the payload register file reads 10.0 mV, and no standard cell reads more.

The worst node is the register file's own supply pin in each case. In PSM a macro's pin is one node, joined by 1 mOhm links to the centre of each of its pin shapes. ``fakeregfile_32x46`` has 11 VDD and 11 VSS shapes on M4, each 5.888 by 0.096 um across the 6.08 um macro. The core grid's M5 straps stand on a 5.4 um pitch, so exactly one strap of each net crosses the macro (VDD at x = 34.86 um, VSS at x = 35.05 um), and each M4 shape meets it with one VIA45 of two cuts: 22 cuts for the macro's VDD and 22 for its VSS. Within the macro's height, that 0.12 um strap reaches M8 only through four VIA56 of two cuts onto the core's M6 straps, and from there through the single M7 strap of its net within 10.8 um. The register file draws 7.71 mW at the peak window (6.21 mW from its Liberty view at the workload's activity and the specification's 1.5 mW), or 11.0 mA, through those cuts. The mask register file (8.36 um wide, 7.56 mW) is crossed by two straps of each net, but pdngen removed the VIA45 on all 18 of its VDD shapes at the strap at x = 153.66 um (PDN-0195 in the pdn log), so its VDD also hangs on one strap.

On VDD_TAG the check still draws the partition's whole 56.7 mA at one node, joined by 1 mOhm links to the centre of each of the partition's 43 M5 VDD_TAG pins (y = 87.48 um) and to 752 M1 and M2 pin shapes on its west edge, which touch nothing else. So the M5 row of the table is the partition's own 0.12 um pin between the nearest stack (1.5 um above the centre) and the centre, and the M9 row carries the current from the bumps at y = 67.48 and 107.48 um to that row. The VDD_TAG row of ``signoff/pending`` and the README say that signoff 1.6d draws the partition's current over its whole area. The network written from the same database does not show that, and the segments that carry current there are the mesh that feeds the middle of the pins.

Cause
-----

VDD and VSS: the register files' supply pins are connected through one M5 strap of each net. The macro pin and that strap take 15.8 of the 23.9 mV on VDD, and the pin with the M6 and M7 route up to M8 takes 21.0 of the 25.8 mV on VSS. The M8 and M9 mesh and the bump feed take 4.2 and 4.8 mV, so neither the mesh nor the feed is the cause. The payload register file draws as much as a 64x256 SRAM on a fifteenth of its area.

VDD_TAG: the partition's current is drawn at the middle of its M5 pins, half way between two bump rows, and the stacks onto each pin stand 5 um apart, so the pin between the middle and the nearest stack and the M9 straps up to the middle carry the drop.

The fifth pass's M8 and M9 straps also break the deck. They stand 0.7 um apart, and M8.S.8 and M9.S.8 ask for 1 um between shapes whose edges are 1 um long or more. The sign-off's drc run of that pass was stopped, but the 66 windows that it finished hold 255 M8.S.8 and 250 M9.S.8 markers, each the whole gap between two straps. The change therefore also restores 1 um between the straps, which costs copper on both layers.

Change
------

.. list-table::
   :header-rows: 1

   * - Item
     - Fifth pass
     - Change
   * - M9 straps, both grids
     - 1.8 um, 0.7 um apart, 5.0 um pitch
     - 2.0 um, 1.0 um apart, 6.0 um pitch
   * - M8 straps, both grids
     - 1.8 um, 0.7 um apart, 5.0 um pitch, offset 2.0 um
     - 1.0 um, 1.0 um apart, 4.0 um pitch, offset 2.32 um
   * - Register files' supply
     - the core's M5 straps (0.12 um, 5.4 um pitch), up through the core's M6 and M7 straps
     - a grid of their own: M5 straps of 0.216 um on a 1.44 um pitch over each macro, with a stack from M5 to M8 at every M8 strap
   * - Rows of cuts in each stack from M5 to M8
     - at most 6
     - at most 8 (M6 pads 0.6 um tall, under the deck's 0.64 um)
   * - Bump sites and pads
     - 28 sites at 40 um, 16 um pads
     - the same, with ``flow/iocb/bumps.toml`` written again from the new M9 straps (12 feed points a site)

Over the payload register file the new grid has four straps of each net. Each of the 11 pin shapes meets each strap with a via of two bar cuts, 0.216 by 0.024 um, which the kit's cut classes and PSM count as eight cuts each. The macro's VDD thus meets M5 with 704 cuts by resistance where it had 22, and each strap drops a stack of 8 by 3 cuts to each of the four VDD M8 straps that cross it. The mask register file gets six VDD and five VSS straps. The straps cover 28% of M5 over either macro.

M9 gets the widest straps that the deck allows, so that it carries the current from the pads across the die. M8 gets narrow straps on a short pitch, which puts a stack onto each of the partition's pins every 4 um for each net. Its offset puts the middle of the partition's pins 1 um from a VDD_TAG strap and 1 um from a VSS strap. Both grids keep one M8 offset and pitch, so that their VSS straps still meet across the partition's west edge (42 bridges). pdngen removes the stack at one end of each of the partition's pins on each net (43 for VDD_TAG at y = 4.65 um and 43 for VSS at y = 170.32 um), as it removed 43 for VDD_TAG before, and reports no other conflict.

Estimate
--------

The sign-off cannot run beside the top's route, so both grids (the fifth pass's and that of commit 5560083) were estimated with ``scripts/ir_estimate.tcl`` on copies of the fifth pass's placed database (``place_repair``), one thread each. Every special wire and block terminal of VDD, VSS and VDD_TAG was removed from the copy, which was then written as ``build/iocb/floorplan/iocb.odb`` of a build folder of its own, and ``flow/iocb/pdn.tcl`` and ``flow/iocb/bumps.tcl`` of each version were run on it with ``LEVEL=iocb THREADS=1``. Instances that the final database has and the placed one lacks (clock tree, hold and wire buffers, 12.47 of 128.78 mW) give their power to a placed cell of the same 5 um square. With the old grid the estimate reads the sign-off's own figures within 0.01 mV, so the placed database stands in well for the final one at these nodes. The figures are flow estimates, not sign-off results.

.. list-table::
   :header-rows: 1

   * - Net
     - Sign-off, final database, fifth-pass grid
     - Estimate, placed database, fifth-pass grid
     - Estimate, placed database, new grid
   * - VDD
     - 23.92 mV, 3.417%, payload register file
     - 23.91 mV, 3.416%, payload register file
     - 11.37 mV, 1.625%, a cell at (93.18, 170.37) um (payload register file 11.22 mV)
   * - VSS
     - 25.83 mV, 3.690%, payload register file
     - 25.83 mV, 3.689%, payload register file
     - 13.41 mV, 1.916%, ``u_tag`` (payload register file 10.72 mV)
   * - VDD_TAG
     - 14.93 mV, 2.133%, ``u_tag``
     - 14.93 mV, 2.133%, ``u_tag``
     - 13.27 mV, 1.896%, ``u_tag``

With the partition's power of its sixth pass (40.34 mW instead of 39.72 mW) the new grid reads 1.945% on VSS and 1.926% on VDD_TAG.

The steps were estimated one at a time on the same placed database. The M8 straps of 1.4 um on a 4.8 um pitch were also tried in place of the 1.0 um on 4.0 um, and missed on VDD_TAG.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - VDD_TAG
   * - Fifth pass
     - 3.416%
     - 3.689%
     - 2.133%
   * - Register files' own M5 straps (0.12 um on 1.08 um, six rows of cuts), mesh unchanged
     - 1.778%
     - 2.010%
     - not run
   * - and M8 and M9 straps 1 um apart, 1.8 um on 5.6 um
     - 2.134%
     - 2.194% (``u_tag``)
     - 1.933%
   * - and register-file straps of 0.216 um on 1.44 um, eight rows of cuts
     - 1.607%
     - 2.152% (``u_tag``)
     - 1.849%
   * - and M8 of 1.0 um on 4.0 um, offset 2.0 um
     - 1.687%
     - 1.994% (``u_tag``)
     - 1.784%
   * - and M8 offset 2.32 um
     - 1.672%
     - 1.945% (``u_tag``)
     - 1.877%
   * - and M9 of 2.0 um on 6.0 um (the change)
     - 1.625%
     - 1.916% (``u_tag``)
     - 1.896%
   * - M8 of 1.4 um on 4.8 um, offset 2.52 um, in place of the two M8 rows above (M9 still 1.8 um on 5.6 um)
     - 1.651%
     - 1.960% (``u_tag``)
     - 2.039%

On the new grid the drop of the same nodes is spent as follows (mV, on the path from the same nearest bump as above).

.. list-table::
   :header-rows: 1

   * - Level
     - VDD, payload register file
     - VSS, payload register file
     - VDD_TAG, ``u_tag``
     - VSS, ``u_tag``
   * - Bump feed (M9 under the pad)
     - 0.123
     - 0.000
     - 0.484
     - 0.000
   * - M9 straps
     - 1.641
     - 2.107
     - 6.827
     - 6.979
   * - M8 to M9 vias
     - 0.052
     - 0.136
     - 0.100
     - 0.102
   * - M8 straps
     - 5.882
     - 3.144
     - 0.000
     - 0.000
   * - Stack from M8 to M5
     - 1.622
     - 1.454
     - 3.268
     - 2.556
   * - M5
     - 0.000
     - 1.299
     - 2.586
     - 3.768
   * - Macro pin
     - 1.905
     - 2.579
     - none
     - none
   * - Total
     - 11.224
     - 10.719
     - 13.264
     - 13.405

The register files' pins now take 1.9 and 2.6 mV instead of 11.4 and 9.9 mV. On VDD the payload register file's current now runs mostly in the narrow M8 straps from the M9 straps under bump 0.0, 20 um to the west, and the worst VDD node is a cell in the top row beside the read buffer's macro, whose drop lies in its rails. At ``u_tag`` the M9 straps between the bump rows and the middle of the partition now carry half of the drop.

What was not run
----------------

- The sign-off has not run on the new grid, and no layout has been built with it. The figures above are estimates on the fifth pass's placement.
- The deck has not been run on the new grid. The widths, spacings, cut pitches and pad heights follow the rules named above, and the M9 straps stand at the deck's maximum width of 2.0 um.
- The register files' straps take 28% of M5 over the two macros, where the router could use M5 before. Routing and pin access at the register files' pin edges have not been tried.
- The VDD_TAG and VSS figures at ``u_tag`` rest on the check drawing the partition's current at the middle of its pins, and the M8 offset was chosen for that. ``scripts/ir_partition_feed.py``, which spreads the current over the pins' length, was not run on the new grid.
- VSS keeps 0.59 mV of margin at ``u_tag`` (1.916% against 2.0%), and 0.38 mV with the partition's power of the sixth pass.
- The bump table of the IOCB integration notes still lists six columns of sites, where ``flow/iocb/bumps.toml`` has seven.
