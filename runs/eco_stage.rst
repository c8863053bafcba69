Post-route ECO stage
====================

``make eco`` runs between detailed routing and the fillers. It extracts the
routed design, times it at SS and FF in both modes, and counts the setup ends
that fail at SS, the hold ends that fail at SS or FF and the pins over their
slew or capacitance limit. When all counts are zero it passes ``detail_route.odb`` on
as ``eco.odb`` unchanged. Otherwise it repairs by sizing, then by buffering,
then hold buffers, legalises only the changed cells, clears and reroutes
their nets, and times the result again. The changes go to
``reports/eco_changes.rpt`` and the counts and worst slacks before and after
to ``eco.summary``.

Route 7's database
------------------

The stage ran at commit b3e2f66 on a copy of the main build of commit
d2a6963, whose routed database has route 7's figures. It found nothing to
repair::

    result no violations, no change
    before_setup_wns_ss_ps 47.1
    before_hold_wns_ff_ps 4.8
    before_hold_wns_shift_ff_ps 4.8

``eco.odb`` and ``eco.def`` are byte copies of the routed database, and
``make final`` then wrote ``final.odb``, ``final.def``, ``final.v``,
``final.gds`` and ``final.summary`` identical to those of the main build,
which has no ECO stage. Route 7's sign-off therefore stands for a build with
the stage. The stage took 28 s with 4 threads, and 36 s and 46 s in later runs
of the revised script while other jobs loaded the machine. Extraction is
about 6 s of that.

Demonstration without repair at global routing
----------------------------------------------

The route 7 database has nothing for the stage to mend, so we built one that
has. ``FLOW_SKIP_REPAIR=1`` leaves out the repair of the global routing stage.
Route 7's ``clock_repair.odb`` was copied to ``build/flow/norepair``, and
global routing, detailed routing, the ECO stage and the final stages ran
there at commit b9ef5b1 (switch from 3241dff) with::

    make final FLOW_RUN=build/flow/norepair FLOW_SKIP_REPAIR=1 THREADS=4 \
        -o build/flow/norepair/clock_repair.def

The ``-o`` keeps make from rebuilding the earlier stages in the new folder.
On the global routes the unrepaired design read setup -13.6 ps (TNS
-38.2 ps) and hold -1.9 ps, with 736 fewer cells than route 7. Detailed
routing finished with no router violation.

After extraction the setup and hold misses of the estimate were gone (setup
+36.3 ps at SS, hold +0.2 ps at FF), but seven pins broke the 320 ps slew
limit::

    hold7754/Y                            320.0  426.4 -106.4 (VIOLATED)
    hold7752/Y                            320.0  422.7 -102.7 (VIOLATED)
    hold7751/Y                            320.0  400.0  -80.0 (VIOLATED)
    hold7352/Y                            320.0  397.6  -77.6 (VIOLATED)
    hold7753/Y                            320.0  393.3  -73.3 (VIOLATED)
    hold7846/Y                            320.0  324.1   -4.1 (VIOLATED)
    hold7826/Y                            320.0  320.3   -0.3 (VIOLATED)

All seven are BUFx2 hold buffers that drive one write-data bit (``wd_in``)
into six or eight of the window banks, across the whole bank row. In route 7
the repair at global routing had already sized these same cells to BUFx2 to
BUFx4 in SLVT.

The sizing pass had no setup end to work on. The buffering pass's
``repair_design`` resized the seven buffers (five to BUFx3 SLVT, two to
BUFx2 SLVT) and added none, and moved five of them by up to 0.92 um.
Legalisation, with every other cell locked, had nothing left to move. The
stage cleared the wires of ten nets, and the incremental session cleared
four more by itself, the nets of the two cells that only changed Vt. Twelve
nets came out of the router with new wires and no violation.

=================================  ===============  ===============
Figure (flow, extracted)           Before the ECO   After the ECO
=================================  ===============  ===============
Setup WNS at SS                    +36.3 ps         +36.3 ps
Hold WNS at FF, func and shift     +0.2 ps          +0.2 ps
Failing setup and hold ends        0                0
Pins over the slew limit           7                0
Pins over the capacitance limit    0                0
Cells resized, added, moved        -                7, 0, 5
Nets rerouted                      -                12
Router and antenna violations      0, 0             0, 0
=================================  ===============  ===============

The stage took 51 to 90 s on this database over four runs, depending on the
machine's load.

The sign-off command's timing and electrical checks judged both databases,
from temporary copies of ``signoff/sicd.toml`` kept outside the repository
whose ``def`` named the routed DEF before the ECO, and then the final DEF
after it (``build/signoff/eco_norepair_before`` and
``build/signoff/eco_norepair_slack``):

==========================  ==========================  ======================
Sign-off check              Before the ECO              After the ECO
==========================  ==========================  ======================
electrical                  FAIL, 5 pins over at SS     PASS, worst slew
                            (worst hold7754/Y 420.2 ps  315.5 ps (hold7838/Y)
                            against 320 ps)
slack                       PASS                        PASS
Setup slack at SS           +68.6 ps                    +68.6 ps
Hold slack at FF            +9.2 ps                     +9.2 ps
==========================  ==========================  ======================

The flow counted two more slew violations than sign-off, and its hold at FF
reads 9 ps under sign-off's here (5.4 ps under on route 7). The stage
therefore acts a little early on hold, never late.

Trial with a tighter clock
--------------------------

The unrepaired database met setup and hold, so the sizing and hold passes
were tried once more on it with a copy of the functional SDC, outside the
repository, that sets a 955 ps period and 12 ps of hold uncertainty. This
trial tells nothing about the design. The first script aimed setup repair
at zero and ended with two ends at -2.3 ps: sizing had reached +0.6 ps on
the old wires, and the rerouted nets took the rest back. The stage now aims
5 ps past zero, and the same trial closed:

=================================  ===============  ===============
Figure (trial SDC, extracted)      Before the ECO   After the ECO
=================================  ===============  ===============
Setup WNS at SS, failing ends      -11.3 ps, 19     +2.6 ps, 0
Hold WNS at FF, failing ends       -3.8 ps, 1       +1.6 ps, 0
Pins over the slew limit           7                0
Cells resized, added, moved        -                62, 10, 11
Nets rerouted                      -                100
Router violations                  0                0
=================================  ===============  ===============

It took 77 s.

Route 8
-------

Route 8 is the first layout built with the stage in the flow (commit
374e2d4 and its successors, ``build/flow/run``). After the repair aim and
the port budgets were brought to sign-off's reading
(``clock_structure.rst``), its routed database read one real hold miss in
both modes::

    Hold at FF
    u_rx.beat_data[60]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  173.7  172.9   -0.8 (VIOLATED)

The stage now also counts hold misses at SS, which sign-off checks, and
re-reads the SDCs once the extracted wires are in. Its first run on route 8
repaired hold with a margin of 0, which in this repair also pads the ends
that meet hold narrowly: it added 919 hold buffers for the one miss and left
hold at +7.7 ps. The repair now mends only the ends that miss
(``-hold_missed_only``), and the same database gave::

    cells_added 1
    cells_resized 0
    nets_rerouted 2
    before_hold_wns_ff_ps -0.8
    after_hold_wns_ff_ps 0.8
    after_hold_wns_ss_ps 3.6
    router_violations 0

The added cell is one HB1xp67 in front of ``u_rx.beat_data[60]``. The stage
took 70 s at eight threads.

What was not checked
--------------------

- No run met DRT-1231, so the stage's second route after that error has not
  run. No run removed a cell either.
- On the demonstration database, hold at SS did not yet start a repair by
  itself. Sign-off found it met (+19.3 ps) before and after the ECO there.
- The demonstration database had no full sign-off run: DRC, LVS, routing,
  equivalence and the project's own checks were not run on it.

Route 9: a second round
-----------------------

On route 9 the routed database had 19 hold misses at FF (worst -5.8 ps, the
sample port into ``u_rx.beat_data``) and two at SS. One round of the stage
resized 16 cells and added 4 hold buffers, and the repair's own timing gave
+0.15 ps at its worst end, but once the changed nets were routed again and
extracted, ``smp_tdata[12]`` into ``u_rx.beat_data[12]`` read -1.4 ps at FF.
Aiming the mended ends 2 ps past zero (``-hold_beyond 2``, in the ECO hook)
did not close it alone: the first try without it left -1.7 ps, the second
-1.4 ps.

The stage now runs a second round on the first round's database
(``eco_round2`` in the flow's times). It found the one miss, mended it by
sizing, and left route 9 with::

    eco:        result repaired, 2 violations left, hold WNS -1.4 ps at FF, 4 cells added, 16 resized
    eco_round2: result repaired, no violations left, hold WNS +0.7 ps at FF, no cell added, 1 resized

Sign-off read +2.2 ps at FF on the final database.
