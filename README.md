# IOCB

The IOCB is the memory-tagging I/O coherency bridge of a mobile SoC, one for each I/O cluster. It takes AXI4 traffic from the I/O fabric with 4-bit allocation tags on every 16-byte granule, checks device tags against the allocation tags held in memory, merges byte-masked partial writes into the fetched line and its tags, and issues credited CHI-style traffic to the coherent interconnect. The tag engine (`iocb_tag`) is a hardened partition on its own supply, VDD_TAG, which the SoC removes when software runs without tagging; the bridge then carries untagged traffic. A 288-bit display bus passes through in exactly two cycles, and a register ring node on `ring_clk` runs the tag power sequence and a march BIST of all 11 SRAM macros. The target is ASAP7 at 1.1 GHz (clk 0.909 ns at SS, 0.63 V, 100 C).

![Top level after its clock tree](runs/iocb_cts.png)

The picture is the top level after its clock tree, in the layout pass at commit c30b25e, drawn by `scripts/layout_picture.py`: the partition is the pale block in the east third, the buffer macros are dark, and cells are coloured by unit (grey for buffers, taps and cells outside a named unit, among them about 17,000 hold buffers).

## State

The design is not signed off. The RTL passes every bench run and reaches the read and write rates, both levels are placed within the clock with ideal clocks, and the partition has a clock tree and a detailed route with router markers left. The top stops at global routing, whose overflow is too high, and neither level has a clean route or a whole sign-off that passes. RTL freeze is not declared. Every miss is listed below and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read lines per kcycle, round trip 32 | at least 500 | 500.0 | bench `+test=workload` at commit 70213d7, `runs/rtl_trials.rst` |
| Write lines per kcycle, round trip 32 | at least 500 | 500.0 | bench `+test=workload` at commit 70213d7 |
| Tagged partial writes per kcycle | 500 (plan) | 483.6 | bench `+test=workload` at commit 70213d7 |
| Bench runs passing | 11 of 11 | 11 of 11 | `signoff run signoff/iocb.toml --only bench` at commit 70213d7 |
| Line and branch coverage | at least 90% each | lines 99.5%, branches 99.1% (top), lines 99.5%, branches 99.4% (partition) | `signoff run --only coverage` at commit 70213d7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in control | CI run at commit 18021b8 (top's bench, both levels) |
| Synthesized cells, top level | plan 34,000 placed, ceiling 68,000 | 85,036 | synthesis at commit 70213d7 (73,530 at c30b25e) |
| Synthesized cells, partition | plan 14,000 placed, ceiling 28,000 | 24,773 | synthesis at commit c30b25e |
| Setup WNS after placement and repair, ideal clocks | about -45 ps | `iocb_tag` func +13.0 ps, `iocb` tag_on -21.9 ps | layout pass at c30b25e, `runs/backend.rst` |
| Setup and hold WNS after global routing, `iocb_tag` func | 0 ps | -47.2 ps and +0.3 ps | layout pass at c30b25e |
| Global routing overflow | 0 | `iocb_tag` 17 edges before repair (the incremental route after repair prints no total), `iocb` 393 edges (stopped) | layout pass at c30b25e |
| Router markers after detailed routing, `iocb_tag` | 0 | 1,047 after 5 passes (14,964, 4,981, 4,621, 1,275, 1,047) | layout pass at c30b25e |
| Whole sign-off, `iocb_tag` | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass (bench, coverage, equiv, rtl, crossings, power 39.8 mW, IR 0.26%, constrained, sdc and more), 10 fail | `signoff run signoff/iocb_tag.toml` on the layout of commit c30b25e, `runs/signoff_iocb_tag.txt` |
| Tag-check latency | at most 5 cycles | 5 (unit bench of the partition) | not yet measured at the top |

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
| `bash .ci/run` | The test command that CI runs: the lock, design, bench and coverage checks of both levels, the flow through detailed placement and scan stitching of `iocb` on an early abstract of `iocb_tag`, mutants, early sign-off of both levels, and the floorplan check with its test on bad inputs |
| `make synth`, `make place`, `make route` | Synthesis, placement, and the clock tree, routing, fill and GDS of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off of each (partition first), then `scripts/netlist_checks.sh final`; outside CI |
| `make ci-flow`, `make test-flow` | What CI runs of the flow, and the floorplan check's test on broken inputs |
| `make outline-area` | Rewrites `flow/outline_area.tcl`, the frozen synthesis areas that size the outline |
| `scripts/bench.sh [DIR] [TEST...]` | Builds the testbench as the sign-off builds it and runs some or all of its tests |
| `scripts/netlist_checks.sh STAGE` | The scan shift simulation of every chain, the four-state reset and exit tests, and BIST, on the netlists of a stage; `tests/scan_shift_catches.sh` and `tests/netlist_sim_catches.sh` show each failing on broken netlists |
| `make flat-timing` | Setup and hold of both levels timed flat in `sta` from the final netlists and SPEFs, in every mode and corner, into `build/flat/final/summary.txt` (outside CI); `tests/flat_timing_catches.sh` shows it failing on broken inputs |
| `make layout-metrics` | The SLVT share, placed cells against plan and ceiling, utilisation, clock insertion delay and skew of each level's final database (outside CI); `tests/layout_metrics_catches.sh` shows it failing on broken inputs |
| `make model` | Both Murphi models (outside CI) |

CI runs the partition's early sign-off on its synthesized netlist, since CI takes the partition only as far as its stitched global placement, which is not legalized. CI also draws the mutants with the top's bench, which holds both levels.

## Open items

- Routing. The partition's detailed route is bounded at four iterations and leaves 1,047 router markers after five passes, still falling. After the second pass 43% of them lay within 5 um of its west pin edge, where cells fill 75% of the rows (hold buffers, port buffers and scan flops). The top stops at global routing with 393 overflowed edges, most of them in the gap between the write buffer's two data macros and on M4 and M6. Neither level has a clean route, so the top has no GDS and no whole sign-off.
- Hold buffers. The trees took 4,444 hold buffers in the partition and 17,250 at the top, most of them on scan links between flops on different clock leaf nets. A stitch ordered by leaf net, and the kit's delay cells for hold repair, are the next steps (`runs/backend.rst`).
- Timing after the clock tree. The top's setup is -435.5 ps after its tree (setup is repaired only at placement there), and its partition clock pin arrives 64 ps short of its lead. The partition's setup is -47.2 ps after global routing.
- The layout pass is on the RTL of commit c30b25e. The read-buffer and link fixes of commit 70213d7 came after it and grew the top to 85,036 synthesized cells, so the top must be placed again.
- Mutants. The top's draw over both levels passes in CI (29 of 30, control 17 of 20), but the partition's own draw catches 20 of 30. `iocb_tag_pin` is kept out of the draw, because Yosys's reading of its variable-offset part-select writes fails the unmutated bench in the mutant build.
- The partition's whole sign-off fails gatesim (the final netlist's runs, not repeated since assertions before reset and the power run's test-mode step were fixed, `runs/gatesim_reset.rst`), structure (tied and unread port bits), routing, drc and lvs (the router's markers), slack (setup -71.9 ps, hold -4.0 ps), clocks (slew 127.7 ps against 60) and electrical (slew). `runs/signoff.csv` is not recorded.
- Cell counts. Both levels stay well over their plan (top 85,036 synthesized against 34,000 placed, partition 24,773 against 14,000). About one inverter follows each flop, since the kit's scan flops give only QN.
- Rates. Tagged partial writes reach 483.6 lines per kcycle against the plan's 500, and the missing write stream 174.3 against 444. Neither is traced.
- Design faults. N2 (a B response before the tag commit of a line whose tag line was snooped away) is open in `doc/design_review.rst`.
- Not run. Flat timing of both levels in `sta`, the top's power and IR analysis, the netlist checks on final netlists (they pass on the stitched netlists), and the partition's views written from its routed database (they come from its clock-tree stage). RTL freeze is not declared.
- The exit test starts from a state loaded through the scan chains, not from power-up unknowns, from which the synthesized netlist goes unknown on `axi_bvalid` (gate-level pessimism on an unqualified tracker register).
- The two register-file wrappers differ only in size and are not merged.
