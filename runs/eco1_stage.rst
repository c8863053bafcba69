ECO 1 stage
===========

The skipped-window fix (design review R25) comes to the frozen block as a
functional ECO. ``make eco1-src`` applies ``eco/*.patch`` to copies of
``rtl/`` and ``tb/`` in ``build/eco1/src``, and ``make eco1-synth``
synthesizes the patched copy exactly as ``make synth`` does. That netlist is
the reference for equivalence. ``make eco1`` then changes route 9's routed
database, after its post-route repair and before fill
(``build/flow/run/eco.odb``), until it matches the reference, and writes it
as ``build/eco1/run/detail_route.odb``. The flow's own post-route repair (both
rounds), fill, GDS merge and final reports go on from there with
``FLOW_RUN=build/eco1/run``. ``make eco1-handoff`` and ``make eco1-views``
write the hand-off views of the result as ``make handoff`` and ``make views``
do for route 9.

Finding the edit
----------------

Register, port and macro names are the same in both synthesized netlists, but
gate and net names are not, and a small RTL change moves synthesis well
beyond it. A scratch patch that changed the next state of 17 sequencer
registers and one clock-gate enable, and added two registers, gave a netlist
306 cells larger in which 6,049 of the 13,735 compared points (register D
pins, clock-gate enables, macro inputs and output ports) had a differently
built cone.

``flow/eco_cones.py`` therefore compares function, not structure. It sorts
the nets of both netlists into classes of equal function, in topological
order. A gate falls into an existing class when its truth table, with
interchangeable inputs sorted and an inverted output marked, meets one over
the same input classes. Otherwise random simulation of both netlists names a
candidate class, and a proof by truth tables over a cut of at most eight
classes below the two nets decides. A point is changed when its two nets end
in different classes and simulation tells them apart. What simulation cannot
tell apart goes to z3 over the class definitions, and anything z3 leaves open
would count as changed. The first version sent every differing point to z3
and took 14 min 43 s. The sweep leaves 1,300 to 1,900 points to z3, and the
whole script takes under a minute.

The script writes the fan-in cones of the changed points from the patched
netlist, cut at register outputs, ports and macro outputs, as new cells with
the patched netlist's names behind the prefix ``eco1_``. Synthesis names a
register after its cell type, so a register that gained an enable in the
patch (``u_seq.win_base[0]$_DFF_P_`` to ``u_seq.win_base[0]$_DFFE_PP_``)
looks like one register dropped and another added. Without pairing them, the
first run on the skipped-window patch built 22 registers anew beside the old
ones, with every cone that reads them, 968 cells in all. Such a register is
now paired with its old self by the name before the suffix and renamed in
the layout.

Building the edit
-----------------

``flow/eco1.tcl`` renames the paired registers, creates the new cells, and
the new registers as the SDFH scan flops that the flow uses, and moves each
changed point (a D pin, a clock-gate enable, a macro input or a port's driver)
onto its new cone. Cells that then drive nothing are removed, one fan-in
level at a time, but never registers, macros, clock gates, clock-tree cells,
tie cells or the scan_en tree. A new cell is placed at the mean of what it
reads and drives, ports included, and ``detailed_placement`` legalizes the
new cells with every other cell locked. A new flop takes the clock-tree leaf
of the nearest flop under its own clock gate, and goes on the chain right
behind the nearest flop of that leaf, in a chain that stays within two flops
of the shortest. Then the supplies are connected, the nets whose pins changed
lose their wires, and the incremental global route and ``detailed_route``
wire them again. The stage stops on any input without a driver, on chains
that do not hold every flop, or on illegal placement, and it times the result
in both modes at SS, TT and FF (``eco1.summary``). The changes go to
``reports/eco1_changes.rpt``, the chains and clocks of new flops to
``reports/eco1_chains.rpt``.

The skipped-window patch
------------------------

The RTL patch of the fix (``eco/01-skipped-window-rtl.patch``, sha256
d6cb5a891812...) changes only the sequencer and adds no register. Its
synthesis gave 47,052 cells against route 9's 47,004, with the same 12,250
registers. The cone script paired the 22 registers of ``win_base`` and
``list_base``, which now load only at a window start, and found 132 changed
points::

    eco_cones: points compared 13735
    eco_cones: points equal by sweep 12250
    eco_cones: points equal by solver 1353
    eco_cones: points changed 132
    eco_cones: registers renamed 22
    eco_cones: cone cells 466

These are the D pins of ``list_valid``, ``list_previous``, ``end_cycles``,
``window_number``, ``win_base`` and ``list_base``, three bits of ``state``,
``status_request``, ``searches[0]``, ``search_start``, ``pending`` and
``overrun_flag``, and the enables of ``u_end_gate`` and ``u_flags_gate``. The
stage added 466 cells, removed the 133 cells of the old cones that drove
nothing any more, and moved or resized none. It cleared 836 nets, and 867
came out of the router with new wires and no violation. The chains kept
their lengths of 765 to 767.

On its own the edit missed setup by 177.3 ps at SS on 71 ends. The patched
RTL compares ``ready_number`` with ``window_number + 1`` in the cycle of a
window start, and synthesis left the start's fanout of 33 and the 14 loads
behind it to layout, as it does. The flow's post-route repair sized 16 cells
and closed it, and its second round found nothing:

==================================  ==============  ================  ==============
Figure (flow, extracted)            Route 9 final   After the edit    ECO 1 final
==================================  ==============  ================  ==============
Setup WNS at SS                     +33.1 ps        -177.3 ps (71)    +9.0 ps
Setup WNS at TT, FF                 -               +161.5, +272.8    -
Hold WNS at SS, TT, FF              +7.6, -, +0.7   +7.4, +4.3, +0.7  +7.7, -, +0.9
Hold WNS in shift mode at FF        +0.7 ps         +0.7 ps           +0.9 ps
Pins over the slew limit            0               3                 0
Placed cells                        49,821          -                 50,154
Router violations                   0               0                 0
==================================  ==============  ================  ==============

The worst path now runs from ``window_number[0]`` through the increment and
the compare into ``list_valid[27]``. The sign-off command's timing and
routing checks and its equivalence check ran on the final DEF from a
temporary copy of ``signoff/sicd.toml`` whose ``files.synth`` named the
patched netlist, and whose design file named the patched RTL
(``build/signoff/eco1_equiv`` and ``build/signoff/eco1_slack``):

==========================  ==========================  ==========================
Sign-off check              Route 9                     ECO 1
==========================  ==========================  ==========================
equiv                       PASS                        PASS, 6 of 6 items, 81 s
slack                       PASS                        PASS
Setup slack at SS           +39.1 ps                    +22.5 ps
Hold slack at FF, TT, SS    +2.2, +6.3, +12.0 ps        +2.2, +6.3, +10.6 ps
routing                     PASS                        PASS, 0 of 56,011 nets open
==========================  ==========================  ==========================

The project's scan shift check passed on ``final.v`` (16 chains over all
12,250 flops). With four threads the steps took 61 s for synthesis, 41 s for
the cone script, 68 s for the edit, 69 s and 36 s for the two repair rounds,
4 s for fill, 68 s for the GDS merge and 47 s for the final reports, so
``make eco1`` ran 5 min 37 s after synthesis. ``make eco1-handoff`` took
1 min, the equivalence check 1 min 26 s and the timing and routing checks
15 min 22 s.

The patch after review
----------------------

The design review of the fix (design review R27) found that a skip must also
empty the decoded-lag list. The RTL patch now clears ``list_valid`` and
``list_previous`` at a skip, and the testbench patch followed (R27, R28).
``make eco1`` ran again in ``build/eco1/run`` on both patches at commit
9af4b8a with eight threads. The cone script found 131 changed points (the same
registers as above), paired the same 22 registers and built 456 cells::

    eco_cones: points compared 13735
    eco_cones: points equal by sweep 12267
    eco_cones: points equal by solver 1337
    eco_cones: points changed 131
    eco_cones: registers renamed 22
    eco_cones: cone cells 456

The stage removed 132 cells and rerouted 846 nets, with no router violation.
After the edit the flow read setup -132.0 ps at SS on 59 ends, and its
post-route repair resized 9 cells, moved one new cell, rerouted 15 nets and
left +12.0 ps. The second round found nothing. The steps took 53 s for
synthesis, 55 s for the cone script, 65 s for the edit, 76 s and 39 s for
the repair rounds, 4 s for fill, 83 s for the GDS merge and 49 s for the
final reports (424 s in all).

The sign-off run of the ECO's configuration (``signoff/sicd_eco1.toml``) on
that layout passed every check but ``record``, which had no figures of the
ECO yet::

    PASS  gatesim      24 of 24 items passed, 1039 s
    PASS  equiv        6 of 6 items passed, 462 s
    PASS  frozen       7 of 7 items passed, 522 s
    PASS  slack        36 of 36 items passed, 507 s
    PASS  goals        14 of 14 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sicd-eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

==========================  =====================  =====================
Figure (sign-off)           Route 9                ECO 1
==========================  =====================  =====================
Setup slack at SS           +39.1 ps               +24.9 ps
Hold slack at FF, TT, SS    +2.2, +6.3, +12.0 ps   +2.2, +6.3, +10.6 ps
Placed cells                49,821                 50,145
Cells added, removed        -                      478, 154 (22 of each are the renamed registers)
Cells resized, moved        -                      0, 0
Nets rerouted               -                      978
Power at SS                 69.3 mW                69.3 mW
Static drop                 1.06%                  1.06%
Mutants caught              29 of 30, 18 of 20     28 of 30, 18 of 20
==========================  =====================  =====================

The goals of the ECO plan (at most 700 cells added, 300 removed, 200 resized,
100 moved and 1,500 nets rerouted) held. A second run with ``--record`` wrote
the ECO's figures into ``runs/signoff.csv``.

Scratch patches
---------------

Until the fix's patch existed, two scratch patches kept outside the
repository took the stage through the paths that it does not use. The first
resets ``window_number`` to all ones, changes the next state of ``pending``
and the enable of ``u_window_gate``, and adds two registers, one on the
ungated clock and one behind ``u_window_gate``. The cone script found its 18
changed points and 2 new registers, and the stage added 46 cells (the two
new scan flops among them), removed 4 and rerouted 93 nets.

In the first full run each new flop went on the chain in front of the
nearest flop of any clock leaf. Sign-off then found one hold miss in both
modes at FF, on the shift into the new flop from a flop of another branch of
the tree::

    fail hold/func/FF: -9.8e-05 ns (at least 0), u_search.u_rank.kept[1]$_DFFE_PP_/QN
      to u_seq.number_wrapped$_DFF_P_/SI

The flow had read that end as met, and its repair did not see it. A new flop
now goes right behind the nearest flop on its own clock leaf, as the scan
order of the flow groups them. The two shifts in then read +23.4 ps and
+42.0 ps at FF, and the flow's repair had nothing to do. The second scratch
patch changes the output ``smp_tready`` and one data input of the
re-encoded queue RAM. Its edit built two cells and moved the RAM pin onto a
register output, and the stage's database proved equal to that patch's
netlist. The same check on route 9's unchanged database failed, as it must.

=================================  ======================  =======================
Scratch patch                      New registers           Port and RAM input
=================================  ======================  =======================
Points changed, new                18, 2                   2, 0
Cells added, removed               46, 4                   2, 2
Nets rerouted                      93                      8
Setup at SS, hold at FF, edit      +33.1, +0.7 ps          +33.1, +0.7 ps
Setup at SS, hold at FF, final     +33.1, +0.8 ps          not run
Chains                             765 to 767, scan check  unchanged
                                   passes over 12,252
equiv                              PASS                    PASS on the edit's DEF
slack                              PASS (+39.1, +2.2 ps)   not run
=================================  ======================  =======================

The layout tool's own netlist update was tried once on route 9's database
with the fix's netlist. It turned all 12,250 scan flops back into plain
flops, took 249 of the 392 hold buffers out and left 23,170 nets without
their wires, so the stage does not use it.

What was not checked
--------------------

- The first run above applied the RTL patch alone, and only equivalence,
  timing and routing were checked on it. The run on both patches was signed
  off whole (section The patch after review).
- No run met DRT-1231, so the stage's second route after it has not run.
- The port and RAM input scratch patch went through the edit and the
  equivalence check only, without repair, fill or sign-off timing.
- A new clock gate, a register that moves to another clock, or a new
  register without a scan twin stops the cone script or the stage with a
  message. No patch has needed them.
