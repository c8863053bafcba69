ECO 2 stage: a metal-only change on the spares of route 10 and route 11
======================================================================

Route 10 (release 1.3) carries 97 clusters of 20 spare cells so that a small
fix found after masks changes metal only. The ECO 2 stage takes such a fix
from an RTL patch to a routed, filled layout on those spares, starting from
route 10's final database (``build/flow/run/final.odb``, fill included). It
was first run on a test patch, since no fix of the design exists yet. All
figures below come from ``make eco2 THREADS=4`` in ``build/eco2`` and the
sign-off runs named with them, made on the working tree on top of commit
dea26ec. The first build of the stage (commit dea26ec) renamed the used
spares, and section Before and after gives its figures.

On route 11
-----------

Release 1.5 lays the block out anew as route 11, with the same spare plan,
and ran the stage again on it with the same test patch (``make eco2
THREADS=4`` at commit 7ab4cbf, then ``signoff run signoff/sicd_eco2.toml
--record`` on that commit, 2,060 s). It gave SIGNOFF PASS with 29 checks and
wrote the ``sicd-eco2`` rows of ``runs/signoff.csv`` anew. The stage needed
one change. The new flop's clock leaf on route 11 had flops only on chains of
767, so none could take it within the two-flop spread, and the edit now puts
such a flop behind the nearest flop of a short chain on another leaf
(``eco2_chains.rpt``)::

    spare_c69_flop    chain 14, behind u_seq.end_cycles\[1\]$_DFF_P_ on clknet_0__013378_ (14.47 um away)

The shift from that flop missed hold by 1.5 ps at FF, and the repair took a
spare buffer for it, the first routed use of that step::

    spare_c69_buf eco2_hold_0 spare_c69_flop/SI -1.5 19.9

=============================  ================  ================
Figure                         Route 11          ECO 2 on route 11
=============================  ================  ================
Spares used, cells freed       -                 9 and 1 buffer, 3
Cells added, removed           -                 0, 0
Cells resized, moved           -                 0, 0
Nets rerouted                  -                 33 (goal 45)
Chain lengths                  765 to 767        765 to 767
Setup slack, SS                +17.4 ps          +17.4 ps
Hold slack, FF, TT, SS         +4.3, +9.9, +17.1 +4.3, +9.9, +17.1
Power at SS, workload run      43.00 mW          43.01 mW
Static drop                    0.76%             0.76%
=============================  ================  ================

The project's own checks on this layout first failed: the floorplan check
read the spare buffer of the hold repair as a free spare with an untied
input. A second ``make eco2`` had run the edit again (a comment changed),
which wrote the list of used spares anew without the repair's buffer, and the
repair, whose database had not changed, did not run again to add it. The
edit now writes a list of its own, and the repair writes the list that the
checks read from it, with the repair's list as an input of its step. The
stage then rebuilt the same ``final.def`` (sha256 70d7ce81...), and ``make
eco2-checks`` passed (16 chains over 12,251 flops, 765 to 767 a chain, 10
used spares and 3 freed cells read, every functional cell within 18.7 um of
a complete cluster, SLVT and stall path as on route 11). ``make
eco2-checks-faults`` saw every bad input fail its check.

The port-budget reference stayed on ``u_rx.ready_base[2]``, and the mean
clock arrival moved by 0.004 ps at SS, so the sample-port hold kept its
margin. The GDS differs from route 11's on M2 to M7 and V1 to V6 alone. The
figures above are the sign-off's, and the figures in the rest of this record
are those of route 10's runs of release 1.4.

The test patch
--------------

``tests/cases/eco2_test.patch`` changes ``rtl/seq_ctrl.v`` alone. It adds a
register ``limit_copy`` that is cleared and set in exactly the cycles that
``limit_flag`` is (reset or window start, and ``sub_end & limit_reached``
while active), and sends bit 53 of status beat 0 as ``limit_flag &
limit_copy`` instead of ``limit_flag``. Both copies hold the same value in
every cycle after reset, so the bit on ``soft_tdata`` is the same as before
and nothing at the ports shows the change. The patch has the size that the
spares are meant for: a new state bit with its next-state logic, and a
changed status bit. The testbench's twelve runs passed on the patched copy
against the model's files unchanged in the first build
(``build/signoff/eco2_bench``: bench 15 of 15 items, burst 2,602 cycles,
window 92,043 cycles). The bench was not run again, because the RTL and the
patch are unchanged.

Synthesis keeps both registers, since the synthesis script holds every
register, so the patched netlist has 12,251 registers against route 10's
12,250.

The stage step by step
----------------------

``eco2-src`` and ``eco2-synth`` copy and patch ``rtl/`` and ``tb/`` and
synthesize the copy exactly as ``make synth`` does. ``eco2-cones`` finds the
changed points by function (``flow/eco_cones.py --mode spares``)::

    eco_cones: points compared 13735
    eco_cones: points equal by sweep 12455
    eco_cones: points equal by solver 1278
    eco_cones: points changed 2
    eco_cones: points new 1
    eco_cones: cone cells 46
    eco_cones: cone_gates 5
    eco_cones: cone_inputs_reused 11
    eco_cones: spare_cells 9
    eco_cones: base_cells_freed 3
    eco_cones: nets_estimate 46

The two changed points are the D pins of ``u_out.fifo_data_0[53]`` and
``u_out.fifo_data_1[53]``, which take the status word through the output
stream's skid buffer, and the new point is the D pin of
``u_seq.limit_copy``. Cut at register outputs alone, the three cones hold 46
cells. Cut at every net whose function route 10 already has, 5 gates are
new, and eleven of the twelve cone inputs are route 10's nets
(``limit_flag``, the two header bits, the soft RAM's ``rd_out[53]`` and seven
gate outputs). The twelfth is the new register.

Synthesis now maps the 5 gates onto the spare kinds alone (``SYNTH_SPARES``
in ``tools/``), as 8 cells: three AO21x1, one each of INVx1, AND2x2, NOR2x1,
OR2x2 and OAI21x1. The cone step's simulation of the 8 cells against the
cones passed on all 4,096 patterns of the 12 inputs. The kinds and the count
are those that Yosys and ABC gave in the first build, but the gates are
grouped otherwise. The AO21x1 in front of the two output points now reads
``limit_copy`` through the inverter, where that of the first build read the
soft RAM's bit. The register takes an SDFHx1.

``eco2-edit`` took the spares and joined the three points to the new cones.
The three cells of route 10's old mux (``_055066_`` to ``_055068_``, an
OA332x1, an INVx1 and an AO21x1) then drove nothing, and were tied to the
nearest tie net, ``spare_c78_low``. No cell was renamed. The edit touched 28
nets and removed the three output nets of the freed cells, and the
incremental global route covered the 28. ``eco2-route`` wired them with
detailed routing (0 violations) and no antenna violation, and counted 29
nets whose wires differ from route 10's. ``eco2-repair`` found no hold miss
and took no spare buffer. ``eco2-timing`` met setup and hold in every scene,
and ``eco2`` wrote ``final.def``, ``final.gds`` and ``final.summary``.

Spare choice with the new mapping
---------------------------------

The first ``make eco2`` with the synthesized mapping stopped in the edit::

    eco2: no free AO21x1_ASAP7_75t_L within 20 um of the loads of eco2_cell_6
    (nearest spare_c77_ao21 at 23.17 um). The fix needs another mapping or a
    functional ECO.

Each cell took the spare nearest to the mean of its loads alone. The point
cell at c78 reads the inverter of ``limit_copy``, so the loop of the new
state bit (the flop, the inverter, ``eco2_cell_6`` and the AND2x2) was drawn
to c78, while ``eco2_cell_6`` also reads two gates near c60 and c69. The
two AO21x1 near there had gone to the point cell and its neighbour. The
mapping itself was correct, so we changed the rule of the edit rather than
the mapper. A cell's place is now the mean of its loads and of the route 10
cells that drive its inputs. With that, ``eco2_cell_6`` took
``spare_c60_ao21`` at 12.8 um from its mean, and the stage ran through.

Used spares
-----------

Each spare keeps its name, and ``run/spares_used.txt`` pairs it with what it
stands for. The distance is Manhattan, between centres, to the mean of the
cell's loads and drivers, and the reach is 20 um.

=================  ====================  =========  ===============  ========
Spare              Stands for            Kind       Place (um)       To mean
=================  ====================  =========  ===============  ========
spare_c78_ao21     eco2_cell_5           AO21x1     226.64, 114.75   8.6 um
spare_c69_ao21     eco2_cell_2           AO21x1     226.64, 100.44   15.4 um
spare_c69_nor2     eco2_cell_4           NOR2x1     225.67, 100.44   4.7 um
spare_c69_oai21    eco2_cell_1           OAI21x1    227.29, 100.71   12.1 um
spare_c69_or2      eco2_cell_0           OR2x2      226.31, 100.44   5.2 um
spare_c78_inv4     eco2_cell_3           INVx1      225.18, 114.75   1.5 um
spare_c78_flop     u_seq.limit_copy      SDFHx1     224.53, 115.02   0.3 um
spare_c78_and2     eco2_cell_7           AND2x2     225.99, 114.75   9.3 um
spare_c60_ao21     eco2_cell_6           AO21x1     226.64, 82.35    12.8 um
=================  ====================  =========  ===============  ========

The new flop took the clock leaf ``clknet_leaf_73_clk`` of the nearest flop
(6.3 um away) and went on chain 14 right behind
``u_seq.subtracted_count[7]``, a flop of the same leaf 18.0 um away, with its
scan enable. Chain 14 had 766 flops and now has 767, so the chains run from
765 to 767 flops.

Timing
------

The flow's figures on extracted wires, from ``eco2-timing`` and from the same
script on route 10's database (``make eco2-base-timing``), as setup WNS /
hold WNS with no failing end in either:

====================  ==================  ==================
Scene                 Route 10            ECO 2
====================  ==================  ==================
func SS               +40.8 / +2.8 ps     +40.8 / +1.0 ps
func TT               +240.4 / +3.5 ps    +239.3 / +2.2 ps
func FF               +294.2 / +0.9 ps    +293.1 / +0.4 ps
shift SS              +5,610.8 / +2.8 ps  +5,608.9 / +1.0 ps
shift TT              +5,719.4 / +3.5 ps  +5,718.0 / +2.2 ps
shift FF              +5,782.1 / +0.9 ps  +5,781.3 / +0.4 ps
====================  ==================  ==================

These are the figures of the first build as well. The paths through the used spares
have 473.7 ps of setup slack at SS and 21.1 ps of hold slack at FF
(``reports/eco2_timing_change.rpt``), against 501.1 ps and 20.5 ps in the
first build. The loop of the new bit now runs from c78 to c60 and back, about
32 um each way.

The smaller hold figures of the whole layout are the sample inputs
(``smp_tdata[28]`` to ``u_rx.beat_data[28]``). The new flop moves the mean
clock arrival by a hundredth of a picosecond, which alone would not matter.
The step comes from the SDCs counting every port budget from the one
register nearest that mean, so a tiny move of the mean can pick another
register whose own arrival differs by a picosecond. The sign-off timing of
the first build (``build/signoff/eco2_timing``, against route 10's
``build/signoff/sicd``) shows it:

==========================  ==============================  ==============================
Figure                      Route 10                        ECO 2, first build
==========================  ==============================  ==============================
``clock_latency_ns``        0.239477                        0.239486
Reference register          ``g_tap[0].g_engine[0]``        ``g_tap[3].g_engine[4]``
                            ``.u_engine.operand[9]``        ``.u_engine.acc_i[1]``
``smp_tdata[22]`` hold, SS  4.1 ps                          3.0 ps
==========================  ==============================  ==============================

The flow's own timing of this build moves the reference too, from
``u_canc.u_reest.u_window.previous_word[46]`` (mean 235.651 ps at SS) to
``u_search.g_tap[3].g_engine[4].u_engine.acc_i[5]`` (235.659 ps), so the
flow and the sign-off command do not pick the same register. A step the
other way would fail hold at the sample ports, and a repair there would need
one spare BUFx4 for each failing port bit from the few clusters near the
west edge, each of which holds one.
The base layout cannot change in a metal ECO, so the timing step now prints
the reference and the mean before and after, and the specification lists
the hazard among its known limitations. The sign-off command's timing checks
were not run on this build.

``final.summary`` counts 49,596 functional cells and 1,931 spare cells, since
the nine used spares move from the one figure to the other by the list.

Nets and masks
--------------

The cone step estimated 46 nets to be routed again, and now estimates 44
(below). The route step counted 29 nets whose wires differ from route 10's,
and the sign-off command's frozen check counted 32, the three removed nets
included. ``flow/gds_layer_diff.py``
compares the two GDS files layer by layer (``reports/gds_layers.rpt``).
Twelve of the 42 layers differ, and these are the masks that a metal spin
would cut:

======  ===========================  ======  ===========================
Layer   Area that differs (um2)      Layer   Area that differs (um2)
======  ===========================  ======  ===========================
M2      1.40                         V1      0.06
M3      5.02                         V2      0.13
M4      4.34                         V3      0.11
M5      5.62                         V4      0.07
M6      1.14                         V5      0.03
M7      1.55                         V6      0.02
======  ===========================  ======  ===========================

M1 holds 102 new and 95 removed landing shapes of V1 vias, all inside cell
pins that were there already, so its geometry is unchanged. The base layers,
M8, M9, V7 and V8 did not change.

Sign-off
--------

The frozen table of ``signoff/sicd_eco2.toml`` has no exceptions now. Two
partial runs were made on this layout, each with its own folder under
``build/signoff``:

==============  ==============================  ===========================================
Run             Checks                          Result
==============  ==============================  ===========================================
eco2_logic2     size, structure, crossings,     PASS, equiv 6 of 6 (310 s), rtl 7 of 7
                equiv, frozen, rtl              (830 s), frozen 10 of 10
eco2_frozen2    frozen                          PASS, 10 of 10 items
==============  ==============================  ===========================================

The frozen run's figures (``report.json``) were::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32

so the goals of at most 0 cells added, removed, resized and moved and at
most 46 nets rerouted (44 since the estimate counts tie nets by cluster)
hold.

The whole sign-off run was made with ``--record`` on a clean checkout of
commit 3feaf71 beside the project's folder, whose ``build/flow`` was route
10's build: ``make eco2 THREADS=4`` (9 minutes, the same ``final.def`` as
above, sha256 57bda8f5...), then ``signoff run signoff/sicd_eco2.toml
--record`` (about 40 minutes, beside the campaign's runs). It wrote the
``sicd-eco2`` rows of ``runs/signoff.csv``. The later changes of the stage
(design review R52 to R58) leave the DEF byte for byte the same::

    PASS  bench        15 of 15 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 506 s
    PASS  frozen       10 of 10 items passed, 725 s
    PASS  slack        36 of 36 items passed, 771 s
    PASS  lvs          7 of 7 items passed, 1095 s
    PASS  rtl          7 of 7 items passed, 1818 s
    PASS  gatesim      24 of 24 items passed, 2048 s
    PASS  drc          3 of 3 items passed, 2306 s
    PASS  mutants      2 of 2 items passed, 2332 s
    PASS  ir           2 of 2 items passed, 2378 s
    PASS  goals        14 of 14 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sicd-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================  =================  =================
Sign-off figure               Route 10           ECO 2
============================  =================  =================
Setup slack, SS               +45.6 ps           +45.6 ps
Hold slack, SS, TT, FF        +4.1, +3.2, +0.85  +4.4, +3.4, +1.1
Placed cells                  51,527             51,527
Registers                     12,250             12,251
Wire length                   442,625 um         442,926 um
Power at SS                   69.05 mW           69.05 mW
Static drop                   1.06%              1.06%
Cells added, removed          -                  0, 0
Cells resized, moved          -                  0, 0
Nets rerouted                 -                  32 (goal 44, 46 in the recorded run)
============================  =================  =================

Hold is the sign-off's figure in both modes. The port-budget reference of
this build is another register than that of the first build, so the hold at
``smp_tdata[22]`` reads +4.4 ps at SS here, against 3.0 ps in the first
build's timing run (design review R52).

Equivalence takes the spare flop under its spare name. Against the
synthesized netlist, equiv proved the next states of all 12,251 registers.
Against the RTL, rtl proved 11,099 of them, ``u_seq.limit_copy`` and the two
``fifo_data`` bits among them, and left 1,152 compare points to its 64 random
runs of 20,000 cycles, with no difference (``rtl/points.txt``: 930
registers of the search, 170 of the despreader, 43 of the canceller and 9 of
the sequencer's counters, none of them in the change). The first build's run
left 1,163 such points.

Before and after
----------------

In the first build a used spare took the name of the cell it became, so the
sign-off command's frozen check counted each of the nine as one cell removed
and one added. Its ``except`` entry let the placement item pass but did not
lower the figures, and the whole run (``build/signoff/sicd-eco2``, 69
minutes) ended::

    FAIL  goals        12 of 14 items passed, 0 s
            fail cells_added: 9 (at most 0)
            fail cells_removed: 9 (at most 0)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sicd-eco2 (not signed off): 28 passed; failed: goals, record

Every other check of that run passed. The spares now keep their names, and
the checks that tell spares from functional cells read the list of used
spares instead.

==========================  ========================  ========================
Figure                      First build               Now
==========================  ========================  ========================
Cone mapping                Yosys and ABC, 8 cells    synthesis, 8 cells
Used spares                 9, renamed                9, names kept
Frozen ``except`` entries   9                         0
Cells added, removed        9, 9                      0, 0
Cells resized, moved        0, 0                      0, 0
Nets rerouted (estimate)    34 (46)                   32 (44)
Setup at SS, hold at FF     +40.8, +0.4 ps            +40.8, +0.4 ps
Paths through the spares    501.1 ps, 20.5 ps         473.7 ps, 21.1 ps
==========================  ========================  ========================

Port reference, clock nets, constants and spare supply
------------------------------------------------------

The stage was run again on the test patch in ``build/eco2_dev`` (``make eco2
ECO2_BUILD=build/eco2_dev THREADS=4``), since a sign-off run was reading
``build/eco2``. The edit file, the used spares and the timing figures are
those above, so the layout did not change. What changed are the cone step's
counts and the timing step's comparison with route 10.

The cone step now reads route 10's ``final.def`` and counts the free spares
within the reach of the box round the points and the cells that drive the
cones: 10 clusters for the test patch, with enough of every kind, so one
mapping served. It counts the tie nets as at most those clusters, which gives
an estimate of 44 nets (31 signal nets, 10 tie nets, 3 nets of the new flop)
where the old count gave 46. ``make eco2-cones`` wrote 44 into the
``nets_rerouted`` goal of ``signoff/sicd_eco2.toml``. The edit touched 3 tie
nets and the route counted 29 nets, so the goal is still loose by 7 to 12
nets. A configuration without the marker lines made ``make eco2-goal`` fail
(``lacks the marker lines of the goal``).

The timing step's comparison (``reports/eco2_timing_clocks.rpt``)::

    route 10 u_canc.u_reest.u_window.previous_word[46]$_DFF_P_/CLK   235.651   139.314
    ECO      u_search.g_tap[3].g_engine[4].u_engine.acc_i[5]$_DFF_P_/CLK   235.659   139.319
    clknet_leaf_73_clk  u_seq.subtracted_count\[7\]$_DFFE_PP_/CLK  221.83  224.23  134.97  136.63  2.40
      touched by the edit, 1 new loads

The one rerouted clock net is the new flop's leaf, whose flops now see their
clock 2.4 ps later at SS and 1.7 ps later at FF, because the leaf drives one
more flop and its wire. The paths of that leaf are timed in every scene and
meet. No clock net that the edit left alone was routed again in this build.
The net ``clknet_0__013374_`` (which clocks ``u_soft.g_header[1]`` flops that
launch into the changed cone) was rerouted by a neighbour move in an earlier
build of the stage, and it would now be held to 1.0 ps. The check was seen
to fail on this build, timed again in a scratch folder with the leaf left
out of the list of touched nets::

    eco2: rerouted clock nets clknet_leaf_73_clk moved a load's clock arrival
    by more than 1.0 ps

Two scratch patches were run in folders of their own, with a copy of the
configuration in ``ECO2_CONFIG``, and are kept outside the repository:

- A patch that forces ``half_abort`` of the sequencer to 0 gave one constant
  point. The cone step mapped it onto a TIELOx1 and wrote ``connect register
  {u_seq.half_abort$_DFF_P_} {D} {tie low}``, and the edit joined the D pin
  to ``spare_c69_low`` with no spare taken (``build/eco3_zero``: 2 nets
  estimated, 2 rerouted, 0 router violations). Before, the spare pick
  stopped on the TIELOx1. The floorplan and spare check then fails
  (``u_seq.half_abort$_DFF_P_ is tied to spare_c69_tie_lo``), because it
  does not read ``run/spares_constants.txt`` yet.
- A patch that adds a register ``match_flag`` set from a 6-bit compare of
  ``skipped_count`` and ``failed_count`` and ORs it into bit 53 mapped onto
  20 spares (5 AOI22, 3 AND2, 3 OR2 and others, no XNOR2), which the 7
  clusters in reach hold (``build/eco3_cmp``, estimate 76 nets). The edit
  and route were not run. The same cones with the reach cut to 6 to 9 um
  ran the loop that leaves out short kinds (reach 8 um)::

      mapping without no kind: ... AOI22x1 5 ...; short AOI22x1
      mapping without AOI22x1: AND2x2 11 AO21x1 7 ...; short AND2x2,AO21x1
      mapping without AOI22x1,AND2x2,AO21x1: AOI21x1 8 INVx1 6 NAND2x1 10 ...; short AOI21x1,NAND2x1
      mapping without AOI22x1,AND2x2,AO21x1,AOI21x1,NAND2x1: INVx1 25 NOR2x1 13 ...
      eco_cones: the mapping needs 25 INVx1, 13 NOR2x1, 6 OAI21x1, and the reach offers 12, 4, 4.

  At those reaches every run ended in the stop, so a mapping that fits only
  after a kind is left out was not seen. A kind once left out stays out,
  although a later mapping might need only a few of it.

What failed or stayed open
--------------------------

- The whole sign-off run was made on this layout with ``--record`` at commit
  3feaf71 (Sign-off, above), and passed every check. Its goal of rerouted
  nets was still the first estimate, 46. The goal that ``make eco2-cones``
  writes now is 44 (design review R57), and the 32 nets rerouted hold it too.
- ``make eco2-src`` copies ``tb/`` from the working tree, where another
  change to the testbench was in progress during the first runs. The bench was
  not part of the two partial runs, and the record run was made in a clean
  checkout, so its bench was the testbench of commit 3feaf71.
- A register that synthesis names anew keeps its layout name, and the edit
  finds it through a table. The test patch names no register anew, so that
  path is unexercised, as are a freed cell behind a hold buffer and an
  inverted reuse of a base net.
- The hold repair with spare buffers had nothing to do on this layout. It was
  tried in the first build only (``build/eco2/trial_repair``, margin 0.8 ps,
  three spare BUFx4 taken), when it still renamed the buffers.
- A scratch patch (kept outside the repository) that put ``limit_copy``
  behind a new clock gate stopped the cone step in the first build. The stage
  takes no spare clock gate, and a changed output port stops the edit. A fix
  with new gated state is made as a functional ECO, and the cluster's clock
  gate stays tied low.
- A cell that the edit frees is only tied off. No later ECO is offered it.
- A fix with a constant zero joins the cluster's tie net, and the floorplan
  and spare check reads ``run/spares_constants.txt`` (design review R53). That
  path was exercised on a scratch patch only, since the test patch has no
  constant.
- The hazard of the port budget reference is reported, not removed. No
  sample-port hold repair with spare buffers was tried.
- The ``nets_rerouted`` estimate is still an upper bound, 44 against 29 to 32
  counted, because the cone step cannot know which clusters the edit takes.
- The project's own checks passed on the ECO layout (``make eco2-checks``):
  scan shift through 16 chains over all 12,251 flops (765 to 767 a chain),
  reset with no unknown control output on both netlists, the layout targets
  (SLVT 5.3% of the 49,596 functional cells, stall path +290.8 ps), and the
  floorplan and spare check (9 used spares, 3 freed cells, 97 complete
  clusters of 1,931 free spares, every functional cell within 18.6 um).
  ``make eco2-checks-faults`` saw the spare check fail on a freed cell cut
  from its tie net (``_055068_/A1 of a freed cell is not tied to
  spare_c78_low``), and the spare check and the scan shift both fail on the
  list of used spares without its flop (``chain 14 meets spare_c78_flop
  twice or off the flops``, ``the chains hold 12251 flops, the netlist
  12250``). The cone step's simulation of the mapping failed, as it must, on
  a scratch run whose mapped netlist had an OR2x2 turned into an AND2x2
  (``the mapped netlist differs from the cones at p0``).
- The hand-off views of the ECO layout were not written.

Run times
---------

With four threads for the layout tool, on a machine shared with other jobs.
Synthesis of the whole design runs on the eight threads that its script sets,
and the cone mapping on one.

==============================  ============
Step                            Time
==============================  ============
Synthesis                       57 s
Cones, with mapping             60 s
Edit with global route          11 s
Detailed route                  12 s
Hold repair (nothing to do)     72 s
Timing, six scenes              72 s
Final database                  6 s
GDS merge                       107 s
Final reports                   77 s
GDS layer comparison            90 s
==============================  ============
