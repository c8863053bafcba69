ECO 1: skipped windows
======================

Release 1.1 loses a window whose window-ready arrives while an earlier window
still waits to start (design review R25). Release 1.2 fixes this without laying
the block out again. The RTL of release 1.1 stays as it is, the fix is a patch
in this folder, and a stage of the flow changes route 9's routed database to
the patched RTL. The specification (section Loop sequencer, Window) and the
interface description (section Soft-decision stream) give the behaviour.

Patches
-------

``make eco1-src`` copies ``rtl/`` and ``tb/`` to ``build/eco1/src`` and applies
the patches in name order with ``patch -p1``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``01-skipped-window-rtl.patch``
     - Sequencer: the window number counts every start and skip, and a window
       that waited behind a newer one gets its status packet without a search
   * - ``02-skipped-window-tb.patch``
     - Testbench: the review run also plays the cases ``skipped`` and
       ``listed``, and every run checks window order and the skipped window's
       status packet

The patched copy is synthesized as the flow synthesizes
(``build/eco1/synth/sicd.v``). That netlist is the reference against which the
sign-off command proves the ECO's netlist.

Plan
----

The patch changes the next-state logic of these sequencer registers and the
enables of two clock gates. It adds no flop and no clock gate, so the scan
chains and the clock tree stay as they are.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
   * - ``window_number``
     - 16
   * - ``win_base``, ``list_base``
     - 11 each
   * - ``list_valid``, ``list_previous``
     - 32 each
   * - ``end_cycles``
     - 20
   * - ``state``, ``searches``
     - 3 and 1 of their bits
   * - ``pending``, ``overrun_flag``, ``search_start``, ``status_request``
     - 1 each
   * - enables of ``u_flags_gate`` and ``u_end_gate``
     - 2

The ECO stage builds the fan-in cones of these 136 registers and gates from the
patched netlist into the routed database, moves the registers' inputs to them
and removes the old cells that then drive nothing. ``plan_cones.py`` counts the
cones in both synthesized netlists::

    python3 eco/plan_cones.py build/flow/synth/sicd.v build/eco1/synth/sicd.v \
      --registers 'u_seq\.((window_number|win_base|list_base|list_valid|list_previous|end_cycles|state|searches|overrun_flag|pending|search_start|status_request)\[?|(u_flags_gate|u_end_gate)\.)'

    build/flow/synth/sicd.v: 136 registers and gates, 389 cells in their cones, 232 of them shared with other registers, 157 their own
    build/eco1/synth/sicd.v: 136 registers and gates, 480 cells in their cones, 241 of them shared with other registers, 239 their own

So at most 480 cells are added if every cone is built anew, and about 157 of
route 9's cells lose their last load, more where the layout added buffers in
those cones. Every other cell keeps its place. The goals of the ECO's sign-off
configuration leave room for repair after routing (hold buffers and resized
cells, as the post-route ECO stage added on route 9):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - From
   * - cells added
     - 700 at most
     - 480 cone cells and up to 220 repair cells
   * - cells removed
     - 300 at most
     - 157 cells of the old cones and the buffers in them
   * - cells resized
     - 200 at most
     - repair of the new cones' paths
   * - cells moved
     - 100 at most
     - only resized cells may move, since the others are locked
   * - nets rerouted
     - 1,500 at most
     - the nets of the new and removed cells and their neighbours

On both patches the stage built 456 cells for 131 changed points and removed
132, and the sign-off run counted 478 cells added, 154 removed, none resized
or moved and 978 nets rerouted, since each of the 22 registers that synthesis
renamed counts once as removed and once as added (the ECO stage's record,
``runs/eco1_stage.rst``).

Frozen
------

The ECO's configuration compares the result with route 9's routed database
(``build/flow/run/eco.def``, before fill) and keeps ports, pin shapes, pin
order, outline, placement and the clock tree. ``make eco1-frozen`` writes the
exceptions from the ECO stage's change reports: the removed cells, the old and
new names of the renamed registers, and any cell of route 9 that repair
moved. The netlist and the logic change by
design, new cells take their places on the lower layers, and the changed nets
are routed again, so the netlist, logic, base layers and wires are not kept.
