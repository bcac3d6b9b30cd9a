Back end of both levels
=======================

These runs took the partition and the top from detailed placement through timing repair,
the clock tree, global and detailed routing, fill and GDS. Timing is at SS with 5% OCV,
10% on the fakeram views, 27 ps of setup and 8 ps of hold uncertainty, from the flow's own
sessions, so every figure is an estimate until sign-off extracts it. The top's figures
rest on the partition's abstract.

Repair at placement
-------------------

Placement alone left the partition at -258 ps and the top at -359 ps with ideal clocks.
``repair_timing`` with the SDC, SLVT allowed, closed the partition in 22 s and left the top
at -83 ps in 81 s, nearly all of it by Vt swaps::

    iocb_tag   final |  1 |  206 |  2 | 0 |  4 | +0.0% |   2.572 | ... | u_ctrl.fill_tline\[232\]
    iocb       final |  9 |  877 | 22 | 3 | 17 | +0.0% | -83.111 | ... | scan_out[11]

The top's first repair stopped on a clamp gate::

    [ERROR ODB-0370] Attempt to disconnect term B of dont_touch instance u_iso.u_and.g_bit\[242\].u_clamp_and

Repair now releases the clamp gates, and puts each back on the cell that the RTL
instantiates, with ``dont_touch``, before legalization.

Macro clocks
------------

The tree builder puts every macro and clock gate on a tree of its own and balances it
against the registers' tree. The flow takes the SRAM and register-file clock pins off the
clock net before the tree is built. Afterwards each macro gets a buffer of its own beside
its clock pins, and that buffer is hung on the register tree at the net whose nearest sink
has the arrival wanted, 40 ps ahead of the registers' mean.

The first two attempts hung the macro pin itself, judged by the arrival at the chosen net's
driver, and missed by up to 118 ps, because the new branch and the macro's 25 fF pin delay
the whole net::

    cts: u_dir.u_ram/clk   arrival  446.0 ps, -117.8 ps ahead of the registers' mean (40.0 asked)

With a buffer per macro and four rounds, each correcting its target by the delay measured
from the chosen sink to the macro pin, the partition's macros ended within 4.4 ps::

    cts: mean register clock arrival 328.1 ps
    cts: u_dir.u_ram/clk   arrival  288.6 ps,  39.6 ps ahead of the registers' mean (40.0 asked)
    cts: u_way3.u_ram/clk  arrival  292.6 ps,  35.6 ps ahead of the registers' mean (40.0 asked)

At the top the same rounds left the six macros 9 to 34 ps ahead of a mean of 498 ps, since
the rounds look no further than 120 um for an early enough net.

The partition's clock reaches the top through ``u_tag_clock_gate``. Its abstract carries
the partition's tree as min and max clock-tree paths on ``clk`` (184 and 256 ps from the
placed tree), which ``write_timing_model`` writes itself. The top hangs the gate, resized
to ICGx5 to drive the partition's 20 fF root buffer, so that ``u_tag/clk`` leads the top's
registers by their midpoint::

    cts: u_tag/clk         arrival  285.1 ps, 213.3 ps ahead of the registers' mean (219.9 asked)

Clock gates
-----------

The register tree itself spread the partition's registers over 306 to 350 ps, gated and
free alike. Its clock gates sit a subtree ahead of their registers, about 160 ps, which
their enable paths pay for: after the tree the partition's worst path ended on a gate's
``ENA`` at -192 ps, and repair left -58 ps there.

A trial took the gates off the tree too, resized them to ICGx5 and let each drive its
registers directly. The gated registers then arrived 45 to 167 ps after the free ones,
since one gate cannot drive 35 to 71 registers fast enough, and the rounds diverged
(worst 695 ps off). The flow keeps the builder's subtrees.

Global routing
--------------

With 0.45 of M2, 0.35 of M3 and 0.25 of the other layers held back, the partition's global
router went on through repeated rounds of extra iterations for over ten minutes, and with
0.25 on every layer for eleven, so both were stopped. Its overflow lies at the west edge,
where about 1,300 pins stand on every second M4 track (congestion report, x from 2.3 to
3.4 um). With 0.15, and 0.2 on M2, it finished in 67 s::

    M2              273716        110468           40.36%             3 /  0 / 19
    M4              291820         74667           25.59%             3 /  0 / 32
    M5              262786         93355           35.53%             0 /  1 /  5
    Total          1193191        496739           41.63%             6 /  1 / 56

The 56 overflowed edges are left to the detailed router. The incremental route after
repair then looped the same way, so it also runs with ``-allow_congestion``.

Detached buffer at the top
--------------------------

The top's first tree failed legalization::

    [INFO DPL-0035]  clkbuf_leaf_56_clk
    [ERROR DPL-0036] Detailed placement failed.

The tree builder had dropped a leaf buffer over a block, out of the legalizer's reach. The
flow now moves any cell that lies over a macro or the partition just past the block's
nearest edge before legalizing the tree.

Restart by content
------------------

Each stage depends on a stamp of every source file's hash under ``build/stamps``, which is
rewritten only when the hash changes. A fresh checkout over an old ``build/`` reran
nothing (``make`` with every file touched and OPENROAD set to ``false`` ran no stage),
built. The top's floorplan follows the partition's LEF the same way, so the partition's
routing leaves the top's placement standing. That LEF first changed with every Vt swap in
the partition (its SLVT implant appeared after repair), so the abstract now drops the
threshold implant layers, which the top does not route on. The top was placed once more
with that LEF.
