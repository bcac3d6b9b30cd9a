# IOCB

The IOCB is the memory-tagging I/O coherency bridge of a mobile SoC, one for each I/O cluster. It takes AXI4 traffic from the I/O fabric with 4-bit allocation tags on every 16-byte granule, checks device tags against the allocation tags held in memory, merges byte-masked partial writes into the fetched line and its tags, and issues credited CHI-style traffic to the coherent interconnect. The tag engine (`iocb_tag`) is a hardened partition on its own supply, VDD_TAG, which the SoC removes when software runs without tagging; the bridge then carries untagged traffic. A 288-bit display bus passes through in exactly two cycles, and a register ring node on `ring_clk` runs the tag power sequence and a march BIST of all 11 SRAM macros. The target is ASAP7 at 1.1 GHz (clk 0.909 ns at SS, 0.63 V, 100 C).

![Top level after detailed placement](runs/iocb_place_detail.png)

The picture is the top level after detailed placement in the CI run at commit c2dd665, drawn by `scripts/layout_picture.py`: the partition is the pale block in the east third, the buffer macros are dark, and cells are coloured by unit (grey for buffers, taps and cells outside a named unit).

## State

The design is not signed off. Both levels synthesize at full size and place, and the testbench runs on the integrated RTL, but several bench runs fail, the design is far over its planned size, and placed timing misses the clock. No clock tree, routing or GDS exists yet. Every miss is listed below and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read lines per kcycle, round trip 32 | at least 500 | 494.2 | bench `+test=workload` at commit 56da223, `runs/trial_bench.rst` |
| Write lines per kcycle, round trip 32 | at least 500 | 267.1 | bench `+test=workload` at commit 56da223, `runs/trial_bench.rst` |
| Tagged partial writes per kcycle | 500 | 398.4 | bench `+test=workload` at commit 56da223, `runs/trial_bench.rst` |
| Bench runs passing | 11 of 11 | 7 of 11 | CI run at commit 56da223, `runs/trial_bench.rst` |
| Synthesized cells, top level | plan 34,000 (placed) | 91,907 | CI run at commit c2dd665, `runs/runs.rst` |
| Synthesized cells, partition | plan 14,000 (placed) | 30,522 | CI run at commit c2dd665, `runs/runs.rst` |
| Setup WNS after placement, `iocb_tag` func | about -45 ps | -307.9 ps | flow trial `make place` on the tracker's shortened paths (commit not recorded), `runs/flow_trials.rst` |
| Setup WNS after detailed placement, `iocb` tag_on | about -45 ps | -429.4 ps (tag_off -429.4, shift +535.9) | CI run at commit c2dd665, `runs/runs.rst` |
| Tag-check latency | at most 5 cycles | 5 (unit bench of the partition) | not yet measured at the top |
| SLVT share, IR drop, skew, utilisation | see `signoff/*.limits.toml` | not measured | |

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
| `bash .ci/run` | The test command that CI runs: the lock, design and bench checks of both levels, the flow through detailed placement of `iocb` on an early abstract of `iocb_tag`, early sign-off of both levels, and the floorplan check's test on bad inputs |
| `make synth`, `make place` | Synthesis and placement of both levels |
| `make ci-flow` | What CI runs of the flow |
| `model/run_models.sh` | Both Murphi models (outside CI) |
| `signoff run signoff/iocb.toml --only bench` | The bench on the RTL |

CI runs the partition's early sign-off on its synthesized netlist, since CI takes the partition only as far as its grid and taps. Mutants join CI once every bench run passes, and coverage at RTL freeze.

## Open items

- Bench runs `power`, `resets`, `cache` and `random +seed=1` fail: a write-back queue entry cancels a write-back that no snoop took, an owned partial-write line is answered with SnpResp, and one checked read in the set-conflict stream sees old tags.
- The full-line write rate is 267.1 lines per kcycle and the tagged partial-write rate 398.4, against 500.
- The partition's level runs the workload alone; its other cases are covered where it stands in the top's bench.
- Open design faults N1 (tag beats can wait behind a full-rate write stream on TXDAT) and N2 (a B response can come before the tag commit of a line whose tag line was snooped away), in `doc/design_review.rst`.
- Both levels are two to three times their planned cell count: the tracker, the read buffer and the tag control hold most of it.
- Placed timing misses the clock at both levels in the functional modes (top -429.4 ps, partition -307.9 ps).
- No clock tree, routing, GDS, scan stitching, power or IR analysis yet.
