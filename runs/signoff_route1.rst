First routed layout and its sign-off run
========================================

This was the first layout of the block taken through every stage to GDS, at
48 engines (61,358 synthesized cells, 15,520 registers), on the working tree
over commit 0604197. The flow ran in ``build/flow/run`` and the whole sign-off
run in ``build/signoff/sicd_route1`` (``-j 4``, 61 minutes, 19 GB at its
peak). The verdict was SIGNOFF FAIL, with 18 checks passed.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (extracted)
     - Sign-off
   * - Setup WNS, func, SS
     - +49.1 ps
     - +109.7 ps
   * - Hold WNS, func, FF
     - +5.1 ps
     - +12.0 ps
   * - Hold WNS, shift, SS
     - not timed
     - -31.3 ps
   * - Clock latency at SS
     - 275.9 ps
     - 277.8 ps
   * - Clock skew
     -
     - 36.0 ps
   * - Clock slew at TT
     -
     - 35.4 ps
   * - Placed cells
     - 73,859
     - 73,859
   * - SLVT share
     - 15.9%
     -
   * - Router violations
     - 0
     - 0
   * - DRC markers (not stock)
     -
     - 133

Global routing ended with no overflow on its first pass and one track over
the adjusted capacity after repair (see ``global_route_congestion.rst``).
Antenna checks are empty, because the kit's LEF has no antenna rules.

Failures that the layout caused
-------------------------------

``slack``: hold in shift mode misses at every corner on one path::

    fail hold/shift/SS: -0.031309 ns (at least 0), rst_n to u_reset_sync.first$_DFF_P_/D

Functional mode bounds ``rst_n`` by ``set_max_delay`` and removes its hold
check, because the pin is asynchronous. Shift mode times it as an ordinary
input with a minimum delay of 0, and the flow repaired only functional mode,
so nothing padded this path. The synchronizer's first flop sits on a late
branch of the tree (322 ps at SS against the reference register's 283 ps).
The repair stages now time shift mode too, at SS and FF
(``flow/shift_mode.tcl``).

``drc``: two rules that stock blocks do not break::

    fail rule/M6.W.2: 120 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 13 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Both come from the power grid. Each stack from an M5 strap up to an M8 strap
spans the whole 1.6 um strap with 20 rows of cuts, so its M6 landing is
1.536 um tall, and the M7 landing has no side enclosure for the V7 cuts at its
ends. The connection now takes at most eight rows of cuts, which keeps the
landing at 0.60 um.

Failures outside the layout
---------------------------

The testbench's workload run ended on its watchdog (``no transfer for 200001
cycles``), so ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``,
``ir`` and ``goals`` could not judge anything. ``design`` failed because
``tests/cases`` did not exist yet, and ``record`` because there is no
``runs/signoff.csv`` yet. Power and IR drop were therefore not measured on
this layout.
