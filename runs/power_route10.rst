Power of route 10 at the workload and at the carrier's rate
===========================================================

Release 1.4 signed route 10 off at 69.05 mW at SS on the workload run, which
offers samples at the full input rate. A carrier of 7.5 Mchip/s sends one
beat every 266.67 cycles, so the block waits for samples about three
quarters of its time, and no run measured that. This record measures both,
on route 10 as released, before any change to the design.

What was run
------------

The model's case generator gained the real-rate case (``make cases``,
``tests/cases/realrate``). It takes the workload's configuration, bursts and
decoder answers, fills window 0 at the full rate, and then paces every beat
at periods of 266, 267 and 267 cycles (mean 266.67) through window 1's
advance of 1,366 beats and 450 beats beyond. Window 1 becomes ready at edge
368,120 and its status leaves at edge 421,534, so window 2 never becomes
ready. The model's status and soft packets equal the workload's windows 0
and 1. The locked testbench passes it bit-exact on the RTL (491,385 cycles,
7.4 s) and on route 10's final netlist inside the power runs.

``signoff/sicd_realrate.toml`` is a second sign-off configuration for power
alone, with the layout and settings of ``signoff/sicd.toml``. It names the
real-rate run at SS, and ``-D corner=TT`` and ``-D test=workload`` select the
other corner and run. Four runs were made on route 10's build, two at a time
with ``-j 4``::

    signoff run signoff/sicd.toml --only power --out build/signoff/power10_workload_SS        525 s
    signoff run signoff/sicd_realrate.toml --only power --out build/signoff/power10_realrate_SS    529 s
    signoff run signoff/sicd_realrate.toml -D test=workload -D corner=TT --only power ...          728 s
    signoff run signoff/sicd_realrate.toml -D corner=TT --only power ...                           755 s

Each passed its three items with every one of 222,931 pins annotated. The
workload at SS gives release 1.4's 69.052 mW again.

Figures
-------

==========================  ============  ============  ============  ============
Figure (mW)                 Workload SS   Real rate SS  Workload TT   Real rate TT
==========================  ============  ============  ============  ============
power_mw                    69.052        61.869        71.090        62.349
macro_power_mw              55.433        55.265        55.435        55.266
logic (power less macro)    13.619        6.604         15.655        7.083
clock_power_mw              2.044         1.423         2.544         1.753
sequential_power_mw         5.871         3.027         6.803         3.317
combinational_power_mw      5.705         2.154         6.307         2.013
internal_power_mw           34.693        30.574        35.933        31.218
switching_power_mw          5.273         2.137         6.776         2.742
leakage_power_mw            2.086         2.158         1.381         1.389
workload_ns                 210,260.5     491,385.5     210,260.5     491,385.5
workload_energy_nj          14,518.9      30,401.4      14,947.4      30,637.2
==========================  ============  ============  ============  ============

``macro_power_mw`` is the limits' 27 mW of SRAM estimates plus the SRAM
views' own power (28.43 mW on the workload at SS), in every run. The SRAM
views are typical-only, so they give the same figure at both corners, and
every figure here is an estimate.

``runs/power_parts.py RUN_FOLDER`` splits each run by part from
``power/instances.tsv`` and the final netlist. A combinational cell counts for
the unit whose registers its output reaches first, by logic depth, and a
cell that reaches no register for the registers that drive it. The parts
sum to ``power_mw`` in all four runs. It was seen to fail on a corrupted
number, a deleted row and a raised total.

=========================================  ===========  ============  ===========  ============
Part (mW)                                  Workload SS  Real rate SS  Workload TT  Real rate TT
=========================================  ===========  ============  ===========  ============
SRAM views, ten                            28.432       28.265        28.435       28.265
SRAM estimates of the limits               27.000       27.000        27.000       27.000
Clock tree, SRAM clock buffers, gates      2.044        1.423         2.544        1.753
Registers, correlator engines              2.765        0.944         3.272        1.041
Registers, rest of the search              1.179        0.443         1.395        0.495
Registers, arbiter                         0.699        0.590         0.839        0.703
Registers, canceller                       0.498        0.403         0.535        0.416
Registers, despreader                      0.218        0.140         0.230        0.134
Registers, sequencer                       0.196        0.194         0.205        0.202
Registers, streams, configuration, reset   0.314        0.313         0.327        0.323
Logic, correlator engines                  3.960        1.375         4.549        1.428
Logic, other units                         1.708        0.747         1.745        0.578
Hold buffers, spares, scan enable          0.039        0.033         0.015        0.007
=========================================  ===========  ============  ===========  ============

Each SRAM view charges 1.345 pJ on every clock edge whatever its enable, so
every macro draws 2.69 mW at 1.0 GHz. Its enable was high in this share of
the cycles (from each run's activity)::

    window banks, each      12.3% of the workload, 3.8% at the real rate (writes 0.7% and 0.3%)
    soft-decision RAM       0.43% and 0.13%
    re-encoded queue RAM    0.16% and 0.09%

Gating each macro's clock with its enable would save about 24.3 mW on the
workload and 26.1 mW at the real rate, before the gates' own power. At the
real rate the 1,123 registers on the free tree (509 of them in the arbiter)
and the 116 free tree buffers drew 2.2 mW of the logic's 6.6.

What was not checked
--------------------

The split by part was checked only for its sum, not against another reading
of where a cell belongs. The real-rate run processes two windows in 491,386
cycles (about 37% of its time busy), where a carrier in steady state keeps the
block busy about a quarter of the time, so its figures lean to the busy side.
