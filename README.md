# IOCB

The IOCB is the memory-tagging I/O coherency bridge of a mobile SoC, one for each I/O cluster. It takes AXI4 traffic from the I/O fabric with 4-bit allocation tags on every 16-byte granule, checks device tags against the allocation tags held in memory, merges byte-masked partial writes into the fetched line and its tags, and issues credited CHI-style traffic to the coherent interconnect. The tag engine (`iocb_tag`) is a hardened partition on its own supply, VDD_TAG, which the SoC removes when software runs without tagging; the bridge then carries untagged traffic. A 288-bit display bus passes through in exactly two cycles, and a register ring node on `ring_clk` runs the tag power sequence and a march BIST of all 11 SRAM macros. The target is ASAP7 at 1.1 GHz (clk 0.909 ns at SS, 0.63 V, 100 C).

![Top level after routing and fill](runs/iocb_final.png)

The picture is the top level after detailed routing and fill in the sixth layout pass (flow of commit b916581, filled from the detailed route, since its ECO's route was stopped), drawn by `scripts/layout_picture.py`: the partition is the pale block in the east third, the four buffer macros stand as one dark block with the payload and mask register files below, and cells are coloured by unit (grey for buffers, taps, fill and cells outside a named unit).

![Partition after routing and fill](runs/iocb_tag_final.png)

The second picture is `iocb_tag` after routing, the route fix and fill in the release build of commit 3e1d94b (no ECO; `runs/backend.rst`, Release build of commit 3e1d94b), drawn by the same script from that build's final DEF: the five tag macros are dark, the three way memories in the middle column with their pins on its east edge, and the two keep-out gaps between them.

## State

The design is not signed off at either level, and release 1.0 has not been made. The RTL passes every bench run and reaches the read and write rates. RTL freeze is declared at commit befcc1e, and five changes have been made after it (C1 and C3 to C6 in `doc/design_review.rst`): resets that keep the always-on netlist known from power-up (C1), and four repairs of the snoop answers, the tag write-back, the TXDAT credits and CHECK_FAILS (C3 to C6).

The seventh layout pass (`runs/backend.rst`, Seventh layout pass) built both levels from synthesis with the flow of commit da01fd1 (synchronous resets kept as gates, gated scan outputs, the tag chains' scan ports beside `clk`, the grid that the IR breakdown calls for, routability-driven placement of the top). The partition's route and ECO left 11 router markers at its memories' pin edges, and the new route fix stage (`flow/route_fix.tcl`), which routes the markers' nets again in a new session with no cell moved, left none. Its whole sign-off (`runs/signoff_iocb_tag_seventh_pass.txt`) ends SIGNOFF FAIL with 25 checks passed, routing, lvs, drc and ir among them: electrical fails only on the four scan outputs' missing port buffers, which the stitch now places (commit 2b8f68a); slack misses setup by 6.8 ps on one endpoint and hold by 17.35 ps at FF on one SRAM write-data input, which the ECO's own timing had passed before its route; and port-register skew reads 63.9 ps at SS against 45.45. The top's tree and global routing of this pass are worse than the sixth pass's: setup -87.1 ps after the tree and -108.9 ps after global routing and repair (sixth pass -41.3 and -53.0 ps), with 2,448 and 513 hold buffers, the worst path through a hold delay cell on a shared net into a memory whose clock leads by 87 ps against 40 asked. Its detailed route left 67,517 markers after its first pass (sixth pass 59,834) and was stopped in its second, so this pass's top has no routed layout. The top's last routed layout is the sixth pass's (996 router markers, setup -101.6 ps and hold -16.2 ps in its sign-off checks, static drops of 3.42% on VDD and 3.70% on VSS against 2.0%).

No release build has completed. Four clean builds (`make signoff THREADS=8`, each in a new clone with an empty build folder) stopped in the partition's ECO (`runs/backend.rst`, Release builds of the partition), so the default flow skips the ECO at both levels, and a fifth stopped in the partition's route fix on DRT-1231, which the route fix now handles. A sixth clean build, of commit 3e1d94b (`runs/backend.rst`, Release build of commit 3e1d94b), took the partition to GDS and abstracts and the top through its detailed route (2,696 markers after five passes), and its build folder was then lost with the machine before the top's route fix ended. Its partition's sign-off (`runs/signoff_iocb_tag_release_build.txt`) ends SIGNOFF FAIL with 23 checks passed: setup -54.8 ps at SS on 252 endpoints and hold -4.25 ps at FF, with no ECO; 3 router markers; slew 0.361 ns on the scan-enable pins of 7 clock gates against 0.32; port-register skew 62.0 ps against 45.45.

A seventh clean build, of commit 7c3f18f, is the layout run of the RTL repairs C3 to C6 of `doc/design_review.rst` (Changes after the RTL freeze), each shown by a bench test that failed before it: tag-line snoop answers in order, the WriteBackTag cancel, TXDAT with one or two credits, and CHECK_FAILS counting both sides (`runs/backend.rst`, Clean build of commit 7c3f18f). It adds to the flow of commit 3e1d94b the 10% derate of the typical-only memories' setup and hold checks, every scan port on the west edge, a 40 ps setup margin at global routing, with which a scratch partition's filled layout read setup -4.0 ps on one endpoint and hold +1.5 ps in the sign-off's slack check and passed every electrical and clock item (`runs/signoff_iocb_tag_scratch_8219fc3.txt`; release build of commit 3e1d94b: -54.8 ps on 252 endpoints, 7 slew pins, port skew 62.0 ps), the route fix in rounds that keeps its best round, and at the top a second repair after the pull-off, which on a scratch top took setup at global routing from -138.7 ps to -43.1 ps. At this commit its partition has been routed (14 markers after five passes, setup +16.8 ps and hold +5.6 ps at global routing by the flow's estimate) and its route fix's first round left 2 of those 14 markers, with the second round unfinished at the session's stop, and neither level of it has a filled layout or a sign-off, so `make signoff` has not ended and no release is named. Every miss is listed below and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read lines per kcycle, round trip 32 | at least 500 | 500.0 | bench `+test=workload` at commit 8db24ca (`scripts/bench.sh`); 70213d7, `runs/rtl_trials.rst` |
| Write lines per kcycle, round trip 32 | at least 500 | 500.0 | bench `+test=workload` at commit 8db24ca |
| Tagged partial writes per kcycle | 500 (plan) | 483.6 | bench `+test=workload` at commit 8db24ca |
| Bench runs passing | 12 of 12 | 12 of 12 (the twelfth, `corners`, holds the tests of repairs C3 to C6) | `scripts/bench.sh` at commit 8db24ca; `signoff run signoff/iocb.toml --only lock,design,bench` in CI at commits 753ae1b and 19ca6d4, 16 of 16 items |
| Line and branch coverage | at least 90% each | lines 99.6%, branches 99.1% (top); lines 99.7%, branches 99.7% (partition) | whole sign-off of `iocb` at commit 8472ed0 and of `iocb_tag` at commit d92fae4 |
| Mutants caught | 26 of 30, 14 of 20 in control | top's draw 29 of 30, 17 of 20 in control; partition's draw 27 of 30, 20 of 20 in control | whole sign-off of `iocb` at commit 8472ed0 and of `iocb_tag` at commit d92fae4, `runs/mutants_iocb_tag.rst` |
| Synthesized cells, top level | plan 94,100 placed, ceiling 68,000 | 84,555 with 603 tie cells | synthesis at commit 735ce91 (83,954 at 7531858 with one tie cell of each kind) |
| Placed cells, partition | plan 26,900, ceiling 28,000 | 27,355 (23,583 synthesized), within the ceiling; sixth pass 28,068, fifth pass 27,772 | sign-off of the release build's partition (commit 3e1d94b, no ECO), `runs/signoff_iocb_tag_release_build.txt` |
| Setup WNS after placement and repair, ideal clocks | about -45 ps | `iocb_tag` func +13.0 ps, `iocb` tag_on -21.9 ps | layout pass at c30b25e, `runs/backend.rst` |
| Setup and hold WNS, `iocb_tag` func, extracted | 0 ps | scratch build of commit 8219fc3 (40 ps margin at global routing, 55 ps macro checks): -4.0 ps at SS (1 endpoint), hold +1.5 ps at FF, `runs/signoff_iocb_tag_scratch_8219fc3.txt`; release build of commit 3e1d94b: -54.8 ps at SS (252 endpoints), hold -4.25 ps at FF (1 scan link), no ECO; seventh pass, with one ECO round, -6.8 ps at SS (1 endpoint) and hold -17.35 ps at FF (an SRAM write-data input); sixth pass -11.3 ps on 10 with hold met | sign-off of the release build's partition (commit 3e1d94b), `runs/signoff_iocb_tag_release_build.txt`; whole sign-off of the seventh pass, `runs/signoff_iocb_tag_seventh_pass.txt` |
| Global routing overflow | 0 | `iocb_tag` 0 edges, `iocb` 0 edges (fourth layout pass; 804 in the partition before its gap keep-outs, 172 at the top before M6 and M7 got their whole capacity, 214 at the top in the third pass) | `runs/backend.rst`, Fourth layout pass |
| Router markers after detailed routing, `iocb_tag` | 0 | 3 after the route fix in the release build of commit 3e1d94b (23 after its first route; a second strip and route left none on a scratch copy); 0 after the route fix stage in the seventh pass (11 after the first route's 4 passes and again after the ECO's route of sixteen, all at the memories' pin edges; 99, 22, 0 in the fix) | release build of commit 3e1d94b and its sign-off, `runs/signoff_iocb_tag_release_build.txt`; seventh layout pass, route fix of commit 130f335; `runs/backend.rst` |
| Hold buffers at the clock tree | | `iocb_tag` 1,129 (seventh layout pass; 1,123 in the sixth), `iocb` 2,448 (seventh; 2,237 in the sixth, 2,613 in the fifth, 3,452 in the third; scan links included) | `runs/backend.rst`, Seventh layout pass |
| Whole sign-off, `iocb_tag` | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass (routing, drc, lvs, structure, gatesim, bench, coverage, mutants, equiv, rtl, crossings, power 39.51 mW, IR, record and more); slack, clocks and electrical are open | `signoff run signoff/iocb_tag.toml` at commit d92fae4 on the partition's layout of the second pass, `runs/signoff_iocb_tag.txt` |
| Whole sign-off, `iocb_tag`, fifth pass | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass (bench 14 of 14, coverage, mutants, gatesim 22 of 22, drc, rtl, equiv, power 39.72 mW, ir 0.245% and more); routing, lvs, slack, clocks and electrical open | `signoff run signoff/iocb_tag.toml --record` at commit 0a74bfe, `runs/signoff_iocb_tag_fifth_pass.txt` |
| Whole sign-off, `iocb_tag`, sixth pass | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass (bench 14 of 14, coverage, mutants, gatesim 22 of 22, equiv, rtl, drc, power 40.34 mW, ir and more); routing and lvs (one M4 short at `u_way1`'s pin edge), slack (-11.3 ps), clocks (one pin at 71.6 ps) and electrical (15 slew pins) open | `signoff run signoff/iocb_tag.toml --record` at commit 7c95c2b (flow of commit fe97d08), `runs/signoff_iocb_tag_sixth_pass.txt` |
| Whole sign-off, `iocb_tag`, seventh pass | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass (routing, lvs, drc, ir, power 40.09 mW, bench 14 of 14, coverage, mutants, gatesim 22 of 22, equiv and more); electrical fails on the scan outputs' port buffers (placed by the stitch since commit 2b8f68a); slack (-6.8 ps setup, -17.35 ps hold) and clocks (port skew 63.9 ps) open | `signoff run signoff/iocb_tag.toml --record` with the configuration of commit 91f9778, `runs/signoff_iocb_tag_seventh_pass.txt` |
| Whole sign-off, `iocb_tag`, release build | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (lvs, drc, ir 0.249%, power 40.04 mW, bench 14 of 14, coverage, mutants, gatesim, equiv and more); routing (3 markers), electrical (slew on 7 clock-gate enable pins) and record fail, slack (setup -54.8 ps, hold -4.25 ps) and clocks (port skew 62.0 ps) open; the record was then renewed from this database | `signoff run signoff/iocb_tag.toml -j 3` on the partition of the clean build of commit 3e1d94b, `runs/signoff_iocb_tag_release_build.txt` |
| Whole sign-off, `iocb` | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass (bench 15 of 15, coverage, mutants, gatesim, rtl, equiv, structure, crossings, power 128.89 mW, sdc, constrained, exceptions, goals and more); routing, ir, drc, lvs, slack, clocks, electrical and levels are open | `signoff run signoff/iocb.toml --record` at commit 8472ed0 on run B of the third layout pass, `runs/signoff_iocb.txt` |
| Power, peak and full-rate windows | peak signed off | top 128.89 mW (peak), 128.82 mW (full-rate reads and full-line writes); partition 39.51 and 39.05 mW | whole runs above, and `--only power` with the window from [vars], `runs/signoff_iocb.txt` |
| Static IR drop, `iocb` | at most 2.0% | VDD 3.417%, VSS 3.690%, VDD_TAG 2.133% (the partition's load joined at the middle of each of its 43 M5 pins); third pass VDD 4.39%, VSS 5.43% | `signoff run signoff/iocb.toml --only` started at commit aa565e5 on the fifth pass's final database, `runs/signoff_iocb_fifth_pass.txt` |
| Static IR drop, VDD_TAG at the partition's pins | at most 2.0% with the partition's own | 1.549% on the top's grid (10.84 mV worst, 5.53 mV mean), 1.809% with the partition's 0.260% | `scripts/ir_partition_feed.py` on the final database of the third layout pass, `runs/ir_partition_feed.rst` |
| Placed cells, top level | plan 94,100, ceiling 68,000 | 95,175 | final database of run B, `scripts/layout_metrics.tcl`, `runs/checks_final.txt` |
| Clock insertion and skew, `iocb` clk | at most 420 ps and 80 ps at SS after the tree (specification, Clock tree) | 378.5 ps mean before the tree's repair (ungated 379.6, gated 378.0 ps), 401.3 ps after it; partition clock 298.4 ps ahead (284.9 asked) and 320.9 ps after repair; spread and port registers not measured (sixth pass 382.6 ps mean) | seventh layout pass, tree stage's figures, `runs/backend.rst` |
| Clock insertion and skew, `iocb_tag` clk | at most 300 ps and 80 ps at SS after the tree | 285.7 ps mean at the tree; port-register skew 63.9 ps at SS in the sign-off against 45.45 (sixth pass 287.4 ps, port skew passed) | seventh layout pass, `runs/backend.rst` and `runs/signoff_iocb_tag_seventh_pass.txt` |
| Router markers after detailed routing, `iocb` | 0 | 2,696 after 5 passes (66,703 after the first), 2,011 of them below the buffer macros, before its route fix; sixth pass 996 after 5 (59,834 after the first), 760 below the read buffer's macros; fifth pass 583, third pass 1,843 | detailed route of the release build of commit 3e1d94b; sixth layout pass, flow of commit b916581; `runs/backend.rst` |
| Setup and hold WNS, `iocb` tag_on, extracted | 0 ps | -101.6 ps at SS (1,640 endpoints), -16.2 ps at FF (167 endpoints), with no ECO in the final database; fifth pass -128.4 and -4.9 ps, third pass -517.7 and -55.5 ps | `signoff run signoff/iocb.toml --only` from commit 594b609 on the sixth pass's final database, `runs/signoff_iocb_sixth_pass.txt` |
| Flat timing of both levels, final netlists and SPEFs | 0 ps | setup -517.7 ps at SS, hold -60.0 ps at FF (tag_on), 9 of 9 runs miss, `runs/flat_timing_final.txt` | `scripts/flat_timing.sh final`, third layout pass |
| Tag-check latency, registered AXI address to registered result, without contention | at most 5 cycles | missed: reads 43 cycles at round trip 32 (R + 11; 120 lookups), writes 10 to 11 cycles (44 lookups) | `scripts/tag_latency.sh` at commit f986fc3 (RTL of commit 3453047), every bench test (IOCB specification, Tag check) |

## RTL freeze

RTL freeze is declared at commit befcc1e. Changes made after it are listed, each with its reason, under Changes after the RTL freeze in `doc/design_review.rst`. Both levels' layouts in the third layout pass are built from the RTL of the freeze: their netlists were synthesized from the RTL of commit 2b0f782, and befcc1e adds only assertion guards, which synthesis drops. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Reports that already call for RTL changes, and are open at the freeze: the top's cell count over its ceiling, the tagged partial-write and missing-write rates under the plan, and design fault N2 (see Open items).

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

`bash .ci/run` takes four threads. The flow and its checks run one after another on one thread, the top's bench and coverage builds and then its early sign-off on a second, and the mutants on the other two. Every step fails when its check fails, and the run ends with the count of steps passed and failed. The run of commit 19ca6d4 on a clean clone, with an empty build folder and an empty HOME, beside a layout build on eight threads and a scratch route, passed 9 of 9 steps in 1,813 s (30 minutes):

| Step | What it checks | Time |
|---|---|---|
| lock | The limit files against their locked copy (the timed clone had none beside it, so nothing was compared) | 1 s |
| flow | Synthesis of both levels, `iocb_tag` through global placement, scan stitching and detailed placement, its early abstract, `iocb` through floorplan, grid, taps and scan swap, and `scripts/check_floorplan.tcl` on `iocb_tag` at detailed placement and on `iocb` at its scan swap | 972 s |
| iocb_tag early sign-off | The partition's constraints in every mode and corner, and its taps, on its detailed placement | 223 s |
| floorplan check fails on bad inputs | `tests/check_floorplan_catches.sh`, 10 cases | 86 s |
| iocb_tag design and coverage | The partition's design file, and the line and branch coverage of its modules by the top's bench | 391 s |
| iocb design and bench | The top's design file and its 12 bench runs, which test the partition where it stands | 318 s, beside the flow |
| iocb coverage | The line and branch coverage of the RTL of both levels | 382 s, beside the flow |
| iocb early sign-off | The top's constraints in every mode and corner, and its taps by the rows, on its scan-swapped database | 1,108 s, after the top's builds and the flow |
| iocb mutants | The mutants drawn in the RTL of both levels, against the top's bench | 1,467 s, beside the flow |

The CI at commit 598ea85 took 45 to 55 minutes on twelve threads, 2,493 s of them in the flow, which placed the top. The present CI no longer checks these:

- The top's global placement, scan stitching and detailed placement, and its timing report after them, which never failed CI.
- In the top's floorplan check, the keep-outs, the places and dont_touch of the clamp gates, the places of the pass-through registers, and the top's 13 scan chains. The partition's check still judges its own keep-outs and 4 chains.
- In the top's early sign-off, the tap rule on placed cells (no cell is placed, so only the rows are judged), and the scan inputs and outputs, which the early run leaves out until the chains are stitched.
- The partition's own bench items, which are that it stands as `iocb_tb.dut.u_tag`, that the runs apply its clock period, and its reset's share of each run. Its 11 runs are the top's, which still run.

It now judges the partition's keep-outs on its detailed placement, where the old CI stopped at the stitched global placement, and runs the partition's early sign-off on that placement with its taps, where the old CI read the synthesized netlist.

## Open items

- Top, release build of commit 3e1d94b (`runs/backend.rst`, Release build of commit 3e1d94b, Top). On twelve threads the tree left setup -41.4 ps with 2,100 hold buffers (seventh pass -87.1 ps, 2,448), the memories leading the registers by 3.4 to 67.5 ps against 40 asked and the partition's clock by 253.6 ps against 273.2. Global routing left no overflow; repair took setup from -123.4 to -0.5 ps and hold to +5.0 ps with 71 buffers, but after 314 cells were pulled off the macros and the changed nets routed again the flow's report read -105.0 ps (TNS -22,459 ps) and hold -26.3 ps. The worst paths start at port-tree registers that launch 68 ps after their gated captures, through placement buffers of up to 247 ps that did not move in that stage; the loss is not traced. Its detailed route, with no ECO, left 66,703 markers after its first pass (seventh pass 67,517) and 2,696 after its fifth (sixth pass 996 after five), 2,011 of them in the corner below the buffer macros where the earlier passes' markers lay, on 1,172 nets; the route fix stage that follows had not ended at this commit.
- Top, global routing (`runs/backend.rst`, Scratch runs of commit 8219fc3). The loss after the pull-off is now traced: pulling 363 repair cells off the macros took setup from about -0.4 ps after repair to -138.7 ps (TNS -25,229 ps), and 264 of the 400 worst endpoints then started at `u_bist.bist_active`, 256 of them at `u_rbuf.u_data1.u_ram/wd_in`, through an INVx3 of 301.6 ps on the BIST select of that memory's 256 write-data multiplexers; 87 more started at `u_regs.clamp_close`. `bist_active` rises in the cycle of the first BIST write, so that path takes no multicycle exception. A second repair with its own pull-off and route, run on that database, gave -43.1 ps (TNS -207.5 ps) and hold +4.3 ps, and is now part of the top's global routing stage (commit 7c3f18f); no routed top has it yet.
- Top, seventh pass. Built from synthesis with routability-driven global placement (`runs/backend.rst`, Seventh layout pass, Top): setup -87.1 ps after the tree (sixth pass -41.3 ps) and -108.9 ps after global routing and repair (-53.0 ps), TNS -16,427.5 ps, hold -3.2 ps, with 2,448 hold buffers at the tree and 513 at global routing (2,237 and 119). By the placement's estimate the tree left -87.1 ps, and the global routes read -209.6 ps before repair, so the spread placement's longer routes cost much of it. The worst path carries a hold delay cell (129.9 ps at SS) on its launching register's net and ends at the payload register file, whose clock leads by 87 ps after the tree's repair against the 40 ps asked (the memories' leads rose from 0.7 to 59.3 ps before the repair to 65.0 to 94.2 ps after it, and the read buffer's data memories led by only 0.7 and 6.2 ps before it). Neither cause has been fixed. Its detailed route, with no ECO, left 67,517 markers after its first pass (sixth pass 59,834) and was stopped in its second. The top skips the ECO round by default (`ECO_SKIP ?= iocb iocb_tag` in the Makefile), since its sixth-pass ECO route began again over the whole layout, so the top has no repair on extracted wires; the route fix stage runs at both levels.
- Top. The sixth pass (`runs/backend.rst`, Sixth layout pass, Top) rebuilt the top from its fifth-pass placement: the tree clones every clock gate over 16 registers by place (154 gates into 440 clones, each clone group cut at its widest gap over 20 um), the clamps keep the drive that repair gives them, global routing takes thirty congestion iterations, and the ECO runs in the detailed route's session. At the tree setup reads -41.3 ps with 2,237 hold buffers (fifth pass -68.6 ps and 2,613), and after global routing and repair -53.0 and -2.2 ps with no overflow (-82.6 and -9.3 ps). Two earlier attempts of this pass stopped on 4 and 3 overflowed M6 edges over the buffer macros, one track over each. Its detailed route on 14 threads spent 2 h in the router (peak 40.8 GB) and left 996 markers after five passes (fifth pass 583), 760 of them in the corner below the read buffer's macros where the fifth pass's lay; the top's global placement is now routability-driven for that corner. The ECO in the route's session repaired setup from -101.6 to -38.5 ps, hold from -16.2 ps to +3.7 ps and slew on 196 nets by its own extraction, but its route of the 5,148 changed nets began again over the whole layout (61,560 markers after its first pass) and was stopped; fill and GDS were made from the detailed route (`make ECO_SKIP=iocb`), and its sign-off checks (`--only`, `runs/signoff_iocb_sixth_pass.txt`) read setup -101.6 ps at SS on 1,640 endpoints (fifth pass -128.4 ps on 2,199), output setup -62.7 ps, hold -16.2 ps at FF on 167 endpoints, 435 slew pins (138) and 120 lvs shorts (73); ir erred on feed points of the next grid's bump file and was started again, routing passes 4 of its 32 items on the router's markers, and clocks had not ended at this commit. The fifth pass's sign-off checks (`--only`, `runs/signoff_iocb_fifth_pass.txt`) missed setup by 128.4 ps at SS on 2,199 endpoints, hold by 4.9 ps at FF, and slew on 138 pins, with 583 router markers, most at x 80 to 100 um and y 20 to 80 um, where every horizontal layer runs at 64 to 85% of its tracks in the routed layout (the buffer macros block M2 to M4 above, so the west-east routes crowd M4 and M6 below them). Of the fifth pass's failing setup endpoints, 411 started at `u_regs.clamp_close` and its clamp paths; the clamps now keep their repaired drive, and no multicycle exception was written.
- Top clock tree. The sixth pass's tree has a mean register insertion of 382.6 ps at SS (fifth pass 439.6 ps, 420 aimed at), ungated and gated registers at 378.8 and 384.1 ps, the SRAMs and register files 40.5 to 51.4 ps ahead of the registers (40 asked) and the partition's clock 262.6 ps ahead (271.7 asked), by the tree stage's own figures. The port registers' offset from the mean was not measured at this tree.
- Partition, seventh pass. Routing, lvs, drc and ir pass in its whole sign-off; electrical fails on the scan outputs' port buffers, which the stitch places since commit 2b8f68a (not yet in a signed-off layout); setup misses by 6.8 ps on one endpoint; hold misses by 17.35 ps at FF on `u_way0.u_ram/wd_in[5]`, which the ECO's hold repair had taken to +5.0 ps on wire-load models for its new nets before its route; port-register skew reads 63.9 ps at SS against 45.45. A second ECO round on the first round's routed extraction (commit 8828e2f, now `ECO_ROUNDS=2`) found that endpoint at -0.9 ps in a clean build and stopped on a resizer error in its slew repair; making the placement's estimate first, so that the ECO's new nets are not timed on wire-load models, crashed the incremental global route (commit 217d172). One round with setup repair unbuffered (commits 9079c86 and 49fa9b6) then stopped on RSZ-0074 as well in a fourth clean build, so the default flow now skips the partition's ECO too (`ECO_SKIP ?= iocb iocb_tag`; `make ECO_SKIP=iocb` runs it), and the partition's timing rests on the repair at global routing: that build's routed layout read setup -39.7 ps and hold -1.0 ps before the ECO. Why the resizer finds these nets' global routes reaching only some of their pins is open: a scratch run that brought the global routes up to date after each repair stopped on the same net as the fourth build. The wire-load timing of the ECO's new nets is open too.
- Route fix stage. `flow/route_fix.tcl` strips the signal nets named by the last router markers and routes them again in a new session, with no cell moved, and again with the net of each pin that the router finds without an access point (`flow/route_fix.sh`, up to four attempts). It then runs a second round on the nets of the markers left (`FIX_ROUNDS`, 2) and keeps the round with the fewest markers. In the release build of commit 3e1d94b one round took the partition from 23 markers to 3, and on a scratch copy a second round left none; on a scratch build of commit 8219fc3 the first round left 9 of 18 and the second 18, which the stage then saved, so it now keeps the best round (commit a57a6ba). It has not yet finished at the top.
- Partition. The sixth pass's whole sign-off misses setup by 11.3 ps at SS on 10 endpoints, the worst `u_ctrl.snoop_issue` to an SRAM address input whose view is typical only; 15 slew pins by at most 32.3 ps although the ECO repaired slew with a 10% margin before and after its hold buffers; clock slew 71.6 ps at TT on one pin (`u_ctrl.treq_txnid[0]`), whose leaf was not read; and the ECO route's 31 markers, among them one short at `u_way1`'s pin edge, where the fifth pass's markers also lay. The tree's gate clones took the gates' lead over their registers from 98.0 to 73.3 ps on average, and the enables that failed in the fifth pass now pass; port-register skew passes at every corner.
- ECO stage. It runs in the detailed route's session (`flow/route_detail.tcl` sources `flow/eco.tcl`): it repairs slew with a 10% margin, setup with a 15 ps margin, hold, and slew again, strips only the changed nets and calls the router again. In the partition the second route left 31 markers after sixteen passes in 1,481 s, its first pass taking 7 minutes as a full first pass does, and kept the router's patches (48,898 against 48,972). Measured on the top's fifth-pass routed database, the ECO's own session (extraction at both corners, timing and the first slew repair) holds 3.9 GB, so the top's route and ECO fit one session of about 41 GB. At the top the ECO's route of 5,148 changed nets started over on the whole layout: 61,560 markers after its first pass, as many as the first route's 59,834, so there it would cost a second full route of about two hours on 14 threads, and it was stopped after that pass. Why the partition's ECO route kept most of its work (5,415 markers after its first pass, 13,626 for its first route) and the top's did not has not been traced.
- IR drop. On the fifth pass's top the static drops are 3.417% on VDD and 3.690% on VSS against 2.0%, both worst at the tracker's payload register file in the south-west corner (35.2, 10.7 um), and 2.133% on VDD_TAG at u_tag (204.1, 83.9 um). The register file's own pin connection, one M5 strap of each net with 22 cuts, takes 15.8 of the 23.9 mV on VDD (`runs/ir_breakdown.rst`). The sign-off joins the partition's load to the middle of each of its 43 M5 supply pins (y 87.5 um); the 36,582 grid segments that carry current over the partition are the mesh that feeds those points, so the earlier reading that the load is drawn over the partition's whole area was wrong. The command spreads the load over the pins, so the VDD_TAG row stays a design row. The grid of commit 5560083 gives the register files M5 straps of their own, keeps the M8 and M9 straps 1 um apart as the deck wants (the fifth pass's 0.7 um gaps gave M8.S.8 and M9.S.8 markers), and sets the M8 offset so that a VDD_TAG and a VSS strap stand 1 um from the height at which the sign-off joins the partition's load. Estimated on the fifth pass's placement it reads 1.625% on VDD, 1.916% on VSS and 1.896% on VDD_TAG. It is not yet built into a layout, and its pin access at the register files is untried. `scripts/ir_partition_feed.py` was not rerun.
- Cell counts. The specification's plan is now the synthesized count plus the growth in placement of the last layout pass: 94,100 placed at the top, over the ceiling of 68,000 in its limits, and 26,900 in the partition, within its 28,000. The last layouts placed 95,175 and 27,911, from syntheses before commit 7531858, which moved the inverters behind flops out of unit outputs (`runs/flow_trials.rst`, Inverters behind flops and lone buffers). Inverters still follow copied flops and the top's outputs, since the kit's flops give only QN. The partition's sixth pass placed 28,068 cells, over its ceiling of 28,000: the tree stage's 132 gate clones and the ECO's 53 hold buffers came on top of the fifth pass's 27,772. The top's fifth pass has not been counted by `scripts/layout_metrics.tcl`.
- Rates. Tagged partial writes reach 483.6 lines per kcycle against the plan's 500, and the missing write stream 174.3 against 444. A probe in the workload run (`tests/rate_probe.sv`, specification, Measured limits) traces the missing stream to the partition's park of 8 write lookups: 5.6 in use, new lookups held for park room in about half the cycles, 23 of the 32 tracker entries waiting on their lookup; about 16 entries would be needed. The partial writes are held by the write-back queue (23.1 of 24 in use, each held 48 cycles against 45 planned) with TXREQ at 0.967 flits a cycle and idle in 3.5% of cycles; why both request sources are empty in those cycles was not traced. Neither limit was changed.
- Design faults. N2 (a B response before the tag commit of a line whose tag line was snooped away) is open in `doc/design_review.rst`. No failing test could be made for it: a sweep of a tag-line snoop across the window between a partial write's check and its commit, at round trips of 32 and 100 cycles, with a checked read and a checked partial write right after the B response, passed every check (the sweep is not committed). The pin's read stall and the lookup's overlay of pending tags appear to close the window at the AXI port; that the home sees new data before its tags stays a weakness.
- Mutants. Both draws pass. The partition's own draw leaves three survivors (`runs/mutants_iocb_tag.rst`): two that no test can see, and one that only costs macro reads. `iocb_tag_pin` is kept out of the draw, because Yosys's reading of its variable-offset part-select writes fails the unmutated bench in the mutant build.
- Exit test on final netlists. On the fifth pass's top with the partition's fifth pass (`scripts/netlist_checks.sh final`), the scan shift of all 17 chains and BIST of all 11 memories pass (BIST done at cycle 17,295), and the exit test fails at cycle 1,392, during the tagged traffic before the isolation, with `axi_bvalid` unknown. The fifth pass's synthesized top fails the same way, so no layout stage brings it in (`runs/exit_test_trace.rst`). Synthesis had folded the reset of 10 of the B queue's line counts into logic that reads q & ~q, which keeps the power-up value through reset in four-state simulation, and behind that the scan stitch drove `scan_out[8:0]` from data flops without reset. Synthesis now keeps every synchronous reset as a kit gate ahead of its flop (87,658 cells at the top against 85,858, 23,588 in the partition against 23,874), and the stitch drives each scan output through an AND2 with `test_mode`. The exit test passes on the fixed synthesis of both levels and on a copy of the fifth pass's final netlist patched with both kinds of gate. No layout has been built from the fixed flow, so the exit test on a final netlist of that flow, its timing and its placed counts are still open.
- The exit test starts from power-up unknowns and reset since change C1 in `doc/design_review.rst`, made after the freeze. From power-up the synthesized netlist had gone unknown on `axi_rvalid` in the reset test and on `axi_bvalid` in the exit test, through the unreset flags and counts of unused table entries, which synthesis does not keep behind their valid bits. With C1 the exit test passed on the synthesized netlists of commit 0802d6e (`scripts/netlist_checks.sh synth`): 10,265 cycles isolated with no always-on register or output unknown. The synthesis of the fifth pass, which also has the changes of commit 7531858, failed until the reset fix (item above). On the RTL of commit 0802d6e the bench passes (`signoff run signoff/iocb.toml --only bench,coverage`: 15 of 15 items, lines 99.6%, branches 99.2%), the mutant draw passes (`--only mutants`: 29 of 30, 17 of 20 in control; survivors 6, 92, 103 and 106 have no better test yet) and `tests/netlist_sim_catches.sh` sees all four broken netlists fail. A register that no traffic has loaded since power-up (6,020 at the isolation, 4,716 at the restore) is not judged, so an unknown value that reached such a register from the tag domain would not be seen; the earlier start from values loaded through the scan chains judged every register.
- The BIST fail flag of every memory wrapper has no reset and reads unknown from power-up until the first BIST run clears it. The comparator is also synthesized into the partition, so it was left unchanged.
- Repeated code. The hold repair with the delay cells freed (`repair_hold`), the session set-up of global routing and the ECO (`load_tree_checkpoint`) and the end-of-chain rule of scan stitching and scan ordering (`chain_end_off_synchronizer`) are now one proc each in `flow/common.tcl`. The tree stage uses the legalization retry of `flow/clock_pins.tcl`, and the catches tests of layout metrics and of the partition feed source `tests/case_runner.sh`. The merge was shown unchanged on the partition alone, on four threads. Its stages from scan stitching to global routing, rerun with the merged scripts, gave byte-identical databases up to the tree, an identical tree log, identical scan chain and congestion reports, and a global-route DEF identical to the unmerged flow's; the other logs differ only in thread counts and run times. The ECO, run from both versions on copies of one routed database, gave identical logs and byte-identical repaired databases. Both catches tests pass as before (13 and 11 cases). The retry's second pass, which no stage needed, was run from both versions on the tree's database with the first pass made to fail, and gave identical logs and DEF. The top and its dont_touch on the pass-through nets were not exercised. Still repeated: the two register-file wrappers (the RTL is frozen), the legalization steps that end placement repair and the tree stage, the one-line case runners of `tests/check_floorplan_catches.sh` and `tests/flat_timing_catches.sh`, and the opening lines of the two floorplan scripts. The other pairs that `duplicates` finds since commit 598ea85 are port lists, reset loops and print blocks of the same shape in the RTL and `tests/rate_probe.sv`, not logic written twice. The two enable templates of `flow/sync_reset_map.v` decode the cell type alike, and stay apart because they map to different flops.
- The tag-check latency misses its 5 cycles on both sides, because a read's lookup waits for the line's first CompData beat and a write's for its W beats and the tracker's match and allocation (IOCB specification, Tag check). Meeting it would need the lookup sent from the AXI address registers, with a result kept for every read position and dropped on a tag commit of the same tag line, which is a change of the read and write data flow that has not been made. Only lookups with no other request, snoop or tag-line request between their address and their result count as free of contention (134 reads and 48 writes over the bench), and the probe reads RTL signals by hierarchical name.
- CI takes about 30 minutes on four threads (commit 19ca6d4, on a clean clone with an empty HOME, beside other runs; 33 minutes at commit 753ae1b), over the 20 aimed at. The mutants are the longest step (1,467 s). Each test of the bench now runs in a process of its own, so that no C++ function of the built bench holds every test: with one process the bench's largest file had grown to 15.5 MB and took GCC 44 minutes at -Os, and now the largest is 1.2 MB and `scripts/bench.sh` builds and runs all twelve runs in about 3 minutes on four threads.
