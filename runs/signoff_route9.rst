Route 9 sign-off run
====================

Route 9 is the layout of release 1.1: the RTL after the area changes and the
design review's fix R24, the outline fixed at the 1.1 RTL freeze, the M9
supply pairs centred on the core and the two-round ECO stage
(``area_1.1.rst``, ``eco_stage.rst``). It was built in ``build/flow/run``
from commit 6d75298, the views were written from it, and the whole sign-off
run, with ``--record``, went to ``build/signoff/sicd_route9`` and ended::

    SIGNOFF FAIL sicd (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults, record

Every check passed but one item group of ``gatesim``. The gate-level runs of
the synthesized netlist failed from the third random start (seed 2) in all
twelve runs, with the same two lines::

    BENCH FAIL cycle 1: soft beat at edge 2: restart flag 0, but the beat starts the first packet after reset
    BENCH FAIL cycle 2: soft beat at edge 3: restart flag 1, but the beat continues a packet

The runs from all ones and from the first and third starts pass, and so do
all four starts on the final netlist. At power-up rst_n is low from the
first edge, but it reaches the logic through the two-flop synchronizer, and
the ports close only after that (interface description, section Reset). Until
then soft_tvalid holds whatever its flop and the output buffer's flops
started with, and the testbench judges beats from edge 2. The sign-off
command's rule for these runs is to judge no output before reset has acted.
The interface description and the testbench's own rule that a beat stays
offered up to F + 2 fix the ports' state only from F + 3 on, so from a random
start the ports are undefined up to F + 2. (A synchronizer that asserted
asynchronously could close them at once, but the interface does not ask for
that.) The earlier netlists passed by the draw of their start values. The testbench is locked, so the item is listed in
``signoff/pending`` and the run with it gives SIGNOFF OPEN. The design was
not changed for it.

The run wrote ``runs/signoff.csv``. The ``rebuilt`` check held the committed
views to the ones that ``make views`` had just written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 8 (release 1.0)
     - Route 9 (release 1.1)
   * - Setup WNS, SS
     - +34.3 ps
     - +39.1 ps
   * - Hold WNS, FF (func and shift), TT, SS
     - +1.3, +4.5, +5.2 ps
     - +2.2, +6.3, +12.0 ps
   * - Clock latency, skew, port skew at SS
     - 266.0, 34.9, 9.9 ps
     - 257.6, 42.2, 26.3 ps
   * - Clock slew
     - 40.8 ps
     - 38.8 ps
   * - Power at SS (all, SRAMs, logic), IR drop
     - 70.5, 55.7, 14.8 mW, 1.26%
     - 69.3, 55.4, 13.9 mW, 1.06%
   * - Synthesized cells, placed cells
     - 52,632, 56,220
     - 46,994, 49,821
   * - Hold buffers
     - 739
     - 411
   * - Cell area, utilization
     - 9,920 um2, 58.1%
     - 8,798 um2, 57.1%
   * - Die
     - 244.242 x 162.810 um (39,765 um2)
     - 240.192 x 160.110 um (38,457 um2)
   * - Burst busy cycles, window cycles
     - 1,962, 86,285
     - 2,602, 92,043
   * - Coverage, mutants (all, control)
     - 99.5%, 97.9%; 96.7%, 90%
     - 99.2%, 97.5%; 90%, 85%

Route 8's power at SS comes from a run of the power and drop checks alone on
route 8's rebuilt database with the power corner at SS
(``build/signoff/r8_power_ss``); its sign-off run gave 72.7 mW at TT.

The six surviving mutants (three of all modules, three of the control logic)
are listed in the specification (section Known limitations).

Worst paths
-----------

Printed by ``runs/quote_paths.py build/signoff/sicd_route9``. The five worst
setup paths still run from the search feed's code line into the engines, with
the line's clock 41 ps after the engines' (``clock_structure.rst``, Release
1.1). The worst hold paths end at the feed's far chips and the engines'
operands, 2.2 to 2.5 ps clear.

Setup at SS, func mode
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Largest steps (ps)
     - Clock at launch / capture (ps)
   * - ``u_search.u_feed.line[6]$_DFF_P_``
     - ``u_search.g_tap[0].g_engine[4].u_engine.partial[12]$_DFF_P_``
     - +39.1
     - SDFHx1_ASAP7_75t_SL 64.5, FAx1_ASAP7_75t_L 54.8, OA332x1_ASAP7_75t_L 52.1
     - 272.5 / 231.3, credit 19.4
   * - ``u_search.u_feed.line[6]$_DFF_P_``
     - ``u_search.g_tap[0].g_engine[0].u_engine.partial[12]$_DFF_P_``
     - +40.7
     - SDFHx1_ASAP7_75t_SL 64.5, AO332x1_ASAP7_75t_L 57.0, FAx1_ASAP7_75t_L 55.3
     - 272.5 / 231.7, credit 19.4
   * - ``u_search.u_feed.line[44]$_DFF_P_``
     - ``u_search.g_tap[2].g_engine[3].u_engine.partial[12]$_DFF_P_``
     - +44.6
     - SDFHx1_ASAP7_75t_SL 72.9, AO332x1_ASAP7_75t_L 64.1, FAx1_ASAP7_75t_L 56.3
     - 272.4 / 229.4, credit 11.4
   * - ``u_search.g_tap[1].g_engine[2].u_engine.partial[10]$_DFF_P_``
     - ``u_search.g_tap[1].g_engine[2].u_engine.energy[19]$_DFF_P_``
     - +44.7
     - SDFHx1_ASAP7_75t_L 106.5, FAx1_ASAP7_75t_L 45.4, FAx1_ASAP7_75t_L 44.0
     - 276.4 / 230.7, credit 11.4
   * - ``u_search.u_feed.line[6]$_DFF_P_``
     - ``u_search.g_tap[0].g_engine[1].u_engine.partial[12]$_DFF_P_``
     - +45.6
     - SDFHx1_ASAP7_75t_SL 64.5, FAx1_ASAP7_75t_L 55.7, OA332x1_ASAP7_75t_L 52.9
     - 272.5 / 231.4, credit 19.4

Hold at FF, func mode
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Largest steps (ps)
     - Clock at launch / capture (ps)
   * - ``u_search.g_tap[3].g_engine[1].u_engine.q_hold[0]$_DFF_P_``
     - ``u_search.u_feed.far_chips[90]$_DFF_P_``
     - +2.2
     - SDFHx1_ASAP7_75t_L 35.7, wire 0.2
     - 135.1 / 160.5, credit 6.2
   * - ``u_search.u_feed.line[33]$_DFF_P_``
     - ``u_search.g_tap[0].g_engine[4].u_engine.operand[14]$_DFF_P_``
     - +2.5
     - SDFHx1_ASAP7_75t_L 30.2, wire 0.2
     - 136.5 / 161.0, credit 10.6
   * - ``u_canc.u_reest.chips[0]$_DFF_P_``
     - ``u_rx.first_half[35]$_DFF_P_``
     - +2.7
     - SDFHx1_ASAP7_75t_L 34.6, wire 0.5
     - 147.1 / 169.8, credit 3.4
   * - ``u_canc.u_sub.write_data_held[58]$_DFF_P_``
     - ``u_rx.first_half[54]$_DFF_P_``
     - +2.7
     - SDFHx1_ASAP7_75t_L 29.3, wire 0.1
     - 144.9 / 170.4, credit 12.0
   * - ``u_cfg.cfg_soft_scale[0]$_DFF_P_``
     - ``u_canc.u_gains.burst[2].segments[28]$_DFF_P_``
     - +2.9
     - SDFHx1_ASAP7_75t_L 32.9, wire 0.4
     - 140.0 / 167.2, credit 10.1

Setup at SS, shift mode
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Largest steps (ps)
     - Clock at launch / capture (ps)
   * - ``soft_tready``
     - ``u_out.fifo_count[1]$_DFF_P_``
     - +5652.9
     - FAx1_ASAP7_75t_L 68.3, AO221x1_ASAP7_75t_L 61.2, FAx1_ASAP7_75t_L 43.2
     - reference 276.9 / 236.0, credit 0.0
   * - ``smp_tvalid``
     - ``u_rx.beat_valid$_DFF_P_``
     - +5679.0
     - AND3x1_ASAP7_75t_L 105.2, BUFx10_ASAP7_75t_L 64.2, BUFx3_ASAP7_75t_L 41.4
     - reference 276.9 / 239.3, credit 0.0
   * - ``soft_tready``
     - ``u_out.fifo_count[0]$_DFF_P_``
     - +5690.6
     - AO221x1_ASAP7_75t_L 61.7, BUFx2_ASAP7_75t_L 35.2, FAx1_ASAP7_75t_L 34.5
     - reference 276.9 / 236.0, credit 0.0
   * - ``soft_tready``
     - ``u_out.u_out_gate.u_icg``
     - +5694.4
     - AND4x1_ASAP7_75t_L 40.5, BUFx2_ASAP7_75t_L 35.2, INVx1_ASAP7_75t_L 20.0
     - reference 276.9 / 167.8, credit 0.0
   * - ``u_rx.ready_q$_DFF_P_``
     - ``smp_tready``
     - +5708.7
     - SDFHx1_ASAP7_75t_L 73.9, BUFx2_ASAP7_75t_L 63.5, BUFx10_ASAP7_75t_L 62.3
     - 282.3 / 276.9, credit 0.0

Hold at FF, shift mode
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Largest steps (ps)
     - Clock at launch / capture (ps)
   * - ``u_search.g_tap[3].g_engine[1].u_engine.q_hold[0]$_DFF_P_``
     - ``u_search.u_feed.far_chips[90]$_DFF_P_``
     - +2.2
     - SDFHx1_ASAP7_75t_L 35.7, wire 0.2
     - 135.1 / 160.5, credit 6.2
   * - ``u_search.u_feed.line[33]$_DFF_P_``
     - ``u_search.g_tap[0].g_engine[4].u_engine.operand[14]$_DFF_P_``
     - +2.5
     - SDFHx1_ASAP7_75t_L 30.2, wire 0.2
     - 136.5 / 161.0, credit 10.6
   * - ``u_canc.u_reest.chips[0]$_DFF_P_``
     - ``u_rx.first_half[35]$_DFF_P_``
     - +2.7
     - SDFHx1_ASAP7_75t_L 34.6, wire 0.5
     - 147.1 / 169.8, credit 3.4
   * - ``u_canc.u_sub.write_data_held[58]$_DFF_P_``
     - ``u_rx.first_half[54]$_DFF_P_``
     - +2.7
     - SDFHx1_ASAP7_75t_L 29.3, wire 0.1
     - 144.9 / 170.4, credit 12.0
   * - ``u_cfg.cfg_soft_scale[0]$_DFF_P_``
     - ``u_canc.u_gains.burst[2].segments[28]$_DFF_P_``
     - +2.9
     - SDFHx1_ASAP7_75t_L 32.9, wire 0.4
     - 140.0 / 167.2, credit 10.1

Release 1.2: sign-off with the corrected testbench
==================================================

The testbench now takes and judges no soft beat before edge 4 after power-up,
as its own port rule already did for the port levels (Huesca-SICD testbench,
section Power-up), and two runs got tests for the mutants that release 1.1
added. The row of the gate-level item left signoff/pending, which is now
empty. The layout is route 9 as it stands: the stamps of every stage matched,
so nothing was rebuilt, and ``make handoff`` wrote views equal to the
committed ones in ``views/route9``. The whole run on commit 6cf5c36 took 27
minutes::

    PASS  gatesim      24 of 24 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1434 s
    PASS  faults       2 of 2 items passed, 81 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sicd: 31 passed; not applicable: frozen, antenna, levels

The gate-level runs pass from all four starts on both netlists. The mutants
check caught 29 of 30 over all modules and 18 of 20 in the control logic
(release 1.1: 27 and 17), and the two faults of a wrong power-up, a port still
open at F + 3 and a first beat without the restart flag, each failed the
workload run. Every other figure equals route 9's record above.
