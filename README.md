# IOCB

The IOCB is the memory-tagging I/O coherency bridge of a mobile SoC, one for each I/O cluster. It takes AXI4 traffic from the I/O fabric with 4-bit allocation tags on every 16-byte granule, checks device tags against the allocation tags held in memory, merges byte-masked partial writes into the fetched line and its tags, and issues credited CHI-style traffic to the coherent interconnect. The tag engine (`iocb_tag`) is a hardened partition on its own supply, VDD_TAG, which the SoC removes when software runs without tagging; the bridge then carries untagged traffic. A 288-bit display bus passes through in exactly two cycles, and a register ring node on `ring_clk` runs the tag power sequence and a march BIST of all 11 SRAM macros. The target is ASAP7 at 1.1 GHz (clk 0.909 ns at SS, 0.63 V, 100 C).

![Top level after global routing](runs/iocb_route_global.png)

The picture is the top level after global routing in the layout run of commit 2bb2bc0, routed globally at commit 9056d46 and finished by the stage of commit 4864fe7 (`runs/backend.rst`, Top global routing at commit 9056d46, finished at commit 4864fe7), drawn by `scripts/layout_picture.py` from a DEF that OpenROAD wrote from that database: the partition is the pale block in the east third, the four buffer macros stand as one dark block with the payload and mask register files below, and cells are coloured by unit (grey for buffers, taps and cells outside a named unit).

## State

The partition `iocb_tag` is signed off: its whole sign-off ends in SIGNOFF PASS. The top `iocb` is not signed off, so the design is not, and release 1.0 has not been made.

Main holds every RTL repair of `doc/design_review.rst` (C1 and C3 to C8), the 10% derate of the typical-only SRAM views on their setup and hold checks as well as on their arcs (`-cell_check 1.10`, early and late, in both levels' constraints and in the flat timing script), and every scan port of the tag chains on the west edge, with the floorplan check's pin rule as the requirements give it. The RTL and constraints have not changed since commit 2bb2bc0.

- Partition. The layout run of commit 2bb2bc0 is signed off whole (`runs/signoff_iocb_tag_layout_2bb2bc0.txt`, SIGNOFF PASS with 28 checks): setup +4.6 ps at SS, hold +2.9 ps at FF, no pin over the slew limit (worst 0.3089 ns), no router marker, port-register skew 25.2 ps against 45.45, and the gate-level runs pass 22 of 22. Built again on four threads from clean clones of commit 8447255 and of commit 15bdefe, it gave the same netlist, slow view and LEF by SHA-256 and every stage figure that the layout run recorded, and the whole sign-off of the first rebuild passed again with 29 checks and the figures of `runs/signoff.csv` (`runs/signoff_iocb_tag_rebuild_8447255.txt`).
- Top. No finished layout of the top holds the repairs above. The layout run of commit 2bb2bc0 reached the detailed route (4,146 router markers after five passes, 3,592 of them in the corner below and west of the buffer macros), and its route fix did not end; its build folder is gone, as is that of its rebuild from commit 8447255, which reached the tree. The current run builds the top again from synthesis, in a clean clone of commit 15bdefe (the flow of commit 8447255, whose detailed route goes on to iteration 16 at the top), on twelve threads (`runs/backend.rst`, Rebuild of commit 15bdefe): it gave the layout run's figures at every stage so far: 87,599 cells, placement repair +0.23 ps with TNS 0, the tree's setup +0.01 ps and hold +10.02 ps with 237 hold buffers, and global routing with no overflow, whose finishing stage left setup +8.42 ps, hold +2.99 ps and TNS 0 by its own timing. Its detailed route, with the new setting of 16 iterations, ran to its limit of 16 iterations on twelve threads (13,180 s, 17 marker counts in its log, up to 40.4 GB by the router's log): 77,154 markers after the first and 4,146 after the fifth, as in the layout run, then 3,169, 2,692, 2,277, 1,922, 1,512, 883, 534, 396, 346, 281, 250, 187; of the last 187, 179 lie at x 80 to 120 um and y 0 to 80 um, the corner below and west of the buffer macros, and 5 in the write buffer's channel. Its database is saved. No route fix, route ECO, fill, GDS or sign-off of this top exists, and the flow's report has not read it.
- Last finished top layout. The sixth layout pass is the last top that was routed in detail, filled and streamed, and its sign-off ran with `--only` from a checkout of commit 594b609 (`runs/signoff_iocb_sixth_pass.txt`): setup -101.6 ps at SS, hold -16.2 ps at FF, 996 router markers and 120 lvs shorts. It holds none of the repairs above.

Every miss is listed below and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read and write lines per kcycle, round trip 32 | at least 500 each | 500.0 and 500.0 | bench `+test=workload` in the partition's sign-off of the layout run of commit 2bb2bc0 (run at commit 73416c7) |
| Tagged partial writes, missing write stream per kcycle | 500 and 444 (plan) | 483.6 and 174.3 | the same run |
| Bench runs | 12 of 12 | 12 of 12 | `.ci/run` at commit da4ae84 |
| Line and branch coverage | at least 90% each | 99.8% and 99.3% (RTL of both levels); 99.7% and 99.4% (partition's modules) | `.ci/run` at commit da4ae84 |
| Mutants caught | 85% of 30, 70% of 20 in control | top's draw 96.7% and 85%; partition's draw 90% and 100% | `.ci/run` at commit da4ae84; the partition's sign-off in the layout run of commit 2bb2bc0, `runs/mutants_iocb_tag.rst` |
| Synthesized cells | top ceiling 68,000 (plan 94,100 placed); partition ceiling 28,000 | top 87,599; partition 23,225 | layout run of commit 2bb2bc0 and the current run of commit 15bdefe (the same netlists) |
| Setup and hold, `iocb_tag`, extracted | 0 ps | +4.6 ps at SS, +2.9 ps at FF | partition's sign-off in the layout run of commit 2bb2bc0 |
| Slew, `iocb_tag` | 0.32 ns | no pin over, worst 0.3089 ns | the same |
| Router markers, `iocb_tag` | 0 | 0 | the same |
| Static IR drop, `iocb_tag` | its share of the 2.0% | 0.30% (2.13 mV) | the same |
| Power, `iocb_tag` | peak signed off | 40.16 mW | the same |
| Setup and hold, `iocb` | 0 ps | +8.42 ps (SS) and +2.99 ps (FF) after global routing, by the finishing stage's own timing (not yet routed in detail or signed off); last sign-off of a routed top (sixth layout pass, none of the repairs) -101.6 ps at SS and -16.2 ps at FF | current run of commit 15bdefe; `runs/signoff_iocb_sixth_pass.txt` |
| Router markers, `iocb` | 0 | 187 after the current run's detailed route of 16 iterations, 179 of them in the corner below and west of the buffer macros (no route fix yet); 4,146 after five passes in the layout run of commit 2bb2bc0 (3,592 in the corner below and west of the buffer macros); 996 after five passes in the sixth layout pass, whose sign-off read 120 lvs shorts | current run of commit 15bdefe; `runs/backend.rst` |
| Static IR drop, `iocb` | at most 2.0% | VDD 3.417%, VSS 3.690%, VDD_TAG 2.133% (fifth layout pass); the present grid is not yet measured in a layout | `runs/signoff_iocb_fifth_pass.txt` |
| Clock insertion, `iocb` clk, at SS after the tree | at most 420 ps (specification, Clock tree) | 424.7 ps register mean after the tree's repair | layout run of commit 2bb2bc0 and its rebuilds of commits 8447255 and 15bdefe, tree stage |
| Tag-check latency without contention | at most 5 cycles | reads 43 cycles at round trip 32 (R + 11), writes 10 to 11 | `scripts/tag_latency.sh` at commit 9841fb6 over every bench test (IOCB specification, Tag check) |
| CI time | about 20 minutes | 1,016 s; 1,408 s held to three cores | `.ci/run` at commit 15bdefe on a clean checkout; at commit 8447255 on a clean clone with an empty HOME, beside a partition build |

## RTL freeze

RTL freeze is declared at commit befcc1e. Each change made after it is listed with its reason under Changes after the RTL freeze in `doc/design_review.rst` (C1 and C3 to C8). An RTL change needs a reason from a report, a review or a failing test, named in its commit. The assertion guard of commit 57ebad1 changes no logic, but it changed the top's synthesis (87,834 cells against 87,884), so an assertion's condition can keep cells in the netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` is the file list |
| `tb/` | Self-checking top-level testbench; `tb/models/` holds the simulation models of the five macro types |
| `model/` | Reference model used by the bench (`iocb_ref_pkg.sv`) and the Murphi protocol models (`model/murphi/`) |
| `doc/` | Specification, interface, integration notes and the design review table (reStructuredText) |
| `constraints/` | SDC of both levels by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `scripts/`, `tests/` | The project's own checks and the test that the floorplan check fails on bad inputs |
| `runs/` | Run records, the run table and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang, OpenROAD, Verilator, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and rumur for the protocol models (`apt-get install rumur`; outside CI).

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs on four threads: the lock and design checks, the bench and mutants of `iocb`, the coverage of both levels, the flow with the floorplan check of both levels, early sign-off of both levels, and the floorplan check's test on bad inputs (see CI below) |
| `make synth`, `make place`, `make route` | Synthesis, placement, and the clock tree, routing, fill and GDS of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off of each (partition first), then `scripts/ir_partition_feed.py` and `scripts/netlist_checks.sh final`; outside CI |
| `make ci-flow`, `make test-flow` | What CI runs of the flow (`iocb_tag` through detailed placement, `iocb` through its scan swap on an early abstract of `iocb_tag`), and the floorplan check's test on broken inputs |
| `make outline-area` | Rewrites `flow/outline_area.tcl`, the frozen synthesis areas that size the outline |
| `scripts/bench.sh [DIR] [TEST...]` | Builds the testbench as the sign-off builds it and runs some or all of its tests |
| `scripts/netlist_checks.sh STAGE` | The scan shift simulation of every chain, the four-state reset and exit tests, and BIST, on the netlists of a stage (final, stitch, or synth without the scan shift); `tests/scan_shift_catches.sh` and `tests/netlist_sim_catches.sh` show each failing on broken netlists |
| `make flat-timing` | Setup and hold of both levels timed flat in `sta` from the final netlists and SPEFs, in every mode and corner, into `build/flat/final/summary.txt` (outside CI); `tests/flat_timing_catches.sh` shows it failing on broken inputs |
| `make ir-partition-feed` | The static drop of the top's VDD_TAG grid from the bumps to the partition's M5 pins, with the partition's current spread over the pins, plus the partition's own drop, held to the top's 2.0% (outside CI, and part of `make signoff`); `tests/ir_partition_feed_catches.sh` shows it failing on broken inputs |
| `make layout-metrics` | The SLVT share, placed cells against plan and ceiling, utilisation, clock insertion delay and skew of each level's final database (outside CI), with the placed plan and starting utilisation read from the specification's tables; `tests/layout_metrics_catches.sh` shows it failing on broken inputs |
| `scripts/tag_latency.sh` | The tag-check latency of the RTL, read and write side, from a probe bound into the bench (`tests/tag_latency_probe.sv`), held to 5 cycles (outside CI); `tests/tag_latency_catches.sh` shows it failing on a tighter bound and on logs without the probe's lines |
| `signoff run signoff/iocb.toml -D power_from=full_rate_start_ns -D power_to=full_rate_end_ns --only power --out DIR` | The power check on the full-rate read and full-line write window in place of the peak (either level) |
| `make model` | Both Murphi models (outside CI) |


## CI

`bash .ci/run` takes four threads. The flow and its checks run one after another on one thread, the top's bench and coverage builds and then its early sign-off on a second, and the mutants on the other two. Every step fails when its check fails, and the run ends with the count of steps passed and failed. The run of commit da4ae84 on a clean clone, with an empty build folder and an empty HOME, beside a top build and a partition sign-off, passed 9 of 9 steps in 1,395 s:

| Step | What it checks | Time |
|---|---|---|
| lock | The limit files against their locked copy | 1 s |
| flow | Synthesis of both levels, `iocb_tag` through global placement, scan stitching and detailed placement, its early abstract, `iocb` through floorplan, grid, taps and scan swap, and `scripts/check_floorplan.tcl` on `iocb_tag` at detailed placement and on `iocb` at its scan swap | 765 s |
| iocb_tag early sign-off | The partition's constraints in every mode and corner, and its taps, on its detailed placement | 163 s |
| floorplan check fails on bad inputs | `tests/check_floorplan_catches.sh`, 10 cases | 75 s |
| iocb_tag design and coverage | The partition's design file, and the line and branch coverage of its modules by the top's bench | 321 s |
| iocb design and bench | The top's design file and its 12 bench runs, which test the partition where it stands | 259 s, beside the flow |
| iocb coverage | The line and branch coverage of the RTL of both levels | 306 s, beside the flow |
| iocb early sign-off | The top's constraints in every mode and corner, and its taps by the rows, on its scan-swapped database | 827 s beside the flow, then 70 s |
| iocb mutants | The mutants drawn in the RTL of both levels, against the top's bench | 1,283 s, beside the flow |

CI does not place the top, so the top's global placement, stitching and detailed placement, its keep-outs, clamp places, pass-through places and 13 scan chains in the floorplan check, and the tap rule on its placed cells are judged only in layout runs. The partition's own bench items (that it stands as `iocb_tb.dut.u_tag`, that the runs apply its clock period, and its reset's share of each run) are judged only in its whole sign-off; its 11 runs are the top's, which CI runs.

## Open items

- Top layout. No finished layout of the top holds the repairs of C3 to C8, the check derate of the SRAM views or the scan ports on the west edge; the last finished top is the sixth layout pass, signed off in part from a checkout of commit 594b609. The current run of commit 15bdefe is routed in detail with 187 router markers left after 16 iterations (`runs/backend.rst`, Rebuild of commit 15bdefe); its route fix, route ECO, fill, GDS, the flow's final report, the top's sign-off, flat timing of both levels, the exit test and BIST on its final netlists and `make views` have not run. Its build folder holds the detailed route's database, from which `make route-iocb THREADS=12` goes on; where that folder is lost, both levels must be built again, which takes longer than one working session on this machine (in this run the partition took 84 minutes, the top from placement to the end of global routing about 2 hours, and its detailed route 219 minutes). The top's detailed route needs about 40 GB on twelve threads, so nothing large may run beside it. The top skips the ECO stage (`ECO_SKIP ?= iocb iocb_tag`), since four clean builds stopped in it; the route ECO stage after the route fix repairs setup by threshold swaps, slew, and hold below 0 ps on extracted wires, and its hold step has run only on a copy of the partition (`runs/backend.rst`, Hold repair in the route ECO on a copy of the partition). Any edit of `flow/route_global.tcl` also reruns the signed-off partition from its global routing.
- Top router markers. Every routed top left thousands of markers after its first pass and hundreds to thousands after five (2,696 in the release build of commit 3e1d94b; 4,146 in the layout run of commit 2bb2bc0, 3,592 of them at x 80 to 120 um and y 0 to 80 um), most of them in the corner below the buffer macros, and those markers gave the lvs shorts of every earlier top sign-off. There the read buffer's read-data nets leave their pins in the lowest 12 um of the memories' west edge and turn the corner to sinks under the buffer macros, across the west-east routes that pass under them (`runs/backend.rst`, Top pin-edge corner). A placement box that thinned the corner moved the load east under the macros and raised the die's count of crowded tiles by 11%, so it was not kept.
- Top IR drop. The fifth layout pass read 3.417% on VDD and 3.690% on VSS against 2.0%, worst at the payload register file's pin connection (`runs/ir_breakdown.rst`), and 2.133% on VDD_TAG. The present grid gives the register files M5 straps of their own and was estimated at 1.625%, 1.916% and 1.896% on the fifth pass's placement. It has not been measured in a layout.
- Top clock tree. The register mean reads 424.7 ps after the tree's repair, over the specification's 420 ps, in the layout run of commit 2bb2bc0 and in both of its rebuilds.
- Cell counts. The top synthesizes to 87,599 cells, over the ceiling of 68,000 in its limits; the specification's plan is 94,100 placed. The partition passes its size check in sign-off.
- Tag clamps in tag_off. The constraints disable each clamp's A to Y arc, and repair swaps a clamp's inputs where it gains, so on a swapped clamp tag_off times the data arc from the unpowered partition and not the enable. That is pessimistic only. The flow's reports accept the partition's four scan outputs at the top for this reason.
- Tag-check latency. Reads take 43 cycles at round trip 32 and writes 10 to 11, against 5, because a read's lookup waits for the line's first CompData beat and a write's for its W beats and the tracker's match and allocation (IOCB specification, Tag check). Meeting it needs the lookup sent from the AXI address registers, with a result kept for every read position and dropped on a tag commit of the same tag line, which is a change of the read and write data flow that has not been made.
- Rates. Tagged partial writes reach 483.6 lines per kcycle against the plan's 500, and the missing write stream 174.3 against 444. The missing stream is held by the partition's park of 8 write lookups (about 16 entries would be needed), the partial writes by the write-back queue (23.1 of 24 in use); neither limit was changed (specification, Measured limits).
- Design fault N2 (a B response before the tag commit of a line whose tag line was snooped away) is open in `doc/design_review.rst`. No failing test could be made for it.
- Mutants. The top's draw leaves survivors 6, 92, 103 and 106 (`runs/mutants_iocb.rst`): two are equivalent (103 feeds only an OR that is 1 for every value, and 6 is never reached, since the tracker's commits come at least a cycle apart), and two change nothing unless the power sequence or the home's back-to-back RXDAT beats break the interface, so no test of the bench can catch them. The partition's draw leaves three (`runs/mutants_iocb_tag.rst`): two that no test can see, and one that only costs macro reads. `iocb_tag_pin` is kept out of the draw, because Yosys's reading of its variable-offset part-select writes fails the unmutated bench in the mutant build.
- The exit test judges a register only once it has held a known value, so the 4,716 always-on registers that no traffic loads are never judged. The BIST fail flag of every memory wrapper has no reset and reads unknown from power-up until the first BIST run clears it.
- Known weaknesses. `flow/route_global.tcl` still holds the top's old pull-off and second repair round, which no longer run, since the top routes with `flow/iocb/route_global.tcl`; that script repeats the partition stage's layer adjustments, rule removal and overflow judgement instead of sharing them, because editing the partition's script reruns its signed-off layout. The top's repair rounds still place slew and setup buffers on the straight line of nets that cross a block, and their pull-off moves those buffers to the block's edge at their own height, which leaves chains that run up and down the buffer macros' west edge (the worst output path after the rounds, to `chi_txdat_flit[226]`, has six such buffers); the finishing stage repairs timing by sizing but leaves those chains. The rounds' script saves its result as `route_global`, which the Makefile moves to `route_rounds`, and the finishing stage repeats the rounds' layer adjustments; the rounds' incremental routes allow congestion, so overflow is judged only after the finishing stage's route, whose stop on overflow has not been seen to fire. The partition's hold of +2.9 ps at FF was judged alone; `signoff help closing` notes hold inside a block reading 4 to 6 ps worse in flat timing at its top than alone, and this partition has not been timed flat inside a routed top. The bench's `test_names` list and its numbered per-test processes must stay in one order by hand, since Verilator miscompiles a string literal in a wait, and an unknown test name inside a multi-part run waits for the watchdog. The read buffer relies on the partition's answer order, which only assertions check. A CHECK_FAILS clear in the cycle of an event drops that event. A WriteBackTag cancel beat keeps the word in its data field. The reset flag that guards the RTL's assertions is written out in four modules (`iocb_rbuf`, `iocb_tracker_engine`, `iocb_chi_link`, `iocb_iso`), where one small module could serve. The home's transaction-ID check has never fired on a WriteDataCancel beat, and it counts a request in the same cycle as the earlier write's last beat as a reuse, which is stricter than the IOCB interface; the 15-credit case of part `id_reuse` caught the fault in the RTL before the mend in one `corners` run but in none of eight seeds alone. The route ECO's threshold swaps take the single best swap on the worst path at each step, weigh no leakage, and repeat `flow/eco.tcl`'s locking and net-signature loops.
- CI time. `.ci/run` passed in 1,016 s at commit 15bdefe, within the 20 minutes aimed at, and passed 9 of 9 in 1,408 s at commit 8447255, held to three cores beside a partition build; earlier runs beside layout runs took up to 1,800 s. The mutants are the longest step beside the flow.
- Release 1.0 and the v1.0 tag wait for a signed-off or, after three well-founded attempts at a target, best routed database of both levels.
