Sign-off of route 11
====================

Route 11 is the layout of release 1.5: the RTL with the power measures of the
specification (section Power), laid out anew by ``make final`` at commit
a033e7e at eight threads in the 1.1 outline, with route 10's pins and SRAM
places. Its hand-off views were written by ``make views`` (commit 9c5fb57),
and ``signoff run signoff/sicd.toml --record`` ran on that commit in the
project's folder, with ``build`` linked to the build of route 11. It took
2,230 s and gave SIGNOFF PASS with 30 checks, and wrote route 11's figures
into ``runs/signoff.csv``. The report's lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  design       14 of 14 items passed, 106 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 124 s
    PASS  bench        15 of 15 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 444 s
    PASS  parasitics   3 of 3 items passed, 693 s
    PASS  electrical   13 of 13 items passed, 693 s
    PASS  placement    4 of 4 items passed, 716 s
    PASS  slack        36 of 36 items passed, 725 s
    PASS  corners      11 of 11 items passed, 726 s
    PASS  grid         7 of 7 items passed, 832 s
    PASS  lvs          7 of 7 items passed, 943 s
    PASS  crossings    3 of 3 items passed, 1033 s
    PASS  rtl          7 of 7 items passed, 1431 s
    PASS  power        3 of 3 items passed, 1587 s
    PASS  exceptions   3 of 3 items passed, 1707 s
    PASS  constrained  19 of 19 items passed, 1708 s
    PASS  clocks       10 of 10 items passed, 1709 s
    PASS  sdc          20 of 20 items passed, 1710 s
    PASS  gatesim      24 of 24 items passed, 1740 s
    PASS  macros       15 of 15 items passed, 1839 s
    PASS  routing      6 of 6 items passed, 1990 s
    PASS  ir           2 of 2 items passed, 2101 s
    PASS  drc          3 of 3 items passed, 2189 s
    PASS  mutants      2 of 2 items passed, 2228 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 217 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sicd: 30 passed; not applicable: frozen, antenna, levels, record

The three mutants that survive are 26, 94 and 101 of release 1.4's list.
Mutant 16 was not drawn again.

Figures
-------

==================================  ============  ============
Figure                              Route 10      Route 11
==================================  ============  ============
Worst setup slack, SS               +45.6 ps      +17.4 ps
Worst hold slack, FF, TT, SS        +0.85, +3.2,  +4.3, +9.9,
                                    +4.1 ps       +17.1 ps
Clock insertion at SS, skew         239.5, 50.2   279.5, 44.3
Port register skew                  25.2 ps       20.7 ps
Cells, functional and spare         49,587, 1,940 49,931, 1,940
Cell area                           8,970 um2     9,021 um2
Wire length                         442,625 um    446,848 um
Hold buffers                        577           685
Clock tree buffers                  552           537
Power at SS, workload run           69.05 mW      43.01 mW
Static drop                         1.06%         0.76%
Line and branch coverage            99.2, 97.7%   99.3, 97.8%
Mutants, all and control            28/30, 18/20  29/30, 18/20
==================================  ============  ============

The hold aim of 2.5 ps in the post-route ECO stage had nothing to do on
route 11: the extracted wires read +4.4 ps at FF in both modes before the
ECO, so both rounds left the routed database as it was. Of the 685 hold
buffers, 683 came in behind the clock tree. The tree stage hung each SRAM
gate on a trunk net or a near one, and every SRAM clock lands 13.1 to 61.0 ps
before the registers' mean at FF (bank 7 the latest).

The setup slack is what the RVT recovery left: it stops each path at 10 ps
at global routing, and the extracted wires gave +11.0 ps in the flow and
+17.4 ps at sign-off. The worst paths at sign-off end in the despreader
loop's vectoring registers (``u_desp.u_loop.vector_a[15]``, +17.4 ps) and an
engine's partial sum (+20.7 ps). The drop is lower than route 10's because the SRAMs'
clock power, which the drop analysis counts at the views' figures beside the
limits' estimates, is gone.

The project's own checks pass on route 11 (``make checks``): 16 chains over
12,250 flops, 765 to 767 a chain; the reset check on both netlists; SLVT
5.0% of all 51,871 cells; the stall path at +190.8 ps at SS with no
exception; every functional cell within 18.7 um of a complete spare
cluster; the standalone SDC within 0.001 ps on 1,686 port endpoints.

What was not run
----------------

The power figures at TT and on the real-rate run come from ``--only power``
runs of ``signoff/sicd_realrate.toml`` (route 11 power record), not from this
run. The release run with ``--release`` is recorded apart.
