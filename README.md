# IOCB

The IOCB is the memory-tagging I/O coherency bridge of a mobile SoC, one for each I/O cluster. It takes AXI4 traffic from the I/O fabric with 4-bit allocation tags on every 16-byte granule, checks device tags against the allocation tags held in memory, merges byte-masked partial writes into the fetched line and its tags, and issues credited CHI-style traffic to the coherent interconnect. The tag engine (`iocb_tag`) is a hardened partition on its own supply, VDD_TAG, which the SoC removes when software runs without tagging; the bridge then carries untagged traffic. A 288-bit display bus passes through in exactly two cycles, and a register ring node on `ring_clk` runs the tag power sequence and a march BIST of all 11 SRAM macros. The target is ASAP7 at 1.1 GHz (clk 0.909 ns at SS, 0.63 V, 100 C).

![Top level after its clock tree](runs/iocb_cts.png)

The picture is the top level after its clock tree, in the layout pass at commit c30b25e, drawn by `scripts/layout_picture.py`: the partition is the pale block in the east third, the buffer macros are dark, and cells are coloured by unit (grey for buffers, taps and cells outside a named unit, among them about 17,000 hold buffers).

![Partition after routing and fill](runs/iocb_tag_final.png)

The second picture is `iocb_tag` after routing and fill in the second layout pass (RTL of commit 2b0f782), drawn by the same script: the five tag macros are dark, with the pin edge on the west side.

## State

The design is not signed off. The RTL passes every bench run and reaches the read and write rates. The partition is routed with no router marker, reaches GDS, and passes its whole sign-off except timing, clock and data slew, the mutants of its own draw and the record. The top overflows at global routing (1,901 edges at the write buffer's macro pocket) and has no GDS and no whole sign-off. RTL freeze is not declared. Every miss is listed below and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read lines per kcycle, round trip 32 | at least 500 | 500.0 | bench `+test=workload` at commit 70213d7, `runs/rtl_trials.rst` |
| Write lines per kcycle, round trip 32 | at least 500 | 500.0 | bench `+test=workload` at commit 70213d7 |
| Tagged partial writes per kcycle | 500 (plan) | 483.6 | bench `+test=workload` at commit 70213d7 |
| Bench runs passing | 11 of 11 | 11 of 11 | whole sign-off of `iocb_tag`, second layout pass, `runs/signoff_iocb_tag.txt` |
| Line and branch coverage | at least 90% each | lines 99.5%, branches 99.1% (top, commit 70213d7), lines 99.7%, branches 99.7% (partition) | `signoff run --only coverage`; the partition's from its whole sign-off, second layout pass |
| Mutants caught | 26 of 30, 14 of 20 in control | top's draw 29 of 30, 17 of 20 in control; partition's draw 27 of 30, 20 of 20 in control | `signoff run --only mutants` of each level on the bench of commit 3aebcdc, `runs/mutants_iocb_tag.rst` |
| Synthesized cells, top level | plan 34,000 placed, ceiling 68,000 | 85,036 | synthesis at commit 70213d7 (73,530 at c30b25e) |
| Placed cells, partition | plan 14,000, ceiling 28,000 | 27,911 (24,768 synthesized) | second layout pass, `scripts/layout_metrics.tcl` and sign-off |
| Setup WNS after placement and repair, ideal clocks | about -45 ps | `iocb_tag` func +13.0 ps, `iocb` tag_on -21.9 ps | layout pass at c30b25e, `runs/backend.rst` |
| Setup and hold WNS, `iocb_tag` func, extracted | 0 ps | -87.6 ps at SS and -4.8 ps at FF | whole sign-off of `iocb_tag`, second layout pass |
| Global routing overflow | 0 | `iocb_tag` 0 edges, `iocb` 1,901 edges | second layout pass, `runs/backend.rst` |
| Router markers after detailed routing, `iocb_tag` | 0 | 0 after 9 passes (12,497 after the first) | second layout pass |
| Hold buffers at the clock tree | | `iocb_tag` 1,205, `iocb` 3,292 (4,444 and 17,250 in the pass at c30b25e) | second layout pass, scan chains ordered by clock leaf |
| Whole sign-off, `iocb_tag` | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (routing, drc, lvs, structure, gatesim, bench, coverage, equiv, rtl, crossings, power 39.5 mW, IR 0.27% and more); slack, clocks, electrical, mutants (20 of 30 on the bench of that run) and record are open; five failed only on pending rows that nothing failed under any more, which are now removed | `signoff run signoff/iocb_tag.toml` on the second layout pass, `runs/signoff_iocb_tag.txt` |
| Tag-check latency | at most 5 cycles | 5 (unit bench of the partition) | not yet measured at the top |

## RTL freeze

RTL freeze is declared at commit befcc1e. Both levels' layouts in the third layout pass are built from its RTL: their netlists were synthesized from the RTL of commit 2b0f782, and befcc1e adds only assertion guards, which synthesis drops. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Reports that already call for RTL changes, and are open at the freeze: the top's cell count over its ceiling, the tagged partial-write and missing-write rates under the plan, and design fault N2 (see Open items).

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

- Top routing. The top overflows at global routing on 1,901 edges, 784 of them in the 20 um square at (120, 100) um, the pocket west of the write buffer's two data macros that the read-buffer column closes. A soft blockage over the gap between those macros made it worse (1,798 edges, with 2,000 fewer cells at that stage). The floorplan of that corner is the next change. A run that went on past the overflow was stopped in hold repair at global routing (2,069 endpoints, worst -156.5 ps). The top therefore has no GDS, no whole sign-off, no power and IR analysis, and no flat timing with the partition, and the netlist checks have not run on final netlists.
- Partition views. Until the second pass the views written from a routed database carried no wires, since the timer read no SPEF after extraction, so their clock-tree paths read 97 to 182 ps at SS against the 312 ps latency that the sign-off reads. `flow/iocb_tag/abstract.tcl` now reads the SPEF back. The top's tree in the second pass was hung by the views without wires, so the partition's registers see the clock later than the top's.
- Timing. The partition misses setup by 87.6 ps at SS and hold by 4.8 ps at FF, and breaks the 60 ps clock slew (115.2 ps) and the 0.32 ns data slew (63 pins at SS). The top's setup after its tree is -358.4 ps (it repairs setup only at placement).
- Mutants. Both draws pass. The partition's own draw leaves three survivors (`runs/mutants_iocb_tag.rst`): two that no test can see, and one that only costs macro reads. `iocb_tag_pin` is kept out of the draw, because Yosys's reading of its variable-offset part-select writes fails the unmutated bench in the mutant build.
- `runs/signoff.csv` is not recorded, since no level is clean yet.
- Cell counts. Both levels stay well over their plan (top 85,036 synthesized and 93,918 placed at its tree, over the ceiling of 68,000, against 34,000; partition 27,911 placed against 14,000, within its ceiling of 28,000). About one inverter follows each flop, since the kit's scan flops give only QN.
- Rates. Tagged partial writes reach 483.6 lines per kcycle against the plan's 500, and the missing write stream 174.3 against 444. Neither is traced.
- Design faults. N2 (a B response before the tag commit of a line whose tag line was snooped away) is open in `doc/design_review.rst`.
- The exit test starts from a state loaded through the scan chains, not from power-up unknowns, from which the synthesized netlist goes unknown on `axi_bvalid` (gate-level pessimism on an unqualified tracker register).
- The two register-file wrappers differ only in size and are not merged.
