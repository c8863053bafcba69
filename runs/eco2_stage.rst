ECO 2 stage: a metal-only change on route 10's spares
=====================================================

Route 10 (release 1.3) carries 97 clusters of 20 spare cells so that a small
fix found after masks changes metal only. The ECO 2 stage takes such a fix
from an RTL patch to a routed, filled layout on those spares, starting from
route 10's final database (``build/flow/run/final.odb``, fill included). It
was first run on a test patch, since no fix of the design exists yet. All
figures below come from ``make eco2 THREADS=4`` in ``build/eco2`` and the
sign-off runs named with them, made on the working tree on top of commit
6b0cb75. The testbench commits that landed during these runs (up to 9382f16)
left ``rtl/`` unchanged.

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
changed status bit. The testbench's twelve runs pass on the patched copy
against the model's files unchanged (``signoff run signoff/sicd_eco2.toml
--only lock,design,bench``, ``build/signoff/eco2_bench``: bench 15 of 15
items, burst 2,602 cycles, window 92,043 cycles).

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
``u_seq.limit_copy``. Cut at register outputs alone, as ECO 1 cut them, the
three cones hold 46 cells. Cut at every net whose function route 10 already
has, 5 gates are new. Eleven of the twelve cone inputs are route 10's nets
(``limit_flag``, the two header bits, the soft RAM's ``rd_out[53]`` and seven
gate outputs), and the twelfth is the new register. Yosys and ABC mapped the
5 gates onto the spare kinds alone as 8 cells: three AO21x1, one each of
INVx1, AND2x2, NOR2x1, OR2x2 and OAI21x1. The register takes an SDFHx1.

``eco2-edit`` took the spares and joined the three points to the new cones.
The three cells of route 10's old mux (``_055066_`` to ``_055068_``, an
OA332x1, an INVx1 and an AO21x1) then drove nothing, and were tied to the
nearest tie net, ``spare_c78_low``. The edit found no point behind a hold
buffer. It touched 28 nets and removed the three output nets of the freed
cells, and the incremental global route covered the 28. ``eco2-route`` wired
them with detailed routing (9 violations in the first pass, 0 after the
fourth) and no antenna violation. ``eco2-repair`` found no hold miss and took
no spare buffer. ``eco2-timing`` met setup and hold in every scene, and
``eco2`` wrote ``final.def``, ``final.gds`` and ``final.summary``.

Used spares
-----------

Each spare is the nearest free one of its kind to the mean of its loads. The
distance is Manhattan, between centres, and the reach is 20 um.

=================  ============================  =========  ===============  ===========
Spare              Now                           Kind       Place (um)       To loads
=================  ============================  =========  ===============  ===========
spare_c78_ao21     eco2_cell_7                   AO21x1     226.64, 114.75   8.6 um
spare_c69_ao21     eco2_cell_6                   AO21x1     226.64, 100.44   14.3 um
spare_c69_nor2     eco2_cell_3                   NOR2x1     225.67, 100.44   1.0 um
spare_c69_oai21    eco2_cell_5                   OAI21x1    227.29, 100.71   1.0 um
spare_c69_or2      eco2_cell_4                   OR2x2      226.31, 100.44   1.3 um
spare_c69_inv4     eco2_cell_0                   INVx1      225.18, 100.44   1.5 um
spare_c69_flop     u_seq.limit_copy$_DFFE_PP_    SDFHx1     224.53, 100.71   0.3 um
spare_c69_and2     eco2_cell_2                   AND2x2     225.99, 100.44   1.2 um
spare_c60_ao21     eco2_cell_1                   AO21x1     226.64, 82.35    18.7 um
=================  ============================  =========  ===============  ===========

Cluster c69 has one AO21x1, so the second and third went to c78 and c60. The
new flop took the clock leaf ``clknet_leaf_71_clk`` of the nearest flop
(2.2 um away) and went on chain 14 right behind
``u_seq.despread_count[6]``, a flop of the same leaf 9.6 um away, with its
scan enable. Chain 14 had 766 flops and now has 767, so the chains run from
765 to 767 flops.

Timing
------

The flow's figures on extracted wires, from ``eco2-timing`` and from the same
script on route 10's database (``make eco2-base-timing``):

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

(setup WNS / hold WNS, no failing end in either). The paths through the used
spares have 501.1 ps of setup slack at SS and 20.5 ps of hold slack at FF
(``reports/eco2_timing_change.rpt``). The smaller hold figures of the whole
layout are the sample inputs (``smp_tdata[28]`` to ``u_rx.beat_data[28]``):
their input budget counts from the registers' mean clock arrival, and the new
flop on a leaf moves that mean. The sign-off command's timing check reads
them the same way and passes (``build/signoff/eco2_timing``):

====================  ======================  ======================
Sign-off figure       Route 10                ECO 2
====================  ======================  ======================
Setup slack at SS     +45.6 ps                +45.6 ps
Hold at SS, TT, FF    +4.1, +3.2, +0.9 ps     +3.0, +3.6, +1.1 ps
Clock skew, port      50.2 ps, 25.2 ps        50.2 ps, 25.2 ps
====================  ======================  ======================

Nets and masks
--------------

The cone step estimated 46 nets to be routed again. The route step counted
31 nets whose wires differ from route 10's (the 28 touched ones and three
neighbours that the router moved), and the sign-off command's frozen check
counted 34, the three removed nets included. Its figures were::

    cells_added 9, cells_removed 9, cells_resized 0, cells_moved 0, nets_rerouted 34

The nine cells added and removed are the nine used spares under their old
and new names (section What failed or stayed open). ``flow/gds_layer_diff.py`` compares the two
GDS files layer by layer, and flat within the places that changed
(``reports/gds_layers.rpt``). Twelve of the 42 layers differ, and these are
the masks that a metal spin would cut:

======  ===========================  ======  ===========================
Layer   Area that differs (um2)      Layer   Area that differs (um2)
======  ===========================  ======  ===========================
M2      1.70                         V1      0.08
M3      5.31                         V2      0.17
M4      4.80                         V3      0.12
M5      4.77                         V4      0.07
M6      0.93                         V5      0.03
M7      0.77                         V6      0.02
======  ===========================  ======  ===========================

M1 holds 127 new and 122 removed landing shapes of V1 vias, all inside cell
pins that were there already, so its geometry is unchanged. The base layers,
M8, M9, V7 and V8 did not change.

Sign-off
--------

``signoff/sicd_eco2.toml`` was validated and run in parts, each with its own
folder under ``build/signoff``:

==============  ==============================  ===========================================
Run             Checks                          Result
==============  ==============================  ===========================================
eco2_bench      lock, design, bench             PASS, 15 of 15 bench items
eco2_logic      size, structure, crossings,     PASS, equiv 6 of 6 (221 s), rtl 7 of 7
                equiv, frozen, rtl              (685 s), frozen 11 of 11
eco2_timing     slack, electrical, clocks,      PASS, slack 36 of 36, 1,114 s
                corners, sdc and the rest
eco2_frozen     frozen, goals                   frozen PASS, goals FAIL (cells_added 9,
                                                cells_removed 9)
==============  ==============================  ===========================================

The whole run (``signoff run signoff/sicd_eco2.toml --out
build/signoff/sicd-eco2 -j 4``) took 69 minutes, with drc and mutants the
longest, and ended::

    PASS  frozen       11 of 11 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 387 s
    PASS  slack        36 of 36 items passed, 682 s
    PASS  gatesim      24 of 24 items passed, 2911 s
    PASS  drc          3 of 3 items passed, 3790 s
    PASS  mutants      2 of 2 items passed, 4113 s
    FAIL  goals        12 of 14 items passed, 0 s
            fail cells_added: 9 (at most 0)
            fail cells_removed: 9 (at most 0)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sicd-eco2: run once with --record, and commit it
    SIGNOFF FAIL sicd-eco2 (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

Every check of the layout, the logic and the function passed. The deck ran on
85 of the die's 425 windows, and seven of them lie over the changed area
(x 212 to 228 um, y 55 to 123 um). LVS traced the metal and vias to the
cells' pins, as the kit has no device deck. Power (69.05 mW at SS), static
drop (1.06%) and the mutants caught (93.3% of all, 90.0% of the control
mutants) are those of route 10's run.

==========================  =====================  =====================
Figure (sign-off)           Route 10               ECO 2
==========================  =====================  =====================
Placed cells                51,527                 51,527
Setup slack at SS           +45.6 ps               +45.6 ps
Hold slack at SS, TT, FF    +4.1, +3.2, +0.9 ps    +3.0, +3.6, +1.1 ps
Power at SS, static drop    69.05 mW, 1.06%        69.05 mW, 1.06%
Cells added, removed        -                      9, 9 (the used spares)
Cells resized, moved        -                      0, 0
Nets rerouted               -                      34 (estimate 46)
==========================  =====================  =====================

What failed or stayed open
--------------------------

- The goals of at most 0 cells added and 0 removed fail with 9 of each. The
  specification has a used spare take the name of the cell it becomes, and
  the sign-off command counts a renamed cell as one removed and one added.
  The ``except`` entry of the frozen table (the nine spare names, written by
  ``make eco2-frozen`` after checking that each pair has one master, place and
  orientation) lets the placement item pass, but it does not lower the
  figures. The goals stand as they were set before the first run.
- The first frozen run held the signal layers (``layers = ["M2", ..., "V6"]``),
  and every one of them failed with the rerouted nets' wires (``layer/M2: 33
  changes``), because the table's ``layers`` are the layers that must not
  change. The table now holds M8, M9, V7 and V8, where only the supply grid
  lies.
- The record check fails until ``runs/signoff.csv`` has a row for
  sicd-eco2, which a run with ``--record`` writes. No such run was made.
- ``make eco2-src`` copies ``tb/`` from the working tree, where another
  change to the testbench was in progress during these runs. The whole run's
  bench therefore ran that testbench (``sicd_tb.sv`` with sha256
  f1b78f17..., as its report lists it), which is neither 6b0cb75's nor
  9382f16's. The committed ``rtl/``, ``tb/`` and ``design.json`` of 9382f16
  with the test patch passed the bench as well
  (``build/signoff/eco2_head_bench``: 15 of 15 items). Gate simulation,
  coverage and mutants ran with the working tree's testbench only.
- Cells resized and moved are 0, and nets rerouted (34) are within the
  estimate of 46.
- The hold repair with spare buffers had nothing to do on this layout. It was
  tried in ``build/eco2/trial_repair`` with a margin of 0.8 ps, where it put
  three spare BUFx4 (clusters c30, c43, c44, 7 to 12 um away) in front of the
  three ``u_rx.beat_data`` ends under the margin and left no miss. With a
  margin of 2 ps it stopped, because more ends near the west edge wanted a
  buffer than the clusters there have (one BUFx4 each).
- A scratch patch (kept outside the repository) that put ``limit_copy``
  behind a new clock gate stopped the cone step with ``u_seq.u_limit_gate.u_icg
  is a new clock gate. A fix with new gated state is made as a functional
  ECO, not on the spare cells.`` The stage takes no spare clock gate.
- A changed output port stops the edit. No patch has needed one.
- The test patch exercises no freed cell behind a hold buffer and no inverted
  reuse of a base net, so those paths of the scripts are unexercised.
- The project's own checks passed on the ECO layout (``make eco2-checks``):
  scan shift through 16 chains over all 12,251 flops, reset with no unknown
  control output on both netlists, the layout targets, and the floorplan and
  spare check with the lists of used spares and freed cells (97 complete
  clusters, every functional cell within 18.6 um). ``make eco2-checks-faults``
  saw the spare check fail on a freed cell cut from its tie net and on a list
  of used spares without its first line.
- The hand-off views of the ECO layout were not written.

Run times
---------

With four threads for the layout tool (synthesis runs on the eight threads
that its script sets). The ranges come from the runs of the stage, which
shared the machine with other jobs.

==============================  ============
Step                            Time
==============================  ============
Synthesis                       50 to 74 s
Cones, with mapping             44 to 60 s
Edit with global route          3 to 7 s
Detailed route                  6 to 8 s
Hold repair (nothing to do)     49 to 66 s
Timing, six scenes              43 to 62 s
Final database                  3 to 5 s
GDS merge                       84 s
Final reports                   51 to 76 s
GDS layer comparison            65 to 82 s
==============================  ============
