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

What stays
----------

The stage scripts of ECO 1 stay as the base of the next ECO, which will be a
metal-only change onto the spare cells (specification, section Spare cells).
They are not called by make on this branch.

.. list-table::
   :header-rows: 1

   * - File
     - Use in ECO 1
     - Use in the next ECO
   * - ``flow/eco_cones.py``
     - finds the changed points by function, cone by cone, between the base
       netlist and the patched one
     - the same step, with the new cones mapped onto the spare kinds
   * - ``flow/eco1.tcl``
     - builds the new cones into the routed database, moves the loads and
       removes the cells that then drive nothing, routes incrementally and
       times at SS, TT and FF
     - the edit and timing steps, with new cells taken from free spares
       instead of new placements
   * - ``flow/eco1_frozen.py``
     - writes the ``[frozen]`` exceptions from the change reports
     - the same, with ``base_layers`` and ``placement`` kept
   * - ``eco/plan_cones.py``
     - counts the cones in both netlists before the edit
     - sizes the change against the free spares of each kind

What must change for a metal-only ECO
-------------------------------------

ECO 1 placed new cells, removed the cells that it left without loads and
repaired after routing, which a metal-only ECO must not do (specification,
section Spare cells, Use by the next ECO). Before they serve one:

- ``flow/eco1.tcl`` counts every scan flop as a chain flop. On route 10 it
  would stop on the spare flops, so it must leave ``spare_*`` cells out.
- Its cone builder must take each new cell from the nearest free spare of its
  kind and rename it, and write the list of used spares that the floorplan
  check reads (``FLOW_SPARES_USED``).
- Cells that lose their loads must be tied to a spare tie net and kept in
  place instead of removed.
- The repair after routing must be limited to the spare buffers.
- ``flow/eco_cones.py`` and the stage stop on a new clock gate. Either they
  learn to take a spare clock gate, or a fix with new gated state waits for a
  functional ECO.

What went
---------

The two patches, ``flow/eco1.mk``, the ECO's sign-off configuration and its
hand-off views (``views/eco1/``) are at commit 5116806 only.
