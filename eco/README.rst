ECO scripts
===========

ECO 1 (design review R25, skipped windows) was made in release 1.2 as a
functional ECO on route 9's routed database. Its RTL and testbench patches
were folded into ``rtl/`` and ``tb/`` for release 1.3, so the RTL is now
release 1.2's design and route 10 is laid out from it. Nothing on this branch
applies the patches again. Release 1.2 builds from its own commit (5116806),
where ``make eco1`` and ``signoff/sicd_eco1.toml`` still stand.

The synthesized netlist of the folded RTL has the checksum of the netlist that
release 1.2's ECO configuration named as its reference (``build/eco1/synth/sicd.v``
of the release 1.2 run)::

    79251fcb5412027b30125e31caefa2db93b23c02427495c6c626319d79bd8bb1  build/flow/synth/sicd.v

ECO 2: metal-only fixes on the spares
-------------------------------------

Route 10 carries 97 clusters of spare cells (specification, section Spare
cells). The ECO 2 stage makes a small RTL fix in metal on those spares,
starting from route 10's final database with its fill, so that only signal
wires and vias change. ``flow/eco2.mk`` drives it, with the patches in
``ECO2_PATCHES``. Until a fix of the design exists, that is the test patch
``tests/cases/eco2_test.patch``, which adds a copy of ``limit_flag`` and sends
the limit bit of the status packet as the AND of both copies. A real fix
replaces it on the command line::

    make eco2 ECO2_PATCHES="eco/01-name.patch" THREADS=4

Steps
~~~~~

Each step writes into ``build/eco2`` (``ECO2_BUILD``) and reruns only when
the contents of its inputs change, as the flow's stages do. A trial while
``build/eco2`` is in use runs in a folder of its own, for example ``make
eco2 ECO2_BUILD=build/eco2_dev THREADS=4``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``eco2-src``
     - patches applied with no fuzz
     - copies of ``rtl/`` and ``tb/`` in ``src/`` and the ECO's ``design.json``
   * - ``eco2-synth``
     - synthesis as ``make synth`` runs it
     - ``synth/sicd.v``, the reference for equivalence
   * - ``eco2-cones``
     - ``flow/eco_cones.py --mode spares``
     - ``run/eco2_edit.txt``, ``run/reports/eco2_cones.rpt`` with the spares
       in reach and the estimate of rerouted nets, and that estimate as the
       ``nets_rerouted`` goal of ``ECO2_CONFIG``
   * - ``eco2-edit``
     - ``flow/eco2_edit.tcl``
     - ``run/eco2_edit.odb``, the lists of used spares and freed cells, and
       ``run/reports/eco2_changes.rpt`` and ``eco2_chains.rpt``
   * - ``eco2-route``
     - ``flow/eco2_route.tcl``
     - ``run/eco2_route.odb``, ``run/reports/eco2_rerouted.rpt``
   * - ``eco2-repair``
     - ``flow/eco2_repair.tcl``
     - ``run/eco2_repair.odb``, with a spare BUFx4 in front of each end that
       misses hold, and ``run/reports/eco2_repair.rpt``
   * - ``eco2-timing``
     - ``flow/eco2_timing.tcl``, on route 10 first (``eco2-base-timing``)
     - ``run/eco2_timing.summary`` at SS, TT and FF in both modes, and
       ``run/reports/eco2_timing_clocks.rpt`` with the port budget reference
       and the rerouted clock nets before and after
   * - ``eco2``
     - ``flow/eco2_finish.tcl``, the GDS merge, the final reports and
       ``flow/gds_layer_diff.py``
     - ``run/final.def``, ``final.gds``, ``final.summary`` and
       ``run/reports/gds_layers.rpt``
   * - ``eco2-checks``
     - the project's checks on the ECO layout
     - scan shift, reset, layout targets, and the floorplan and spare check,
       with the list of used spares and, for the spare check, the list of
       freed cells
   * - ``eco2-checks-faults``
     - bad inputs of the spare check and the scan shift
     - a freed cell cut from its tie net, and the spare flop left out of the
       list of used spares
   * - ``eco2-base-timing``
     - ``flow/eco2_timing.tcl`` on route 10's final database
     - the same figures before the change, in ``base/``

How a fix is made
~~~~~~~~~~~~~~~~~

The cone step finds the changed points by function, as ECO 1's did, between
route 10's netlist and the patched one. It then cuts each changed cone at
every net whose function route 10 already has (a register output first, then
a port or macro output, then any gate, inverted if need be), so that only
the new logic is built. That logic is written as one module, and synthesis
maps it onto a Liberty file that holds the spare kinds alone (INVx1, AO32x1,
AOI21x1, OAI21x1, AO21x1, AND2x2, OR2x2, NAND2x1, NOR2x1, AOI22x1, XNOR2x2,
BUFx4, TIEHIx1 and TIELOx1, LVT, at SS), through the command
``SYNTH_SPARES`` of ``tools/``. The step then simulates the mapped cells
against the cones on every input pattern (on 4,096 random ones above 16
inputs) and stops on any difference or on a cell that is no spare kind. A
new register becomes an SDFHx1.

The step also reads route 10's ``final.def`` and counts the free spares of
each kind within the reach of the box round the changed points and the route
10 cells and registers that drive the cones. Where the mapping needs more of
a kind than that (six XNOR2 for a 6-bit compare where two to four clusters
are in reach), the kind is left out of the Liberty file and the cones are
mapped again, so that NAND2, NOR2 and the other kinds build the function.
The step stops where it would have to leave out INVx1 or needs more flops
than the reach holds. The count is an estimate, since each cell's place is
known only in the edit, and the report lists every mapping tried.

The step counts the nets that the edit will route again: new nets, base nets
that gain or lose a load, the tie nets, and the clock leaf, scan enable and
chain net of a new flop. All spares of a cluster hang on its one tie net, so
the tie nets are counted as at most the clusters in reach. ``make
eco2-cones`` writes the figure into the ``nets_rerouted`` goal of
``signoff/sicd_eco2.toml`` between its two marker lines (``make eco2-goal``).
A trial with a scratch patch names a copy of the configuration in
``ECO2_CONFIG``, so that the repository's goal stays that of the patch in
``ECO2_PATCHES``.

The stage takes no spare clock gate. The cone step stops on a new clock gate
and on a new register under a clock gate that route 10 lacks, and such a fix
with new gated state is made as a functional ECO. The clock gate of each
cluster stays tied low. It is kept because the clusters are fixed in the base
layers, for a later version of this stage that joins a gate between a leaf
and a new flop.

The edit keeps to the specification's rules (section Spare cells, Use by the
next ECO):

- Each new cell takes the nearest free spare of its kind to the mean of its
  loads and of the route 10 cells that drive its inputs, working back from
  the changed points. The stage stops if none lies within the reach of 20 um.
- A used spare leaves its tie net and keeps its name, because the sign-off
  command counts a renamed cell as one removed and one added.
  ``run/spares_used.txt`` pairs each spare's name with what it stands for
  (``spare_c78_flop u_seq.limit_copy``, ``spare_c69_nor2 eco2_cell_4``).
  The checks that tell spares from functional cells read it: the floorplan
  and spare check (``FLOW_SPARES_USED``), the scan shift and the layout
  targets (``CHECK_SPARES_USED``), and ``make eco2`` moves the used spares
  from ``spare_cells`` to ``cells`` in ``final.summary``.
- A register that synthesis names anew, such as one that gained an enable
  (``$_DFF_P_`` to ``$_DFFE_PP_``), keeps its name in the layout, and the edit
  finds it under that name.
- A point behind buffers that serve it alone is joined at the first of them,
  so that the hold buffers of the old path stay in the new one.
- A cell left without loads stays in place, with its inputs on the nearest
  spare tie net and its outputs open. ``run/spares_freed.txt`` lists it with
  that net for the floorplan check (``FLOW_SPARES_FREED``). A freed cell is
  only tied off. The next ECO takes spares by their names
  (``spare_cNN_kind``) alone, so it is not offered the freed cells.
- A constant zero takes no cell. The mapping ends in a TIELOx1, and the edit
  joins each pin that reads it to the tie net of the cluster nearest that
  pin. ``run/spares_constants.txt`` lists the pins with their tie nets. A
  constant one takes a free spare TIEHIx1 like any other kind.
- A new flop takes the clock leaf of the nearest flop under its own clock
  source, and goes on the chain right behind the nearest flop of that leaf,
  on a chain no longer than the shortest one plus one, with that flop's
  scan enable.
- The edit stops if any cell was added, removed, resized or moved, or if an
  input is left without a driver or a chain without its flops.

The nets whose pins changed lose their wires, the incremental global route
covers them in the edit's own session, and the detailed route wires only
them. Repair may use spare buffers alone. The repair step puts the nearest
free spare BUFx4 within the reach in front of each end that misses hold in
any scene, routes the nets that it cut, and adds the buffers to the list of
used spares. It stops where no spare buffer is in reach. A setup miss has no
such repair, so the timing step after it stops on any setup or hold miss.

The timing step also compares the layout with route 10, timed by the same
script (``make eco2-base-timing``). It prints the register that the SDCs
take as the reference of the port budgets, the one nearest the mean clock
arrival, with the mean at SS and FF before and after. It gives each clock
net in the route's list of rerouted nets with its latest arrival at its
loads at SS and FF before and after (``run/reports/eco2_timing_clocks.rpt``),
and stops where one moved by more than ``ECO2_CLOCK_STEP`` (1.0 ps).
A changed output port stops the edit as well.

Sign-off
~~~~~~~~

``signoff/sicd_eco2.toml`` judges the ECO layout against the patched RTL,
with the same limits as the block. Its ``[frozen]`` table starts from route
10's ``final.def`` and keeps base layers, placement, pins, pin order, outline
and ports, with the supply layers M8 and M9 and their vias V7 and V8. The
clock tree is not kept, because a new flop adds a sink to a leaf. The table
has no exceptions, since no cell is renamed. The goals hold the cells added,
removed, resized and moved at 0, and the nets rerouted at the cone step's
estimate. The record of the stage is ``runs/eco2_stage.rst``.

ECO 1's scripts
---------------

``flow/eco1.tcl``, ``flow/eco1_frozen.py`` and ``eco/plan_cones.py`` stay as
ECO 1 left them, and make does not call them on this branch.
``flow/eco_cones.py`` still writes ECO 1's edit by default (``--mode
functional``).

What went
---------

The two patches, ``flow/eco1.mk``, the ECO's sign-off configuration and its
hand-off views (``views/eco1/``) are at commit 5116806 only.
