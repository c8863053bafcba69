Huesca-SICD release notes
=========================

Release 1.0
-----------

Release run: to be recorded.

Release 1.0 is the first hand-off of ``sicd`` to chip integration. The block
is the return-link burst demodulator with 32 lag engines, hardened flat on
ASAP7 at 1.0 GHz with ten SRAMs, in the outline fixed at RTL freeze
(244.242 x 162.810 um). How to place, connect, time and test it is in the
integration notes (Huesca-SICD integration notes).

Contents
~~~~~~~~

``make handoff`` writes the views from the routed database into
``build/handoff``. The abstract and the timing models are also committed in
``views/``.

.. list-table::
   :header-rows: 1

   * - Item
     - File
   * - Layout
     - ``build/handoff/sicd.gds``
   * - Abstract
     - ``views/sicd.lef``
   * - Timing models, functional mode
     - ``views/sicd_SS.lib`` (0.63 V, 100 C), ``views/sicd_TT.lib`` (0.70 V,
       25 C), ``views/sicd_FF.lib`` (0.77 V, 0 C)
   * - Scan-inserted routed netlist
     - ``build/handoff/sicd.v``
   * - Parasitics
     - ``build/handoff/sicd.spef``
   * - Constraints, both modes
     - ``build/handoff/sicd_func.sdc``, ``build/handoff/sicd_shift.sdc``
   * - Standalone constraints, both modes
     - ``views/sicd_func_SS.sdc``, ``views/sicd_func_FF.sdc``,
       ``views/sicd_shift_SS.sdc``, ``views/sicd_shift_FF.sdc``
   * - Timing reports at SS and FF
     - ``build/handoff/reports/``, summaries in ``views/timing/``
   * - Documents
     - specification, interface description, integration notes, design review

The RTL, the testbench, the reference model and the flow that built the views
are in the same commit as the release.

Figures
~~~~~~~

The figures below are route 7's (commit c48b62e, sign-off run
``build/signoff/sicd_route7``, ``runs/signoff_route7.rst``) and will be
replaced by the release run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Route 7
   * - Worst setup slack, SS, func
     - 0 or more at 1.0 GHz
     - +75.7 ps
   * - Worst hold slack, FF, func and shift
     - 0 or more
     - +10.2 ps
   * - Clock insertion delay and skew, SS
     - sign-off limits
     - 251.3 ps and 38.6 ps
   * - Placed cells
     - about 50,000 (estimate)
     - 64,087, of which 6,498 hold buffers
   * - Synthesized cells
     -
     - 52,632
   * - Cell area
     -
     - 10,478 um2
   * - Die
     - at most 39,766 um2
     - 244.242 x 162.810 um (39,765 um2)
   * - SLVT share
     - at most 32% of cells
     - 14.6%
   * - Stall path, SS
     - one cycle, no exception
     - +330.5 ps
   * - Static IR drop
     - 2% per rail, block and chip together
     - 1.28% (estimate)
   * - Power
     -
     - 73.7 mW (estimate)
   * - Scan chains
     - 16, every flop
     - 873 to 874 flops, 13,981 in all
   * - Burst busy cycles
     - at most 5,000
     - 1,962
   * - Window cycles
     - at most 364,000
     - 86,285
   * - Coverage, lines and branches
     - 90%
     - 99.5% and 97.9%
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 90%
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The placed cell count is well above the estimate of 50,000, even with
  ENGINES at its smallest legal value, 32. Hold buffers make up most of what
  layout adds.
- The SRAMs have typical-only timing views and estimated power, so every
  figure that rests on them is an estimate. The GDS leaves the SRAM cells
  empty, because the kit has no layout for them.
- The polarity of each scan chain is not recorded and must be taken from the
  netlist.
- The testbench's runs take 36 to 42 s together, against the 40 s that the
  sign-off command notes.
- The design's known limitations are listed in the specification (Huesca-SICD
  specification, section Known limitations).
