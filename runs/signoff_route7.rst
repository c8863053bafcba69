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

Release run
-----------

``make signoff`` was then run from a clean clone of commit 1937729 whose
``build`` was a link to an empty folder. It synthesized and laid out the block
again (the flow's figures at every stage equal route 7's: 64,087 cells, 6,498
hold buffers, setup +47.1 ps and hold +4.8 ps in the flow's extracted
report), wrote the hand-off views, and ran the sign-off command and the
project's own checks. It took 38 minutes and ended::

    SIGNOFF PASS sicd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    scan_shift: pass, 16 chains over all 13981 flops, lengths 873 to 874
    reset_x: pass, 40000 edges, resets from edges 1 and 20000, 18 packets out
    layout_targets: all passed
    check_floorplan: all passed

The record check compared all 17 figures with ``runs/signoff.csv`` and passed,
and the rebuilt check found the new views equal to the committed ones. The
lock check was not applicable there, since the clone stands outside the
project's folder and has no copy of the locked limits to compare with; the
same limits file is in the repository and was compared in route 7's run.
