Hold padding at global routing
==============================

Route 3 signed off on every layout check (``build/signoff/sicd_route3``), but
its global routing stage found 18 endpoints that missed hold and inserted
2,291 hold buffers for them, 0.6% of the area::

    [INFO RSZ-0046] Found 18 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -5.137 | -34.652 | u_arb.write_data\[2\]$_DFF_P_/D
    final |      21 |    2291 |            0 |    +0.6% |   4.671 |   0.000 | u_search.u_feed.line\[79\]$_DFF_P_/SI

The repair pads every end that meets hold by less than what coupling with
switching neighbours could take, on top of the real misses. Sign-off times
hold on extracted wires without coupling, and read hold 5 to 7 ps better
than the flow's own extracted report at FF (route 1: +12.0 ps against
+5.1 ps; route 3: +10.5 ps against +4.3 ps). The padding therefore bought
nothing that sign-off sees.

Both repair stages now ask for a hold margin of -0.1 ps, which turns the
padding off and lets an end miss by at most that much. A trial on route 3's
clock tree (``build/flow/trial_hold``, commit 331c6dc with the working tree)
routed clean and gave:

==============================  ========  =============
Figure (flow, extracted)        Route 3   Margin -0.1
==============================  ========  =============
Hold buffers at global routing  2,291     925
Hold buffers in all             5,061     3,678
Placed cells                    60,923    59,496
Setup WNS at SS                 +31.7 ps  +15.2 ps
Hold WNS at FF                  +4.3 ps   +3.0 ps
Router violations               0         0
==============================  ========  =============

Setup lost 16 ps in the flow. The setup repair at global routing already
ended at +14.8 ps, against +22.1 ps in route 3, before the hold repair ran,
so most of the loss came with the setup repair's own choices. Sign-off's
setup margin at SS was over 100 ps on route 3.

Route 4 then ran the whole flow with the new margin in ``build/flow/run``
(commit c036e33 with the working tree) and reproduced the trial's figures
exactly. Of its 3,678 hold buffers, 3,560 sit on paths with over 100 ps of
setup slack at SS (flow, extracted), 111 on paths with 25 to 100 ps, and 7
on paths with less. Route 4 is the layout signed off in
``signoff_route4.rst``.
