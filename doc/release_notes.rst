Huesca-SICD release notes
=========================

Each release is named by its commit. The repository carries no tags, so a
clone shows a release only by the commit in this table.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Release run
   * - 1.0
     - ec2fdbb
     - route 8
     - ``make release`` from a fresh clone, SIGNOFF PASS with ``--release``
       (release 1.0 run record)

Release 1.0
-----------

Release 1.0 is commit ec2fdbb. Its release run, ``make
release`` from a fresh clone of that commit with an empty build folder, gave
SIGNOFF PASS with ``--release`` (30 checks passed, nothing open) and passed
the project's own checks in 2,637 s (``runs/release_1.0.rst``).

It is the first hand-off of ``sicd`` to chip integration. The block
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
are in the release commit, ec2fdbb. The release
run is ``make release`` from a fresh clone of that commit with an empty build
folder: it builds the layout, writes the hand-off views, runs the sign-off
command with ``--release`` and then the project's own checks. Its record is
``runs/release_1.0.rst``.

Figures
~~~~~~~

The figures below are route 8's (flow of commit e5803cb, sign-off run
``build/signoff/sicd_route8``, ``runs/signoff_route8.rst``). The release run
rebuilt the same layout, and its record check found every recorded figure
equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Route 8
   * - Worst setup slack, SS, func
     - 0 or more at 1.0 GHz
     - +34.3 ps
   * - Worst hold slack, func and shift
     - 0 or more at every corner
     - +1.3 ps at FF, +4.5 ps at TT, +5.2 ps at SS
   * - Clock insertion delay, skew and port skew, SS
     - sign-off limits
     - 266.0 ps, 34.9 ps and 9.9 ps
   * - Placed cells
     - about 50,000 (estimate)
     - 56,220, of which 739 hold buffers
   * - Synthesized cells
     -
     - 52,632
   * - Cell area
     -
     - 9,920 um2
   * - Die
     - at most 39,766 um2
     - 244.242 x 162.810 um (39,765 um2)
   * - SLVT share
     - at most 32% of cells
     - 5.9%
   * - Stall path, SS
     - one cycle, no exception
     - +240.1 ps
   * - Static IR drop
     - 2% per rail, block and chip together
     - 1.26% (estimate)
   * - Power
     -
     - 72.7 mW (estimate)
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
   * - Standalone SDC against the project's
     - equal slack within 0.5 ps
     - 1,686 port endpoints within 0.311 ps
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The placed cell count, 56,220, is above the estimate of 50,000, even with
  ENGINES at its smallest legal value, 32. The layout adds 3,588 cells to the
  synthesized netlist, 739 of them hold buffers.
- Hold slack at sign-off is small (+1.3 ps at FF), because repair stops at
  zero on sign-off's reading of the timing.
- The SRAMs have typical-only timing views and estimated power, so every
  figure that rests on them is an estimate. The GDS leaves the SRAM cells
  empty, because the kit has no layout for them.
- Scan chain polarity follows the layout (route 8: chains 0, 4 and 8 invert)
  and must be taken from the netlist.
- The design's known limitations are listed in the specification (Huesca-SICD
  specification, section Known limitations).
