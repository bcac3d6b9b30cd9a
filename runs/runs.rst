Run table
=========

Each row is one run that reached the stage named. Timing is setup and hold WNS and setup TNS at the slow corner with 5% OCV and 27 ps uncertainty, in the main mode of the level, from the flow's own report after that stage. Cell counts are from synthesis (``synth_stat.txt``), before port, hold and clock buffers. Overflow counts are from global routing and DRC counts are the detailed router's markers; the later rows reached them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Cells
   * - Flow trial, first full RTL (``flow_trials.rst``)
     - ``iocb``
     - global placement
     - -2,399.7 (tag_on)
     - -986,995
     - -6.3
     - not routed
     - not routed
     - die 290.3 x 181.4 um
     - 92,147
   * - Flow trial (``flow_trials.rst``)
     - ``iocb_tag``
     - detailed placement
     - -307.9 (func)
     - -98,732
     - 17.3
     - not routed
     - not routed
     - 8,604 um2 of cells, 56%
     - 30,522
   * - CI run at commit 56da223
     - ``iocb``
     - global placement
     - -432.7 (tag_on), -1,403.0 (shift)
     - -330,665 (tag_on)
     - 18.2
     - not routed
     - not routed
     - 35,377 um2 of cells, 73%
     - 91,907
   * - CI run at commit c2dd665
     - ``iocb``
     - detailed placement
     - -429.4 (tag_on, tag_off), +535.9 (shift)
     - -211,090 (tag_on)
     - 18.5
     - not routed
     - not routed
     - 35,370 um2 of cells, 73%
     - 91,907
   * - Trial at commit 680feee, clock gates (``rtl_trials.rst``)
     - ``iocb_tag``
     - detailed placement
     - -257.6 (func)
     - -39,432
     - 17.6
     - not routed
     - not routed
     - 57%
     - 25,995
   * - Trial at commit 680feee, clock gates (``rtl_trials.rst``)
     - ``iocb``
     - detailed placement
     - -517.6 (tag_on)
     - -219,977
     - 19.1
     - not routed
     - not routed
     - 74%
     - 72,784
   * - Layout pass at commit c30b25e (``backend.rst``)
     - ``iocb_tag``
     - placement repair, ideal clocks
     - +13.0 (func)
     - 0
     - not timed
     - not routed
     - not routed
     -
     - 24,773
   * - Layout pass at commit c30b25e
     - ``iocb_tag``
     - clock tree and hold repair (4,444 hold buffers)
     - -0.1 (func)
     -
     - +10.0
     - not routed
     - not routed
     -
     - 24,773
   * - Layout pass at commit c30b25e
     - ``iocb_tag``
     - global routing and repair
     - -47.2 (func)
     -
     - +0.3
     - 17 (before repair)
     - not routed
     - 8,466 um2 with macros, 58%
     - 24,773
   * - Layout pass at commit c30b25e
     - ``iocb_tag``
     - detailed routing, five passes, fill and GDS
     - -71.9 (func)
     -
     - -4.0
     - 17 (before repair)
     - 1,047 router markers
     -
     - 24,773
   * - Layout pass at commit c30b25e
     - ``iocb``
     - placement repair, ideal clocks
     - -21.9 (tag_on)
     - -22,227
     - not timed
     - not routed
     - not routed
     -
     - 73,530
   * - Layout pass at commit c30b25e
     - ``iocb``
     - clock tree and hold repair (17,250 hold buffers)
     - -435.5 (tag_on)
     -
     - -68.0
     - not routed
     - not routed
     - 34,567 um2 with macros, 77%
     - 73,530
   * - Layout pass at commit c30b25e
     - ``iocb``
     - global routing (stopped)
     -
     -
     -
     - 393
     - not routed
     -
     - 73,530
   * - Second layout pass, RTL of 2b0f782 (``backend.rst``)
     - ``iocb_tag``
     - clock tree, scan ordered by leaf (1,205 hold buffers)
     - +1.7 (func)
     - 0
     - +10.0
     - not routed
     - not routed
     - 57%
     - 24,768
   * - Second layout pass
     - ``iocb_tag``
     - global routing and repair
     - -30.5 (func)
     - -298.5
     - -6.9
     - 0
     - not routed
     -
     - 24,768
   * - Second layout pass
     - ``iocb_tag``
     - detailed routing (nine passes), fill, GDS; sign-off figures
     - -87.6 (func)
     - -2,782.5 (flow's report)
     - -4.8 (FF)
     - 0
     - 0 router markers
     - 27,911 placed cells, 56.4%
     - 24,768
   * - Second layout pass
     - ``iocb``
     - placement repair, ideal clocks
     - -20.2 (tag_on)
     - -20.2
     - not timed
     - not routed
     - not routed
     - 34,077 um2 with macros, 76%
     - 85,036
   * - Second layout pass, first tree (views from the partition's tree)
     - ``iocb``
     - clock tree and hold repair (3,292 hold buffers)
     - -421.5 (tag_on)
     -
     - +10.0
     - 1,798 (with the gap blockage, stopped)
     - not routed
     - 35,325 um2 with macros, 79%
     - 85,036
   * - Second layout pass, second tree (views from the routed partition, without wires)
     - ``iocb``
     - clock tree, global routing (stopped in hold repair)
     - -358.4 (tag_on)
     -
     - -156.5 at global routing
     - 1,901
     - not routed
     -
     - 85,036
   * - Third layout pass, run A (macro pocket closed, tag clock gate in the west)
     - ``iocb``
     - clock tree, global routing (stopped in repair)
     - -265.8 (tag_on) after the tree, -373.2 at global routing before repair
     - -196,410 after the tree
     - +10.0 after the tree, -191.5 at global routing before repair
     - 156
     - not routed
     -
     - 85,036
   * - Third layout pass, run B (clock port in the channel, tag clock gate beside the partition), commit d7a30b7
     - ``iocb``
     - detailed routing, fill and GDS
     - -312.6 (tag_on) after the tree, -411.1 after global routing, -517.7 final (extracted)
     - -150,125 after the tree, -612,867 final
     - +10.0 after the tree, -51.0 after global routing, -55.5 final at FF
     - 214
     - 1,843 router markers after five passes
     -
     - 85,036
   * - Trial on run B's placement, clock gates split to at most 32 registers (``backend.rst``, Clock-gate split trial)
     - ``iocb``
     - clock tree
     - -375.0 (tag_on) after the tree
     - -187,126 after the tree
     - +10.0 after the tree
     - not routed
     - not routed
     -
     - 85,036
   * - Fourth layout pass, first global route of the partition (cells in its macro gaps)
     - ``iocb_tag``
     - clock tree, global routing (stopped on overflow)
     - +0.5 (func) after the tree
     -
     - +10.0 after the tree
     - 804
     - not routed
     -
     - 23,874
   * - Fourth layout pass, commit 91e9001 (gap keep-outs), netlist of commit 735ce91
     - ``iocb_tag``
     - detailed routing, ECO, fill and GDS
     - +0.1 after the tree, -69.3 after global routing, -27.2 final (flow's report, extracted)
     - -85.6 final
     - +10.0 after the tree, -2.0 after global routing, +4.7 final
     - 0
     - 25 after four passes, 5 after the ECO
     - 54.1% of the core
     - 23,874
   * - Fourth layout pass, top, first global route (15% of M6 and M7 held back)
     - ``iocb``
     - clock tree, global routing (stopped on overflow)
     - -162.3 (tag_on) after the tree, scan-enable chain included
     - -131,150 after the tree
     - +10.0 after the tree
     - 172
     - not routed
     -
     - 84,555
   * - Fourth layout pass, top, commit 3440ce2's global routing (M6 and M7 at full capacity)
     - ``iocb``
     - global routing; detailed routing running at the session's end
     - -118.9 (tag_on) after global routing and repair, scan-enable chain included
     - -77,946 after global routing
     - -11.7 after global routing
     - 0
     - 57,146 after the first of four passes; the later passes were running at the session's end
     -
     - 84,555
   * - Fifth layout pass, partition (flow of commits b2e9779 to bbb1a46)
     - ``iocb_tag``
     - clock tree, global routing, detailed routing, ECO
     - +0.1 after the tree, -83.8 after global routing and repair (flow estimate)
     -
     - +10.0 after the tree, -8.7 after global routing
     - 0
     - 13,127 after the first of four passes, 37 after the fourth
     -
     - 23,869
   * - Fifth layout pass, top (RTL with C1)
     - ``iocb``
     - clock tree, global routing, detailed routing (run again alone), fill and GDS with no ECO round; sign-off checks with ``--only``
     - -68.6 (tag_on) after the tree, -82.6 after global routing and repair (flow estimate); -128.4 at SS in the sign-off
     - -7,513.7 after global routing; -66,850 in the sign-off
     - +10.0 after the tree, -9.3 after global routing; -4.9 at FF in the sign-off
     - 0
     - 56,133 after the first pass, 583 after the fifth (the first attempt was stopped at 60% of the second)
     - 77% of the core after the tree
     - 85,851
   * - Sixth layout pass, partition (flow of commits e65187a to fe97d08: gate clones, ECO in the route's session)
     - ``iocb_tag``
     - clock tree, global routing, detailed routing and ECO in one session, fill, GDS, views, whole sign-off
     - +1.0 after the tree, -74.3 after global routing and repair (flow estimate); -11.3 at SS in the sign-off
     - -1,021.2 after global routing
     - +10.0 after the tree, -0.7 after global routing; +4.4 at FF in the sign-off
     - 0
     - 13,626 after the first of five passes, 28 after the fifth; 31 after the ECO's sixteen
     -
     - 23,869
   * - Sixth layout pass, top, first tree (gate clones, flow of commit 4790993; global routing with the clamps of commit 6691c94)
     - ``iocb``
     - clock tree, global routing stopped on overflow
     - -29.2 (tag_on) after the tree and repair; -107.6 in the flow's report after it, with the clamps back on x2 gates
     - -1,046.5 in the flow's report after the tree
     - +10.0 after the tree
     - 4 (M6, over the buffer macros' north end)
     - not routed
     -
     - 85,851
   * - Sixth layout pass, top, clone groups cut at gaps (commit 6782a3f)
     - ``iocb``
     - clock tree, global routing stopped on overflow
     - -41.3 (tag_on) after the tree and repair; -47.6 in the flow's report after it
     - -141.4 in the flow's report after the tree
     - +10.0 after the tree, +3.1 in the flow's report
     - 3 (M6, at the read buffer's west edge)
     - not routed
     - 78% of the core after the tree
     - 85,851
   * - Sixth layout pass, top, thirty congestion iterations (commit b916581)
     - ``iocb``
     - global routing, detailed routing and ECO in one session on 14 threads (the ECO's route stopped after its first pass), fill and GDS from the detailed route
     - -53.0 (tag_on) after global routing and repair (flow estimate); -101.6 on the ECO's extraction of the routed layout
     - -2,731.6 after global routing; -40,174 on the ECO's extraction
     - -2.2 after global routing; -16.2 on the ECO's extraction
     - 0
     - 59,834 after the first pass, 996 after the fifth; 61,560 after the ECO route's first pass
     - 79% of the core after global routing
     - 85,851
   * - Seventh layout pass, partition (flow of commit da01fd1; route fix of commit 130f335)
     - ``iocb_tag``
     - synthesis to GDS on four threads, ECO in the route's session, route fix in a new session, fill, GDS, views, whole sign-off
     - +0.2 after the tree, -28.7 after global routing and repair (flow estimate); +15.1 by the ECO's own timing; -6.8 at SS in the sign-off (1 endpoint)
     - -1,795.0 on the ECO's extraction before repair
     - +10.0 after the tree; +5.0 by the ECO's own timing; -17.35 at FF in the sign-off (1 endpoint)
     - 0
     - 11,169 after the first of four passes, 11 after the fourth; 4,778 and then 11 in the ECO's route; 99, 22 and 0 in the route fix
     -
     - 23,588
   * - Release build of commit 91f9778, partition (clean clone, empty build folder, ``make signoff THREADS=8``)
     - ``iocb_tag``
     - synthesis to the ECO's first round, where setup repair stopped on RSZ-0074
     - -40.7 after global routing and repair (flow estimate); -39.7 on the ECO's extraction
     - -448.7 after global routing and repair
     - -2.7 after global routing and repair; -1.0 on the ECO's extraction
     - 0
     - 11,608 after the first of four passes, 32 after the fourth
     -
     - 23,588
   * - Release build of commit 9079c86, partition (clean clone, empty build folder, ``make signoff THREADS=8``)
     - ``iocb_tag``
     - synthesis to the ECO's second round, where its slew repair after hold stopped on RSZ-0074
     - -54.8 on the ECO's first extraction; +13.0 on its second, after the first round's route
     - -3,362.7 on the first extraction; 0 on the second
     - -4.3 on the first extraction; -0.9 on the second (``u_way0.u_ram/wd_in[5]``)
     - 0
     - 23 after the first route's four passes; 29 after the first ECO round's sixteen
     -
     - 23,588
   * - Release build of commit 217d172, partition (clean clone, empty build folder, ``make signoff THREADS=8``)
     - ``iocb_tag``
     - synthesis to the ECO's first round, whose incremental global route crashed (signal 11)
     - -54.8 on the ECO's first extraction
     - -3,362.7 on the first extraction
     - -4.3 on the first extraction
     - 0
     - 23 after the first route's four passes
     -
     - 23,588
   * - Release build of commit 49fa9b6, partition (clean clone, empty build folder, ``make signoff THREADS=8``)
     - ``iocb_tag``
     - synthesis to the ECO's first round, which stopped on RSZ-0074
     - -40.7 after global routing and repair (flow estimate); -39.7 on the ECO's extraction
     - -448.7 after global routing and repair
     - -2.7 after global routing and repair; -1.0 on the ECO's extraction
     - 0
     - 11,608 after the first of four passes, 32 after the fourth
     -
     - 23,588
   * - Release build of commit 01eaa32, partition (clean clone, empty build folder, ``make signoff THREADS=8``, no ECO)
     - ``iocb_tag``
     - synthesis to the route fix stage, whose detailed route stopped on DRT-1231
     - -106.5 at global routing before repair, -17.7 after (flow estimate)
     - -333.2 after global routing and repair
     - -4.6 after global routing and repair
     - 0
     - 23 after the first route's four passes; the route fix stripped 14 nets and stopped at 40% of its first pass
     -
     - 23,588
   * - Release build of commit 3e1d94b, partition (clean clone, empty build folder, ``make signoff THREADS=8``, no ECO)
     - ``iocb_tag``
     - synthesis to GDS and abstracts; the route fix's second attempt, with the net of a pin without an access point stripped, routed
     - -106.5 at global routing before repair, -17.7 after; -54.8 on the filled layout (flow's extraction and sign-off)
     - -3,367.7 on the filled layout
     - -4.3 on the filled layout (-4.25 at FF in the sign-off)
     - 0
     - 11,323 after the first of five passes, 23 after the fifth; 3 after the route fix (225 after its first pass)
     - 54.7% (sign-off)
     - 23,583 (27,355 placed)
   * - Scratch: setup margin of 40 ps at global routing, on the release build's partition tree
     - ``iocb_tag``
     - global routing, detailed routing with no ECO, fill
     - +41.0 after setup repair, -14.7 after hold repair and the incremental route; -15.7 on the filled layout (flow's extraction)
     - -45.2 on the filled layout
     - -7.2 on the filled layout
     - 0
     - 11,484 after the first of five passes, 24 after the fifth (no route fix)
     -
     - 23,583
   * - Scratch: a second strip and route of the route fix's last marker nets, on the fifth clean build's partition (four threads)
     - ``iocb_tag``
     - route fix from the route fix's database (``FIX_FROM=route_fix``)
     -
     -
     -
     -
     - 3 markers on 2 nets before; 27 after the first pass, 0 after the eighth
     -
     - 23,583
   * - Release build of commit 3e1d94b, top (same build folder, ``make signoff THREADS=12``, no ECO)
     - ``iocb``
     - synthesis to detailed routing; the route fix was ended unfinished
     - -41.4 after the tree and repair; -123.4 with the global routes before repair, -0.5 after it, -105.0 after the incremental route (flow's report, tag_on)
     - -22,459 after global routing
     - +10.0 after the tree (2,100 hold buffers); -26.3 after global routing (71 more)
     - 0
     - 66,703 after the first of five passes, 2,696 after the fifth
     - 79% of the core after global routing
     - 87,658
   * - Scratch build of commit 8219fc3, partition (40 ps margin at global routing, 55 ps macro checks, route fix in rounds; four threads)
     - ``iocb_tag``
     - synthesis to GDS; stopped in its timing reports
     - -103.0 at global routing before repair, +8.5 after (flow's report); -4.0 on the filled layout (sign-off's slack check, 1 of 9,392 endpoints)
     - -4.0 on the filled layout
     - +0.4 after global routing; +1.5 on the filled layout (sign-off, FF)
     - 0
     - 12,089 after the first of five passes, 18 after the fifth; 9 after the route fix's first round, 18 after its second, which the stage saved
     -
     -
   * - Scratch build of commit 8219fc3, top (partition's abstracts from its tree stage; six threads)
     - ``iocb``
     - synthesis to global routing
     - -74.1 after the tree and repair; -169.7 with the global routes before repair, about -0.4 after it, -138.7 after 363 cells were pulled off the macros (flow's report, tag_on)
     - -25,229 after global routing
     - +10.0 after the tree (2,336 hold buffers); -6.3 after global routing (318 more)
     - 0
     - not routed
     -
     -
   * - Scratch: second repair on that top's global routing (the top's stage since commit 7c3f18f)
     - ``iocb``
     - global routing, repaired again, 27 more cells pulled off, routed again
     - -43.1 (flow's estimate)
     - -207.5
     - +4.3 (172 more hold buffers)
     - not judged
     - not routed
     -
     -
   * - Seventh layout pass, top (flow of commit da01fd1; global routing of commit 76b9022)
     - ``iocb``
     - synthesis, routability-driven placement and tree on ten threads; global routing on six; detailed routing with no ECO on seven
     - -87.1 after the tree and repair; -209.6 with the global routes before repair, -108.9 after (flow's report, tag_on)
     - -16,427.5 after global routing and repair
     - +10.0 after the tree (2,448 hold buffers); -3.2 after global routing (513 more)
     - 0
     - 67,517 after the first pass (1 h 43 min on six threads, 34.8 GB at its peak); stopped in the second pass
     - 79% of the core after global routing
     - 87,658
   * - Clean build of commit 7c3f18f, partition (clean clone, empty build folder, ``make signoff``; no ECO; sign-off at commit fbd5929)
     - ``iocb_tag``
     - synthesis to GDS and abstracts, whole sign-off (SIGNOFF FAIL: gate-level runs on an assertion, 8 slew pins, 2 router markers)
     - -153.1 at global routing before repair, +16.8 after; +3.3 on the filled layout (flow's extraction and sign-off)
     - 0 on the filled layout
     - +5.6 after global routing; +4.0 at FF in the sign-off
     - 0
     - 11,814 after the first of five passes, 14 after the fifth; 2 after the route fix's first round (4 after its second, not kept)
     - 54.8% (sign-off)
     - 23,225 (27,322 placed)
   * - Clean build of commit 7c3f18f, top (same folder, twelve threads; reports at commit 0790b37)
     - ``iocb``
     - synthesis to global routing with both repair rounds; not routed in detail
     - -33.9 after the tree and repair; -166.7 with the global routes before repair, -102.7 after the first round's pull-off, -1.9 after the second round (stage's timing); -15.5 in the flow's report (tag_on)
     - -158.9 after global routing (flow's report)
     - +10.0 after the tree (569 hold buffers); -7.5 after global routing (512 more)
     - 0
     - not routed
     -
     - 87,884
   * - Partition build of commit a059d82 (clean clone, ``make route-iocb_tag THREADS=4``; moved west column)
     - ``iocb_tag``
     - synthesis to GDS; sign-off's slack, electrical, routing and lvs only
     - -140.0 at global routing before repair, +14.3 after (flow's estimate); -4.4 on the filled layout (sign-off, 1 endpoint)
     - -4.4 on the filled layout
     - -2.6 after global routing; +2.9 in the sign-off
     - 0
     - 11,511 after the first of five passes, 18 after the fifth (11 at the west column's pin edge); 0 after the route fix
     -
     -
   * - Layout run of commit 2bb2bc0, partition (clone of the partition build of commit a059d82, fast-forwarded; route ECO and views at commit 1a29b7a on four threads)
     - ``iocb_tag``
     - route ECO (one threshold swap, one slew resize), fill, GDS, views; whole sign-off SIGNOFF PASS
     - -4.36 before the route ECO (its extraction); +4.6 on the filled layout (sign-off)
     - 0
     - +2.9 at FF (sign-off)
     - 0
     - 0 after the route ECO; sign-off routing and drc pass
     - 4,082.4 um2 of cells
     - 23,225
   * - Layout run of commit 2bb2bc0, top (same folder, twelve threads)
     - ``iocb``
     - synthesis to global routing with both repair rounds; detailed route not run
     - +0.01 after the tree; -203.9 with the global routes before repair, -129.4 after the first round's pull-off, -471.0 after the second round's (stage's timing and flow's report, tag_on)
     - -91,342.7 after global routing (flow's report)
     - +10.0 after the tree (237 hold buffers); -203.1 after global routing
     - 0
     - not routed
     -
     - 87,599
   * - Layout run of commit 2bb2bc0, top's own global routing at commits c87badc and ac124b6 (same folder, twelve threads)
     - ``iocb``
     - global routing from the tree; the first run stopped after its first route, the second was ended in that route
     - -203.85 with the first route's global routes before repair (first run)
     - -43,266.71 (first run)
     - -30.22 (first run)
     - 0 (first run)
     - not routed
     -
     - 87,599
   * - Layout run of commit 2bb2bc0, top's global routing at commit 9056d46 and its finishing stage at commit 4864fe7 (same folder, twelve threads)
     - ``iocb``
     - global routing from the tree: first route, three repair rounds, finishing repair without buffers; detailed route (five passes, 9,165 s); route fix ended in its second attempt's first pass (22,653 markers at 90%)
     - -193.65 after the first route; -154.20, -131.10 and -86.14 after the three rounds' pull-offs; +8.42 after the finishing stage (stage's timing at SS)
     - -58,725.06 after the first route; 0.00 after the finishing stage
     - -29.03 after the first route; +2.99 after the finishing stage (FF)
     - 0 (first route); incremental routes ended without error
     - 4,146 router markers after the detailed route (3,592 at x 80 to 120 um, y 0 to 80 um)
     -
     - 87,599 (synthesis); 101,158 instances after global routing
   * - Rebuild of commit 8447255, partition (clean clone, four threads)
     - ``iocb_tag``
     - synthesis to GDS and the three timing views, whole sign-off (``signoff_iocb_tag_rebuild_8447255.txt``)
     - +14.3 after global routing and repair; +4.6 in the final report and at SS in the sign-off
     - 0.0 in the final report
     - +1.1 in the final report (func); +2.9 at FF in the sign-off
     - 0
     - 11,511 after the first pass, 18 after the fifth, 0 after the route fix
     -
     - 23,225
   * - Rebuild of commit 8447255, top (same clone, twelve threads)
     - ``iocb``
     - synthesis to global routing's second repair round; the session's runs ended in the third, and the folder was lost
     - +0.01 after the tree; -193.65 after the first route; -157.66 and -199.17 after the first two rounds' pull-offs (stage's timing at SS)
     - -58,725 after the first route
     - +10.02 after the tree; -29.03 after the first route
     - 0 (first route)
     - not routed
     -
     - 87,599
   * - Rebuild of commit 15bdefe, partition (clean clone, four threads)
     - ``iocb_tag``
     - synthesis to GDS and the three timing views, whole sign-off (``signoff_iocb_tag_rebuild_15bdefe.txt``)
     - +14.3 after global routing and repair; +4.6 in the final report and at SS in the sign-off
     - 0.0 in the final report
     - +1.1 in the final report (func); +2.9 at FF in the sign-off
     - 0
     - 11,511 after the first pass, 18 after the fifth, 0 after the route fix
     -
     - 23,225
   * - Rebuild of commit 15bdefe, top (same clone, twelve threads)
     - ``iocb``
     - synthesis to global routing and its finishing stage, the same figures as the layout run of commit 2bb2bc0 at each stage; detailed route to its limit of 16 iterations (13,180 s); make ended before the route fix
     - +0.01 after the tree; -193.65 after the first route; -154.20, -131.10 and -86.14 after the rounds' pull-offs; +8.42 after the finishing stage (stage's timing at SS)
     - -58,725.06 after the first route; 0.00 after the finishing stage
     - +10.02 after the tree (237 hold buffers); -29.03 after the first route; +2.99 after the finishing stage (FF)
     - 0 (first route)
     - 77,154 after the first pass, 4,146 after the fifth, 187 after the last (179 at x 80 to 120 um, y 0 to 80 um)
     -
     - 87,599

The CI run at commit 56da223 placed the top but failed the flow's floorplan and scan check, which reported 13,701 failures, nearly all of them scan flops whose enable hung on a repair buffer of ``scan_en`` that the check did not follow. Commit 9222b15 makes the check follow the enable's buffer tree.

The CI run at commit c2dd665 took the top through detailed placement and passed every step of ``.ci/run`` (7 passed, 0 failed), with 1,467 s in the flow. Shift mode now meets its 10 ns period.
