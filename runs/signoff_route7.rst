Route 7 sign-off run
====================

Route 7 is the layout of the RTL with design review rows R19 to R23, with the
M5 core straps every 5.4 um (``ir_channel_straps.rst``) and the scan chain
walk that takes clock inverters as inverters (``scan_reorder_walk.rst``). It
was built in ``build/flow/run`` from commit c48b62e. The whole sign-off run,
with ``--record``, went to ``build/signoff/sicd_route7`` and ended::

    SIGNOFF PASS sicd: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv`` (commit 1937729). The hand-off views in
``views/`` were written from this layout, and the ``rebuilt`` check held them
to the ones that ``make handoff`` had just built. The project's own checks
(``make checks``: scan shift, four-state reset, SLVT share, stall path, and
the floorplan and scan targets on the routed DEF) passed, and
``make checks-faults`` saw each of them fail on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4 (frozen RTL)
     - Route 5
     - Route 7
   * - Setup WNS, SS
     - +102.1 ps
     - +79.4 ps
     - +75.7 ps
   * - Hold WNS, FF, func and shift
     - +8.5 ps
     - +5.6 ps
     - +10.2 ps
   * - Clock latency, skew, port skew at SS
     - 234.6, 46.6, 26.4 ps
     - 269.2, 37.0, 19.0 ps
     - 251.3, 38.6, 17.5 ps
   * - Power, IR drop
     - 72.7 mW, 1.66%
     - 73.4 mW, 2.95%
     - 73.7 mW, 1.28%
   * - Synthesized cells, placed cells
     - 51,394, 59,496
     - 52,632, 60,992
     - 52,632, 64,087
   * - Cell area
     - 9,954 um2
     - 10,309 um2
     - 10,478 um2
   * - Mutants caught, all and control
     - 86.7% and 90%
     - 93.3% and 90%
     - 96.7% and 90%
   * - Coverage, lines and branches
     - 98.9% and 97.5%
     - 98.9% and 97.5%
     - 99.5% and 97.9%
   * - Scan chains
     - 847 to 849 flops
     - not checked
     - 873 to 874 flops, 13,981 in all
   * - SLVT share, stall path slack
     - 13.4%, +283.2 ps
     - not checked
     - 14.6%, +330.5 ps

The placed cells grew by 3,095 from route 5, nearly all hold buffers (6,498
against 3,657), as described in ``ir_channel_straps.rst``. The worst drop
is still at a clock leaf buffer at a row end of the channel between banks 1
and 2, now 8.9 mV. Power and IR drop rest on the SRAMs' estimated power, and
paths through the SRAMs on their typical-only views, so those figures are
estimates.
