Power recovery and route 11
===========================

Route 10 drew 69.05 mW at SS on the workload run and 61.87 mW on the
real-rate run (``runs/power_route10.rst``), 26.9 mW of it in the SRAM views'
clock power, which they charge on every edge. The measures of the
specification (section Power) were laid out in three attempts from the 1.1
outline, with route 10's pins and SRAM places. The third is route 11. Each
attempt ran the whole flow at eight threads (six for the second) and the
sign-off command's power check alone on both runs.

Attempts
--------

Attempt 1 had the SRAM gates and the arbiter's gated registers, with hold
repair aimed 2.5 ps past zero after the tree and at global routing, and the
SRAM gates left at ICGx1 on the nearest tree nets. Attempt 2 added the
subtraction's held request and a gate over the whole search, with the hold
aim moved to the post-route ECO stage and the SRAM gates on ICGx3 with the
trunk nets as candidates (design review R59, R60). Attempt 3 dropped the
search's gate, added the output register and the RVT recovery at global
routing, and is route 11.

==================================  ==========  ==========  ==========  ==========
Figure, SS                          Route 10    Attempt 1   Attempt 2   Route 11
==================================  ==========  ==========  ==========  ==========
Real rate, total (mW)               61.87       35.57       35.25       34.28
Real rate, logic (mW)               6.60        6.40        6.07        5.11
Workload, total (mW)                69.05       44.89       44.63       43.01
Workload, logic (mW)                13.62       13.79       13.50       11.89
Clock tree buffers                  552         883         627         537
Insertion delay, flow (ps)          235.7       271.7       298.6       274.2
Register arrival spread, flow (ps)  134.6       124.1       192.3       170.7
Hold buffers                        577         3,103       2,035       685
Setup WNS, flow (ps)                +40.8       +37.2       +8.6        +11.0
Hold WNS at FF, flow (ps)           +0.3        +9.1        +4.9        +4.4
Placed cells, functional            49,587      52,670      51,484      49,931
==================================  ==========  ==========  ==========  ==========

Attempt 1 cut the SRAM views' power as planned but left the logic almost
where it was. Its tree came out with 883 buffers, and the 2.5 ps hold aim at
the early repairs bought 2,081 hold buffers at global routing alone for ends
that the extracted wires do not read under 2.5 ps (design review R60). Eight
of its ten SRAM edges came after the registers' mean at FF (R59).

Attempt 2's gate over the search passed every testbench run bit-exact, but
the free tree kept its trunk (0.97 mW at the real rate against 0.98 in
attempt 1), because the other 103 gates and 675 free registers still span
the die. The search's registers and gates drew only 0.05 mW less, while the
extra level took the insertion delay to 298.6 ps, the arrival spread to
192 ps and the hold buffers to 2,035 with the same repair as route 11. It was
set aside, and its patch is not in the repository.

A trial build with the RVT recovery on attempt 1's inputs (and without the
held-request change) read 34.61 mW and 5.45 mW of logic at the real rate.
Route 11 adds the held request and the output register to that.

Route 11 against route 10, by part
----------------------------------

``runs/power_parts.py`` on the ``--only power`` runs of each layout. Logic is
the total less the macros.

=========================================  =========  =========  =========  =========
Part, SS (mW)                              R10 work   R11 work   R10 real   R11 real
=========================================  =========  =========  =========  =========
Total                                      69.05      43.01      61.87      34.28
SRAM estimates of the limits               27.00      27.00      27.00      27.00
SRAM views (ten)                           28.43      4.11       28.27      2.17
Logic                                      13.62      11.89      6.60       5.11
Clock tree, SRAM clock buffers or gates    2.04       2.05       1.42       1.30
Registers, correlator engines              2.77       2.48       0.94       0.80
Registers, rest of the search              1.18       1.07       0.44       0.39
Registers, arbiter                         0.70       0.43       0.59       0.19
Registers, canceller                       0.50       0.29       0.40       0.20
Registers, despreader                      0.22       0.18       0.14       0.11
Registers, sequencer                       0.20       0.16       0.19       0.15
Registers, streams, configuration, reset   0.31       0.19       0.31       0.19
Logic, correlator engines                  3.96       3.61       1.38       1.21
Logic, other units                         1.71       1.40       0.75       0.54
Hold buffers, spares, scan enable          0.04       0.04       0.03       0.03
Leakage (sign-off, all cells)              2.09       1.64       2.16       1.69
=========================================  =========  =========  =========  =========

==========================================  ============  ============  =========
Target (specification, Power)               Route 10      Route 11      Change
==========================================  ============  ============  =========
Real rate at SS, at least 35% less          61.87 mW      34.28 mW      -44.6%
Workload at SS, at least 20% less           69.05 mW      43.01 mW      -37.7%
Logic at the real rate, at least 20% less   6.60 mW       5.11 mW       -22.6%
Energy per window advance at the real rate  22.54 uJ      12.49 uJ      -44.6%
==========================================  ============  ============  =========

The energy per window advance is the real-rate power over 364,266 cycles. The
SRAM views' saving (26.1 mW at the real rate, 24.3 on the workload) rests on
their clock power, which a real memory draws differently. The limits' 27 mW
stays in every figure.

What limits the logic
---------------------

At the real rate the free tree's 121 buffers draw 0.89 mW and its 675
registers 0.66 mW, and the search's processing of two windows (the engines'
registers and logic) 2.0 mW. The trunk must reach the 103 gates and the free
registers that are spread over the die, which a gate over one unit does not
change. Logic leakage fell from about 0.72 to 0.31 mW by the flow's estimate
at SS, with 72.1% of the cells RVT.

At TT
-----

``-D corner=TT`` runs of the same configuration on each layout:

==========================  ============  ============  ========
Figure, TT                  Route 10      Route 11      Change
==========================  ============  ============  ========
Real rate, total            62.35 mW      35.08 mW      -43.7%
Real rate, logic            7.08 mW       5.91 mW       -16.5%
Workload, total             71.09 mW      45.53 mW      -36.0%
Workload, logic             15.65 mW      14.41 mW      -7.9%
==========================  ============  ============  ========

Leakage weighs less at TT (1.34 mW on route 11 against 1.69 at SS), so the
RVT recovery saves less there, and the logic's power at the real rate falls
16.5% at TT against 22.6% at SS. The target is set at SS.

Flow estimate at global routing
-------------------------------

After release 1.5 the flow gained its own power estimate (``make
power-estimate``, commit c369ae7). It runs the testbench on the netlist of
the global-route database, gives each cell pin its net's activity, and reads
the layout tool's power report at SS on the estimated wires, with the limits'
SRAM estimates added. It was run at commit c369ae7 on route 11's global-route
database, rebuilt at eight threads byte for byte equal to the release 1.5
run's (``global_route.odb`` and ``global_route.def``), against the ``--only
power`` runs above:

==========================  ============  ============  ============  ============
SS (mW)                     Workload,     Workload,     Real rate,    Real rate,
                            estimate      sign-off      estimate      sign-off
==========================  ============  ============  ============  ============
Total                       43.34         43.01         34.42         34.28
SRAM views and estimates    31.12         31.12         29.17         29.17
Logic                       12.22         11.89         5.24          5.11
Leakage                     1.64          1.64          1.69          1.69
==========================  ============  ============  ============  ============

Both runs passed the testbench on the netlist, and 224,270 of 224,465 pins
(99.91%) took activity from the dump; the 195 left are on port bits and
constants. The estimate reads the logic 2.6 to 2.8% above the sign-off
figure of the routed layout, which has the extracted wires, the tree's final
buffers and the ECO stage's changes. The workload run took 4,684 s of
netlist simulation and 1,038 s for the estimate (1,033 s of it reading the
8 GB dump), the real-rate run 3,624 s and 838 s, each on one thread.
Run on the configuration case with ``POWER_MIN_ANNOTATED_PCT=100``, a bar
that the 195 port-bit and constant pins cannot meet, the estimate stopped
with an error and wrote no summary (``make`` exit 2)::

    Error: power_estimate.tcl, 36 power_estimate: the dump under sicd_tb/dut gives 224270 of 224465 pins their activity (99.9%, at least 100% needed)

What was not run
----------------

The flow's own power estimate at global routing did not exist when the
attempts were made, and was not used to judge them; they were judged on the
sign-off command's power check of each routed layout. Each attempt is one layout, so the share of a change in a
figure that comes from placement and tree noise rather than from the
measures is not known. The tree's size alone moved from 537 to 883 buffers
between layouts with the same gates.
