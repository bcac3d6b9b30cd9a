Exit test on the fifth pass's top
=================================

The four-state exit test (``scripts/netlist_sim.sh exit``) failed on the top's final netlist of the fifth layout pass at cycle 1,392, during the tagged traffic before the isolation, with ``axi_bvalid`` unknown. The trace found two causes. Synthesis folded the reset of some registers into logic that holds an unknown value through reset in four-state simulation, and the scan stitch drove the scan outputs from data flops without reset. The first failure hid the second.

Failure by stage
----------------

The top's netlist was written with ``scripts/write_netlist.tcl`` from copies of the fifth pass's checkpoints and run against the partition's fifth-pass final netlist, the one that the top was built against. The netlists of global routing, detailed routing and fill are the same file byte for byte, so one run stands for the three. Every stage that was run fails alike (synthesis, scan swap, placement repair, clock tree and fill), and the synthesized top also fails with the partition's synthesized netlist:

.. code-block:: text

   netlist: FAIL at cycle 1392: control outputs unknown: 10x10000000 (AW W B AR R ready or valid, ...)
   netlist: unknown register \u_axi_slave.bid_q[0]$_DFFE_PP_
   netlist: unknown register \u_axi_slave.bq_head[0]$_SDFF_PN0_

No layout stage adds the unknown value. The earlier pass of the exit test on synthesized netlists (10,265 cycles isolated) came from the synthesis of commit 0802d6e on its own branch, before the merge brought in the synthesis changes of commits fcb1a28 and 7531858 (tie cells, inverters moved out of unit outputs, lone buffers dropped). The fifth pass's synthesis has both. The 40 registers named in the failure are the testbench's print limit, and most of them (``bid_q`` and the ``bq_id`` entries) hold data without reset.

First unknown
-------------

All nets of the top were dumped from power-up to cycle 1,395 on the placement-repair netlist and followed backwards from ``axi_bvalid``. The gates below, and the two that hold the reset, have the same names and nets in the fifth pass's synthesized netlist. Later stages swapped the flops for scan flops, resized cells and rebuffered nets around them:

.. code-block:: text

   1391.51 ns  u_axi_slave.axi_bvalid  bvalid_q$_SDFFE_PN0P_ (SDFHx1)   D unknown
   1390.51 ns  _002046_                _079338_ (OA21x2)                A2 unknown
   1390.51 ns  _002524_                _078191_ (OA211x2)               A1 unknown
   1390.51 ns  _002370_                _078037_ (AO221x1)               A2 unknown
   1390.51 ns  _002350_                _078017_ (OR4x1)                 A unknown
   1390.51 ns  _002336_                _078003_ (AND4x1)                B unknown
      0 ns     _000884_                u_axi_slave.bq_lines[4][2]       unknown from power-up

``bq_lines`` is the count of lines in flight of each B queue entry, and the RTL resets it with ``rst_n``. During the reset, the D input of ``bq_lines[4][2]`` is ``_078895_`` (OA21x2), that is (QN | 0) & ``_003111_``, and the only unknown input of ``_003111_`` (AO221x1 ``_078894_``) is an inverter of the same QN. The reset term is thus folded into q & ~q, which is 0 in the logic and unknown in four-state simulation, so the flop keeps its power-up value through the reset. Bit 2 of 10 of the 32 entries (4, 5, 7, 14, 21, 24, 25, 28, 30 and 31) stayed unknown after reset this way. No other flop that a reset synchronizer resets stayed unknown. The head stands at entry 4 when the next burst is queued there, and at cycle 1,391 the head's done flag reads the unknown count, so ``bq_head[0]``, ``bid_q`` and ``axi_bvalid`` go unknown.

No ASAP7 flop has a synchronous reset, so ``dfflibmap`` turned every reset into logic ahead of a plain flop, and ABC then restructured that logic freely. Whether a register comes out like this changes with every synthesis.

Fix in synthesis
----------------

``flow/synth.tcl`` now maps each flop with a synchronous reset, after clock gating and before ``dfflibmap``, to a plain flop behind one AND2 (reset to 0) or OR2 (reset to 1) of the kit (``flow/sync_reset_map.v``). ABC does not map kit cells, so the reset stays the last gate ahead of D. A flop whose enable takes priority over its reset keeps that enable, so its reset still acts only in an enabled cycle, and synthesis stops if any synchronous reset is left unmapped.

============ ========================= ========================= ===========
Level        Fifth pass synthesis      With the reset gates      Reset gates
============ ========================= ========================= ===========
``iocb``     85,858 cells, 17,508 um2  87,658 cells, 17,687 um2  2,437
``iocb_tag`` 23,874 cells, 7,344 um2   23,588 cells, 7,296 um2   556
============ ========================= ========================= ===========

The counts are from ``synth_stat.txt``. Three forms of the same map file, which differ only in how the templates are written, gave 87,731 and 87,658 cells at the top and 23,254, 23,546 and 23,588 in the partition, so a few hundred cells either way come from ABC's order of work and not from the gates. The gates sit ahead of the D of every reset flop and outside ABC's delay mapping, so each path into those flops has one AND2 or OR2 more than ABC planned for.

Scan outputs
------------

To test the final netlist without a new layout, a copy of it was patched. A gate was put ahead of D of every flop whose reset input a reset synchronizer's output alone forces, found by a three-valued evaluation of the design after clock gating. Each of these 2,132 gates takes that synchronizer's output in the final netlist. The 305 flops whose reset is a data condition that Yosys found were left as they were, and 2 planned flops are not in the final netlist. The B queue then passes, and the test fails in every isolated cycle on ``scan_out``:

.. code-block:: text

   netlist: FAIL at cycle 3126: unknown outputs 000000100 (...); scan_out 00001x0x11x10, display unknown 0, ring ready and valid 10
   netlist: 10265 cycles isolated, 566 reads, 172 writes, 35 snoops answered; 0 unknown register values, 10264 cycles with an unknown output

The RTL ties ``scan_out[8:0]`` low, and the scan stitch drove each port from its chain's last flop through a buffer. Chains 2, 5 and 7 end on data flops without reset that no traffic loads (``u_rbuf.skid_entry[0][225]``, ``u_rbuf.wbt_tline[7][28]`` and ``u_rbuf.high_entry[25][3]``). The stage that brings this in is the scan stitch. ``flow/scan_stitch.tcl`` now drives each scan output through an AND2 with ``test_mode`` in place of the buffer, so the port stays low outside test as the RTL's tie held it, and ``flow/scan_order.tcl`` and ``scripts/check_floorplan.tcl`` follow a chain through that gate.

Results
-------

Every run below is the exit test with the partition's fifth-pass final netlist, unless it names another. The fixed synthesis was run with two forms of the map file: a first one with a template for each reset value, and the committed one, which gives the same gates from fewer templates.

====================================================================== ============================================================
Top netlist                                                            Result
====================================================================== ============================================================
Fifth pass: synthesis, scan swap, placement repair, tree, fill         FAIL at cycle 1,392 (``axi_bvalid``)
Fifth pass synthesis, with the partition's synthesis                   FAIL at cycle 1,392
First fixed synthesis, with the partition's first fixed synthesis      PASS at cycle 15,673: 10,265 cycles isolated, 0 unknown
First fixed synthesis                                                  PASS at cycle 15,673, the same figures
Committed fixed synthesis, with the partition's committed synthesis    PASS at cycle 15,673, the same figures
Fifth pass final, reset gates patched                                  FAIL: ``scan_out`` unknown in 10,264 isolated cycles
Fifth pass final, reset gates and scan output gates patched            PASS at cycle 15,673: 10,265 cycles isolated, 0 unknown
====================================================================== ============================================================

The passing runs read 566 reads, 172 writes and 35 snoops answered while isolated, and 2 tag lines written back by the close. The isolated cycles and the 6,020 and 4,716 registers not loaded since power-up at the isolation and the restore are the figures recorded for the pass at commit 0802d6e. The reset test (``scripts/netlist_sim.sh reset``) passes on both forms of the fixed synthesis of both levels, with every control output known 690 cycles after reset.

The scan stitch was also run with the fixed script on a copy of the fifth pass's global placement. Its chains have the lengths and wiring of the fifth pass, and its netlist differs only in the nine gates. The floorplan check passes on it with all 13 chains, and the scan shift passes through all 13 chains of that netlist with the partition's fifth-pass final netlist (19,832 scan flops). The scan shift also passes through all 13 chains of the final netlist patched with both kinds of gate.

A small design with each kind of synchronous reset (to 0 and to 1, alone, over an enable and under one) was proved equal before and after the map with Yosys's ``equiv_simple`` and ``equiv_induct``.

Not run
-------

The fixed synthesis was not taken through layout, so no final netlist of the fixed flow exists yet. Its timing, its placed cell counts and its sign-off checks (equiv, rtl, gatesim) were not run. A Yosys equivalence proof of the old and new synthesis of ``iocb_axi_slave`` alone did not finish in 20 minutes and was stopped. BIST was not run on the fixed synthesis. The netlists of the floorplan, tap, global placement, stitch and detailed placement checkpoints were written but not run, since the synthesized netlist already fails, and the partition's sixth pass was not used. ``flow/scan_order.tcl`` was run only on the re-stitched placement, where the clock nets are not yet leaves, and the partition was not stitched again. The patched final netlist is a stand-in: it keeps the folded reset logic and adds the gate, and leaves the 305 flops with a data-condition reset as they were. CI was not run.
