Route 3 sign-off run
====================

Route 3 was the first layout at 32 engines with shift mode in the repair
stages, the grid's M5 to M8 vias cut to eight rows and the banks of each pair
abutting exactly (commit 331c6dc with the working tree, ``build/flow/run``).
The whole sign-off run went to ``build/signoff/sicd_route3`` (``-j 4``, 77
minutes, 19 GB at its peak) and ended SIGNOFF FAIL with 27 checks passed.
Every check of timing, layout and decks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1 (48 engines)
     - Route 3
   * - Setup WNS, func, SS
     - +109.7 ps
     - +111.0 ps
   * - Hold WNS, FF (func and shift)
     - +12.0 ps, shift -31.3 ps
     - +10.5 ps, shift +10.5 ps
   * - Clock latency, skew
     - 277.8 ps, 36.0 ps
     - 234.5 ps, 45.4 ps
   * - Clock slew at TT
     - 35.4 ps
     - 40.0 ps
   * - DRC markers outside stock classes
     - 133
     - 0
   * - Power, IR drop
     - not measured
     - 72.7 mW, 1.67% (11.7 mV)
   * - Placed cells, cell area
     - 73,859, 12,188 um2
     - 60,923, 10,037 um2

The two checks that failed were outside the layout::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sicd

The surviving mutants sit in ``sicd.v`` (``rst_n_delay1`` stuck at 1),
``renc_rx.v`` (a bit of the ``drop_base`` constant), ``bank_arb.v``
(``order_grant[5]`` stuck at 0), ``corr_feed.v`` (``chain_ready`` never
cleared) and ``desp_top.v`` (``running`` stuck at 1). They need testbench
runs that reach them. The record check waits for a run with ``--record``.

The DRC deck ran on 85 of the die's 425 windows, and 24,209 markers fell in
the 13 rule classes that stock blocks also break. Power and IR drop rest on
the SRAMs' estimated power from the limits file, so both are estimates.
