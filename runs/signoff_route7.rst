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

Worst paths
-----------

Route 7's own run folder is gone. The flow of commit d2a6963 rebuilt route 7
exactly (64,087 cells, 6,498 hold buffers, the same flow figures at every
stage), and the sign-off command's slack check on that rebuild
(``build/signoff/base_slack``) gave the same +75.7 ps setup and +10.2 ps hold.
The tables come from that run, written by ``runs/quote_paths.py``. The worst
setup path of all, +75.7 ps, is the ``rst_n`` bound of 500 ps to the reset
synchronizer, which two hold buffers take 117 ps of. The tables list the
clock group.

Setup at SS, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Largest steps (ps)
     - Clock at launch / capture (ps)
   * - ``u_search.g_tap[1].g_engine[5].u_engine.partial[10]$_DFF_P_``
     - ``u_search.g_tap[1].g_engine[5].u_engine.energy[19]$_DFF_P_``
     - +113.8
     - SDFHx1_ASAP7_75t_L 76.5, FAx1_ASAP7_75t_L 47.2, FAx1_ASAP7_75t_L 46.7
     - 266.7 / 230.8, credit 16.9
   * - ``u_search.g_tap[2].g_engine[1].u_engine.partial[10]$_DFF_P_``
     - ``u_search.g_tap[2].g_engine[1].u_engine.energy[19]$_DFF_P_``
     - +130.4
     - SDFHx1_ASAP7_75t_L 65.5, BUFx2_ASAP7_75t_L 54.6, FAx1_ASAP7_75t_L 41.3
     - 261.0 / 223.4, credit 15.9
   * - ``u_search.u_feed.line[44]$_DFF_P_``
     - ``u_search.g_tap[2].g_engine[2].u_engine.partial[12]$_DFF_P_``
     - +131.1
     - SDFHx1_ASAP7_75t_L 60.3, FAx1_ASAP7_75t_L 48.8, XNOR2x2_ASAP7_75t_L 47.0
     - 271.4 / 219.9, credit 7.5
   * - ``u_search.u_feed.line[44]$_DFF_P_``
     - ``u_search.g_tap[2].g_engine[4].u_engine.partial[13]$_DFF_P_``
     - +131.9
     - SDFHx1_ASAP7_75t_L 60.3, XNOR2x2_ASAP7_75t_SL 53.6, FAx1_ASAP7_75t_L 44.7
     - 271.4 / 221.8, credit 7.5
   * - ``u_search.u_feed.line[44]$_DFF_P_``
     - ``u_search.g_tap[2].g_engine[2].u_engine.partial[13]$_DFF_P_``
     - +132.3
     - SDFHx1_ASAP7_75t_L 60.3, FAx1_ASAP7_75t_L 48.8, XNOR2x2_ASAP7_75t_L 47.0
     - 271.4 / 219.9, credit 7.5

Hold at FF, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Largest steps (ps)
     - Clock at launch / capture (ps)
   * - ``u_canc.u_sub.u_replica.values[44]$_DFF_P_``
     - ``u_canc.u_sub.u_replica.values[46]$_DFF_P_``
     - +10.2
     - SDFHx1_ASAP7_75t_L 30.0, wire 0.1
     - 146.3 / 169.2, credit 17.7
   * - ``u_canc.u_reest.u_window.previous_word[26]$_DFF_P_``
     - ``u_canc.u_reest.u_window.previous_word[45]$_DFF_P_``
     - +10.6
     - SDFHx1_ASAP7_75t_L 29.3, wire 0.1
     - 131.1 / 152.9, credit 17.6
   * - ``u_desp.u_fetch.queue[3].word[17]$_DFF_P_``
     - ``u_desp.u_fetch.queue[3].word[103]$_DFF_P_``
     - +11.6
     - SDFHx1_ASAP7_75t_L 29.4, wire 0.1
     - 134.7 / 159.1, credit 20.2
   * - ``u_rx.win_ready$_DFF_P_``
     - ``u_canc.u_bits.current_word[1]$_DFF_P_``
     - +11.7
     - SDFHx1_ASAP7_75t_L 29.4, wire 0.1
     - 148.2 / 169.7, credit 17.5
   * - ``u_desp.u_fetch.queue[0].word[83]$_DFF_P_``
     - ``u_desp.u_fetch.queue[0].word[100]$_DFF_P_``
     - +11.7
     - SDFHx1_ASAP7_75t_L 30.0, wire 0.1
     - 135.7 / 159.3, credit 20.0

The setup paths are the engines' accumulators behind their carry chains of
full adders, with over 100 ps to spare. The hold paths are scan neighbours
and direct register-to-register paths, limited by the skew between the
branches at launch and capture and the 8 ps uncertainty. They kept about
10 ps because repair then read hold with coupling that sign-off does not
count (``clock_structure.rst``).
