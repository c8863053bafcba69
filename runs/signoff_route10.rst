Route 10: the base layout of release 1.3
========================================

Route 10 is the block laid out anew from release 1.2's design, with ECO 1's
RTL folded into ``rtl/`` (commit bd7f441), in the 1.1 outline with route 9's
macros and pins, and with spare cells for a later metal-only fix
(specification, section Spare cells). It was built by ``make final`` in
``build/flow/run`` from commit e1bd395. The synthesized netlist has the
checksum of release 1.2's ECO reference netlist (``eco/README.rst``), so the
layout starts from exactly the logic that release 1.2 signed off.

What changed against route 9
----------------------------

Pins
    The pin placer put 107 of the 208 signal pins elsewhere for the folded
    netlist (a first layout of it without spares, from commit b6b467d,
    compared with route 9's DEF). The pins had been frozen with the outline,
    so the floorplan now places them from a table that
    ``flow/freeze_pins.py`` wrote from release 1.2's abstract
    (``flow/pins.tcl``, commit c05ed36). The floorplan's pins equal route
    9's, and route 10's abstract equals release 1.2's byte for byte.

Spare cells
    A spare stage between the scan stitch and the last global placement
    (``flow/spares.tcl``). The scan reorder's removal of idle buffers had to
    leave the spares alone: on the first trial it tried to remove a spare
    inverter, whose output is open, and the don't-touch mark stopped it
    (``ODB-0362 Attempt to destroy dont_touch instance spare_c00_inv1``).
    The clock tree's list of gates also leaves the spare clock gate out,
    since its output has no net.

Clock structure and repair
    Unchanged. Two tries at the hold buffers (below) were dropped, as they
    changed nothing.

Trials
------

The first spare layout (trial 1, commit 241b6be with the pin table) had 84
clusters on a 20 um grid and a reach of 25 um. The review of the plan
(design review R32 to R34) found the reach too long for a fix of three gate
levels and the mix short of AO32, and route 10 has 97 clusters on an 18 um
grid, a reach of 20 um and the second AO32.

Its first build (commit 7cd4d64) named each tie net after its tie cell. The
written netlist then declared a wire and a cell of the same name, and the
sign-off command's netlist reader stopped, so ``rtl``, ``structure`` and
``crossings`` failed at once::

    ERROR: Cannot add cell `\spare_c00_tie_lo' because a signal with the same name was already created

The tie nets are now named ``spare_<cluster>_low`` (commit e1bd395). The
rebuild from the spare stage gave the same placement, the same summary
figures and hand-off views equal to the first build's.

.. list-table:: Flow figures (``final.summary``, extracted wires)
   :header-rows: 1

   * - Figure
     - Route 9 (release 1.2 run)
     - Folded RTL, no spares (b6b467d)
     - Trial 1, 84 clusters
     - Route 10, 97 clusters
   * - Functional cells, spare cells
     - 49,821, 0
     - 49,590, 0
     - 50,467, 1,680
     - 49,587, 1,940
   * - Hold buffers after the tree, final
     - 396, 411
     - 372, 563
     - 719, 1,088
     - 576, 577
   * - Setup WNS at SS
     - +33.1 ps
     - +26.4 ps
     - +38.3 ps
     - +40.8 ps
   * - Hold WNS at FF
     - +0.7 ps
     - 0.0 ps
     - +2.9 ps
     - +0.3 ps
   * - Register arrival spread at SS
     - 140.4 ps
     - 104.4 ps
     - 140.6 ps
     - 134.6 ps

Route 10's flow took 585 s from synthesis to the final reports, by the stage
times of its first build (the rebuild started at the spare stage).

Sign-off
--------

The whole sign-off run, with ``--record``, went to ``build/signoff/sicd``
and ended::

    PASS  lvs          7 of 7 items passed, 652 s
    PASS  gatesim      24 of 24 items passed, 762 s
    PASS  drc          3 of 3 items passed, 1310 s
    PASS  ir           2 of 2 items passed, 1395 s
    PASS  faults       2 of 2 items passed, 157 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sicd: 30 passed; not applicable: frozen, antenna, levels, record

The gate-level runs passed from all four starts on both netlists, and
``equiv``, ``structure`` and ``crossings`` passed with the spare flops and
clock gates in the netlist. The spare flops' clocks are tied low, and the
``constrained`` check passed with them.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Route 9 (release 1.2)
     - Route 10
   * - Setup WNS, SS
     - +39.1 ps
     - +45.6 ps
   * - Hold WNS, FF, TT, SS (both modes)
     - +2.2, +6.3, +12.0 ps
     - +0.85, +3.2, +4.1 ps
   * - Clock latency, skew, port skew at SS
     - 257.6, 42.2, 26.3 ps
     - 239.5, 50.2, 25.2 ps
   * - Placed cells (functional, spare)
     - 49,821 (49,821, 0)
     - 51,527 (49,587, 1,940)
   * - Cell area
     - 8,798 um2
     - 8,970 um2, 213.6 um2 of it spares
   * - Power at SS (all, SRAMs, logic), IR drop
     - 69.3, 55.4, 13.9 mW, 1.06%
     - 69.1, 55.4, 13.6 mW, 1.06%
   * - Coverage, mutants (all, control)
     - 99.2%, 97.7%; 29 of 30, 18 of 20
     - 99.2%, 97.7%; 28 of 30, 18 of 20
   * - DRC, LVS
     - clean
     - clean

Route 9's mutant figure is from the release 1.2 run on release 1.1's RTL.
On the folded RTL the mutants check catches 28 of 30, as it did on ECO 1's
patched RTL in release 1.2 (the survivors are listed in the testbench
description). Hold at FF is 1.35 ps lower than on route 9, because repair
stops at zero on sign-off's reading.

Own checks
----------

``make checks`` on route 10, and ``make checks-faults``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 16 chains, 765 to 767 flops, all 12,250 functional flops shift
   * - Reset, synthesized and final netlist
     - pass, pass
   * - SLVT share
     - 5.1% of 51,527 cells, 5.3% of 49,587 functional cells
   * - Stall path
     - no multicycle exception; worst setup slack +290.8 ps at SS
   * - Floorplan check on the routed DEF
     - all passed, spare figures above
   * - Hand-off SDC check
     - 1,686 endpoints, 0.001 ps at most
   * - Bad inputs (``make checks-faults``)
     - every bad input failed its check: a mirrored bank, a signal wire on M8, an untied spare input, a moved spare, a cut chain, a cut reset, all cells SLVT, a third of the period with a multicycle stall, and a hand-off budget 5 ps longer

Spare figures
-------------

The floorplan check on the routed DEF (``make check-floorplan``)::

    pass: every one of 49587 functional cells within 18.6 um of a complete spare cluster (reach 20 um, farthest output12389)
    pass: spares: 97 complete clusters, 1940 cells, 213.6 um2 (0.57 points of core utilization); AND2x2 97, AO21x1 97, AO32x1 194, AOI21x1 97, AOI22x1 97, BUFx4 97, ICGx1 97, INVx1 388, NAND2x1 97, NOR2x1 97, OAI21x1 97, OR2x2 97, SDFHx1 97, TIEHIx1 97, TIELOx1 97, XNOR2x2 97

Every spare stands where the spare stage put it, with its master and
orientation, and every spare input is on its cluster's tie net. The
utilization at the freeze is 55.7% (synthesized cells and SRAMs), and the
spares add 0.57 points. The SLVT share is 5.1% of all 51,527 cells and 5.3%
of the 49,587 functional cells (``make check-targets``). The farthest
functional cell is an output port buffer on the east edge.

Hold buffers
------------

Route 10's clock repair added 576 hold buffers, 45% more than route 9's 396,
so the count is outside the 20% of the layout aim. Over the five layouts of
the same logic that were built in this work, the count after the tree
follows the number of endpoints that miss hold behind the tree before any
repair (``make hold-groups``, FF, both modes):

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints below zero before repair
     - Of them, arbiter read word into the re-estimation queue
     - Hold buffers after the tree
   * - Folded RTL, no spares
     - 139
     - 0
     - 372
   * - Route 9
     - 166
     - 28 (skew 8.7 ps)
     - 396
   * - Route 10
     - 210
     - 0
     - 576
   * - Trial 1
     - 244
     - 68 (skew 7.5 ps)
     - 719
   * - Spares with the pin placer's pins
     - 368
     - 105 (skew 8.9 ps)
     - 828

The groups that come and go are transfers between registers on the free tree
and registers behind a clock gate, or between two gates, with little or no
logic between them. The re-estimation queue takes the arbiter's read register
with no logic at all (``word <= bank_rdata``), so its 256 flops miss hold
whenever their gate's branch arrives a few picoseconds after the arbiter's
leaf. In trial 1 the queue's gate drove a three-level subtree of its own
after the gate, and its flops were clocked 64 ps after the arbiter's::

    clkbuf_leaf_87_clk/Y (BUFx4)                       254.6   launch, u_arb.reest_rdata[63]
    u_canc.u_reest.u_fetch.queued.queue[1].u_gate.u_icg/GCLK   227.6
    clkbuf_0__013448_/Y, clkbuf_2_2__f__013448_/Y, clkbuf_leaf_5__013448_/Y
    u_canc.u_reest.u_fetch.queued.queue[1].word[63]/CLK        319.4   capture

The tree builder balances the gated branches against the free tree, and how
well it does so moves with the placement of each branch's flops, so every
layout gets its own mix of such groups. The spares are not what decides
it: the pins alone (trial 1 against the layout with the placer's pins, with
the same spares) moved the count by 124 endpoints, more than the 71 between
the layout without spares and route 10.

Two changes at the cause were tried on route 10's placed database and
dropped: letting the tree builder copy clock gates, so that each copy drives
a small branch (it made no copy, and the tree was the same), and a round of
the layout tool's tree repair after the tree (its round was undone, with no
gain in skew). A fix that holds across layouts needs the tree to share more
of the path between the free tree and the large gated branches, such as
hanging the biggest gates on the leaf nets of the registers that feed them,
as the tree stage already does for pairs of gates. That is not done in this
release, and the count is listed as open.

Where the final 577 went (``reports/final_hold_buffers.rpt``):

.. list-table::
   :header-rows: 1

   * - Unit of the register or port delayed
     - Hold buffers
   * - Lag engines (``u_search.g_tap``)
     - 99
   * - Subtraction (``u_canc.u_sub``)
     - 92
   * - Configuration (``u_cfg``)
     - 77
   * - Soft RAM inputs (``u_soft_ram``)
     - 58
   * - Re-encoded receiver (``u_renc``)
     - 56
   * - Feed of the search (``u_search.u_feed``)
     - 21
   * - Input port buffers
     - 19
   * - Rank (``u_search.u_rank``)
     - 17
   * - Sequencer (``u_seq``)
     - 15
   * - Re-estimation (``u_canc.u_reest``)
     - 13
   * - Others
     - 110
