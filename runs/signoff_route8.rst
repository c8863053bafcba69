Route 8 sign-off run
====================

Route 8 is the first layout with the repair aimed at table timing, the SDCs
read again once the wires have parasitics, the shared clock branches and
the post-route ECO stage (``clock_structure.rst``, ``eco_stage.rst``). The
RTL is route 7's. It was built in ``build/flow/run`` from commit e5803cb,
and the hand-off views were written at commit 46cd9de, which changed only
how they are written. The whole sign-off run, with ``--record``, went to
``build/signoff/sicd_route8`` and ended::

    SIGNOFF PASS sicd: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv``. The ``rebuilt`` check held the committed views
to the ones that ``make views`` had just written. The project's own checks
(``make checks``) passed on the same build::

    scan_shift: pass, 16 chains over all 13981 flops, lengths 873 to 874
    reset_x: pass, 40000 edges, resets from edges 1 and 20000, 18 packets out
    layout_targets: pass, SLVT share 5.9% (3294 of 56220 cells, cap 32%)
    layout_targets: pass, stall path worst setup slack 240.1 ps at SS, extracted wires
    check_floorplan: all passed
    sdc_compare: pass, 1686 endpoints within 0.5 ps, largest difference 0.311 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 7
     - Route 8
   * - Setup WNS, SS
     - +75.7 ps
     - +34.3 ps
   * - Hold WNS, FF, func and shift
     - +10.2 ps
     - +1.3 ps
   * - Hold WNS, SS and TT
     - not recorded
     - +5.2 ps and +4.5 ps
   * - Clock latency, skew, port skew at SS
     - 251.3, 38.6, 17.5 ps
     - 266.0, 34.9, 9.9 ps
   * - Clock slew
     - 37.9 ps
     - 40.8 ps
   * - Power, IR drop
     - 73.7 mW, 1.28%
     - 72.7 mW, 1.26%
   * - Synthesized cells, placed cells
     - 52,632, 64,087
     - 52,632, 56,220
   * - Hold buffers
     - 6,498
     - 739
   * - Cell area, utilization
     - 10,478 um2, 59.6%
     - 9,920 um2, 58.1%
   * - SLVT share, stall path slack
     - 14.6%, +330.5 ps
     - 5.9%, +240.1 ps
   * - Mutants caught, all and control
     - 96.7% and 90%
     - 96.7% and 90%
   * - Coverage, lines and branches
     - 99.5% and 97.9%
     - 99.5% and 97.9%
   * - Bench, CPU time of the twelve runs
     - not recorded
     - 30.8 s

Repair now buys only what sign-off asks for, so both slacks are smaller than
route 7's and the layout is 7,867 cells smaller. The worst drop is 8.8 mV on
VSS. Power and IR drop rest on the SRAMs' estimated power, and paths
through the SRAMs on their typical-only views, so those figures are
estimates.

Worst paths
-----------

The tables are written by ``runs/quote_paths.py`` from the run's
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``. The clock
columns give the arrival at the launching and capturing register from its
own edge, with the early and late derates applied as the report applies
them, and the reconvergence credit. Shift mode's worst hold paths are the
same as functional mode's, and its setup paths have over 5.6 ns of slack.

Setup at SS, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Largest steps (ps)
     - Clock at launch / capture (ps)
   * - ``u_search.u_feed.line[18]$_DFF_P_``
     - ``u_search.g_tap[1].g_engine[0].u_engine.partial[13]$_DFF_P_``
     - +34.3
     - SDFHx1_ASAP7_75t_L 72.1, OR3x2_ASAP7_75t_SL 68.3, AO32x1_ASAP7_75t_SL 63.5
     - 287.1 / 236.2, credit 13.2
   * - ``u_search.u_feed.line[44]$_DFF_P_``
     - ``u_search.g_tap[2].g_engine[0].u_engine.partial[13]$_DFF_P_``
     - +36.8
     - SDFHx1_ASAP7_75t_L 84.4, AO332x1_ASAP7_75t_L 60.0, XOR2x2_ASAP7_75t_L 59.5
     - 284.5 / 242.7, credit 21.4
   * - ``u_search.u_feed.line[39]$_DFF_P_``
     - ``u_search.g_tap[2].g_engine[0].u_engine.acc_i[14]$_DFF_P_``
     - +41.2
     - FAx1_ASAP7_75t_L 77.2, SDFHx1_ASAP7_75t_L 76.5, FAx1_ASAP7_75t_L 49.1
     - 287.9 / 242.9, credit 21.4
   * - ``u_search.u_feed.line[8]$_DFF_P_``
     - ``u_search.g_tap[0].g_engine[0].u_engine.partial[12]$_DFF_P_``
     - +41.5
     - SDFHx1_ASAP7_75t_SL 71.1, OA33x2_ASAP7_75t_SL 70.5, BUFx5_ASAP7_75t_SL 47.7
     - 286.5 / 236.8, credit 13.2
   * - ``u_desp.u_on_time_i.sum[0]$_DFF_P_``
     - ``u_desp.u_loop.vector_a[15]$_DFF_P_``
     - +43.1
     - FAx1_ASAP7_75t_SL 86.9, SDFHx1_ASAP7_75t_L 71.3, FAx1_ASAP7_75t_L 57.2
     - 288.8 / 246.2, credit 14.8

Hold at FF, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Largest steps (ps)
     - Clock at launch / capture (ps)
   * - ``u_search.g_tap[2].g_engine[1].u_engine.energy[12]$_DFF_P_``
     - ``u_search.g_tap[2].g_engine[5].u_engine.low[4]$_DFF_P_``
     - +1.3
     - SDFHx1_ASAP7_75t_L 37.6, wire 1.0
     - 140.4 / 170.0, credit 6.9
   * - ``smp_tdata[35]``
     - ``u_rx.beat_data[35]$_DFF_P_``
     - +1.5
     - wire 18.9, BUFx2_ASAP7_75t_L 12.1, BUFx12f_ASAP7_75t_L 10.8
     - reference 146.1 / 176.1, credit 0.0
   * - ``u_arb.bank_addr[26]$_DFF_P_``
     - ``u_bank3.u_mem``
     - +2.8
     - SDFHx1_ASAP7_75t_L 32.6, INVx1_ASAP7_75t_L 14.7, wire 0.5
     - 144.0 / 143.7, credit 12.7
   * - ``u_arb.bank_addr[25]$_DFF_P_``
     - ``u_bank3.u_mem``
     - +2.9
     - SDFHx1_ASAP7_75t_L 32.6, INVx1_ASAP7_75t_L 14.8, wire 0.6
     - 143.9 / 143.7, credit 12.7
   * - ``smp_tdata[58]``
     - ``u_rx.beat_data[58]$_DFF_P_``
     - +3.2
     - BUFx4_ASAP7_75t_L 17.8, wire 13.5, wire 0.7
     - reference 146.1 / 163.5, credit 0.0

The setup paths are the engines' accumulators, fed from the code line of
the search feed, and one loop accumulator of the despreader. Each is a carry
chain of full adders behind a register with 70 to 85 ps of clock-to-output
at SS, and the launching register's clock arrives 40 to 50 ps after the
capturing one's once the 5% derates are counted on the unshared tree. Setup
repair stopped once these reached its aim, which is why route 8's setup
slack is 41 ps under route 7's.

The hold paths are direct register-to-register paths, the sample inputs and
the arbiter's address into bank 3. Each is limited by the skew between
branches that share little of the tree (6.9 ps of credit or none) and by the
8 ps uncertainty, and repair stopped at zero on them by design. The
``smp_tdata`` paths count from a reference register on the tree's mean, while
``u_rx.beat_data`` is clocked 17 to 30 ps later.
