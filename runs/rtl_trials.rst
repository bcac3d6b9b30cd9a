RTL changes for size, timing and rate
=====================================

These runs took the RTL from the trial netlist toward the clock and the rates. Figures after
placement are at the slow corner with ideal clocks, 5% OCV and 27 ps of uncertainty, before any
timing repair, so they are estimates.

Clock gates in synthesis
------------------------

ASAP7 flops have no enable pin, so every enabled flop bit cost a multiplexer. Synthesis now runs
Yosys's ``clockgate`` ahead of flop mapping, with ``ICGx1_ASAP7_75t_R`` on every group of four or
more flops that share a clock and an enable. The gates' test enables are tied low in synthesis and
moved to ``scan_en`` by the scan swap. A trial synthesis with 24 tracker entries and the hierarchy
flattened before mapping gave 65,670 cells at the top, 4% under the hierarchical run; the flow keeps
the hierarchy, so that cells and reports keep their unit.

============================== ============ ============ ============
Synthesis (commit)             ``iocb``     ``iocb_tag`` Flops, top
============================== ============ ============ ============
Without clock gates (c2dd665)  91,907       30,522       13,689
With clock gates (680feee)     72,784       25,995       13,689
============================== ============ ============ ============

About one ``INVx1`` follows each flop (10,051 at the top, 3,831 in the partition), because the
kit's flops without scan and with scan both give only QN. Moving the inversion to the flop's D
side would remove most of them but store every register inverted, which the register matching of
an equivalence proof would not follow, so it was not tried.

Placement of both levels at 680feee (``make THREADS=3 place``):

============ ======== ============ ============= ========== ==================
Level        Mode     Setup WNS    Setup TNS     Hold WNS   Global placement
============ ======== ============ ============= ========== ==================
``iocb_tag`` func     -257.6 ps    -39,432 ps    17.6 ps    105 s
``iocb``     tag_on   -517.6 ps    -219,977 ps   19.1 ps    752 s
``iocb``     tag_off  -517.6 ps    -93,466 ps    19.1 ps
``iocb``     shift    659.4 ps     0 ps          19.1 ps
============ ======== ============ ============= ========== ==================

The worst paths were the partition's ``tdat_ready`` and ``treq_ready`` inputs into
``u_lookup.park_ready``, and at the top ``u_axi_slave.ws_valid`` into ``u_tag`` and into the
tracker's queue-job arbiter.

Partition inputs and maintenance stage
--------------------------------------

The ready inputs now reach only the partition's output valid flop (one or two gates), the reset and
BIST controls are registered at the partition's edge, the maintenance stage reads its entries a
cycle early with one-hot ways, only the needed tag word of a macro read is kept, and one read of the
fill words is shared. The tag check stays at five cycles. Each of the partition's request and data
ports now carries at most one transfer every two cycles.

=============================== ============ ============
``iocb_tag`` after placement    680feee      736ea95
=============================== ============ ============
func setup WNS                  -257.6 ps    +18.6 ps
func setup TNS                  -39,432 ps   0 ps
shift setup WNS                 6,197.4 ps   6,613.8 ps
Cells in synthesis              25,977       23,477
=============================== ============ ============

The remaining worst classes, all 11 to 16 levels deep and within 40 ps of their limit, run from the
pin and drain entries into the pin table's mask, from the fill phase into the fill data, and from
the read pointer into the directory macro's enable.

Tracker arbitration and write-back faults
-----------------------------------------

Every arbiter's request-to-grant logic used to end in the entry states and in its own priority
register. The tracker now registers grants and check results, moves each arbiter's priority from a
registered taken flag, compares new lines from a register of their own, and grants the fetch,
request and queue-job ports without the downstream ready. Logic depth was counted with OpenSTA on
the synthesized top (slow corner, ideal clocks, partition removed): the deepest tracker path fell
from 24 to 19 levels, and tracker endpoints over 14 levels from 369 to 158. No path from
``u_regs.clamp_close`` or from an arbiter reaches ``entry_state`` any more.

Two faults of the write-back queue, found by the bench, were fixed and added to the pipeline model,
whose copy without each fix fails ("cancel from the owner", 20,922 states, and "SnpResp from a
bridge that holds the line", 33,960 states). A queue job's cancel flag was written at the grant but
read a stage later, so a cancel granted behind a waiting merge turned that merge into a cancel. A
SnpUnique that reached the pins just before a write-back's grant was decided four cycles later, so
the link now holds such a grant until earlier snoops are decided. The link also stops tracker
credit reservations while a tag beat waits for TXDAT, which closes fault N1.

With the measured rates below, ``TRACKER_ENTRIES`` stays at 32: 24 entries lose write rate.

======================================= ============ ============
Workload run, lines per kcycle          32 entries   24 entries
======================================= ============ ============
Reads                                   495.0        493.2
Full-line writes                        275.4        240.5
Tagged partial writes                   455.2        403.2
Synthesized cells, top                  72,576       68,787
======================================= ============ ============

Write rate
----------

The tracker's engine lost 292 of 2,000 cycles waiting for a write-buffer macro, and merges waited
for both buffers' macros at once. A write beat that meets an engine read is now held for a cycle
instead. That took full-line writes from 275.4 to 349.9 lines per kcycle and tagged partial writes
to 489.2. The rest of the loss lay in the partition: lookups that wait on a tag fill are parked,
and with 4 park entries the park filled at the start of each 256-byte block and the tracker ran out
of entries behind it. With 8 entries (commit 1294f0f) the workload run gives:

======================================= ========== ========== ==========
Workload run, lines per kcycle          680feee    3bd1e58    1294f0f
======================================= ========== ========== ==========
Reads                                   494.2      495.7      500.0
Full-line writes                        267.1      385.6      500.0
Tagged partial writes                   398.4      483.4      483.6
Missing write stream, writes            118.6      85.3       174.3
======================================= ========== ========== ==========

The 8-entry park added 1,296 cells to the partition (24,773 in synthesis). The missing write
stream stays under the 444 lines per kcycle that the plan derives, and is not traced.

Bench runs that still fail
--------------------------

At 1294f0f, ``cache`` and ``random +seed=2`` fail, and random seeds 3 to 20 fail 7 of 18. The first
errors fall into two classes. A tag-line snoop of a read's block arrives near the read's data and
before its tag lookup, takes the bridge's dirty tag line, and the lookup then returns the home's
older tags. A WriteBackFull or WriteUniqueFull of a line sent just after a ReadOnce of it commits
its tags before the read's lookup, so the read returns old data with new tags. The first error
of ``cache`` is a read that returns data older than the newest write with equal tags, which is not
traced yet. Which named runs fail moves with timing, so all three are listed as open.
