Route 12: repairs of the re-encoded tag, the decoded-lag list, the time-out start and the failed count
========================================================================================================

Route 12 is release 1.5's design with four faults of its RTL repaired, each
shown at the ports with legal input, and one fault of the first repair that
the design review of the repairs found (R69). The function is otherwise
release 1.5's. The layout was made anew by ``make final`` at eight threads
in the 1.1 outline, with route 11's pins and SRAM places (the abstract is
byte for byte route 11's).

The faults and their tests
--------------------------

Each test was written from the specification and the interface description
by someone other than the RTL's author, and each fails on route 11's RTL
(commit f780dce) for its fault's reason and passes on route 12's.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Fault
     - Test
     - On route 11's RTL
   * - A re-encoded packet owed from before a reset is taken for the first
       burst after it, whose tag repeats the old one, before the decoder has
       taken that burst's soft packet
     - ``owed`` case, last of the review run's cases (and ``+test=owed``)
     - ``BENCH FAIL cycle 538182: soft packet 1 (tag 0x10) header: energy
       expected 99945 seen 88647`` (window 1's burst under the new burst's
       tail, after a subtraction with the old burst's bits)
   * - At 64 engines the 5-bit epoch wraps within the decoder's bound of
       700,000 cycles, so a late answer of window 0 is taken for window 32's
       burst
     - ``wrap`` case at 64 engines, ``make bench-engines`` (outside the
       sign-off bench, which cannot set ENGINES)
     - ``late answer of soft packet 0 (window 0, tag 0x08) ends 529336
       edges after its packet, within the decoder's bound of 700000, but
       window 32 has issued its tag again``, then ``soft packet 33 (tag 0x10)
       header: energy expected 102134 seen 105987``
   * - The decoded-lag list keeps 32 lags and drops those that find it full,
       so decoded bursts are despread again
     - ``crowded`` case of the review run, and the decoded-lag check of every
       run
     - ``soft header of window 1, iteration 1, at lag 6913: lag 6912 was
       subtracted in iteration 0`` and three more, then ``bursts despread
       expected 4 seen 8``
   * - An aborted header of the window before, taken after the next window's
       tags were issued, starts that window's decoder time-out one packet
       early
     - overrun run, fourth pass (case ``aborted``)
     - ``Assertion failed in sicd_tb.dut.u_seq.a_timer_after_despread``; with
       assertions off, window 1 shows subtracted 2, skipped 1, dropped 1
       where the answers give 3, 0 and 0
   * - A failed-CRC answer whose ninth word is taken at R + 1 (R the edge that
       takes the beat completing the next window) is counted nowhere
     - overrun run, third pass (case ``race``), answers at R + 1, R + 0 and
       R + 2
     - ``status packet 0 (window 0) beat 0: failed CRC expected 1 seen 0``
   * - (R69, in the first repair) a window that starts while the last start's
       map clear still runs keeps a lag of two windows back
     - overrun run, fifth pass (case ``cleared``), window 2 started 57
       cycles after window 1
     - on the RTL of the first repair (commit 23b8e14): ``status packet 2
       (window 2) beat 0: bursts despread expected 1 seen 0``

The four tests of route 11's faults were run on its RTL with the bench of
this work built against it (``make campaign-bench CAMPAIGN_RTL=...``, review
and overrun runs) and by ``make bench-engines ENGINES_RTL=...``, and they
failed as above.

The repairs
-----------

- A re-encoded packet is taken only for a tag of the current epoch whose soft
  packet the decoder has taken whole. The output stream reports each soft
  packet with the epoch of its header, and the receiver compares the index
  with the count of the iteration's own packets sent, which leave in index
  order.
- Tags are issued at least 23,334 cycles apart. A soft packet leaves the port
  before the second tag issue after its own, so an epoch comes back more
  than 30 x 23,334 = 700,020 cycles after the last beat of any packet that
  carried it. At 32 engines a search alone takes 24,087 cycles or more, so
  this never delays a tag there (the twelve runs show the same window and
  burst cycles as route 11, 92,043 and 2,602).
- The decoder time-out counts only packets of the current epoch.
- The failed count counts an answer that returns after the sequencer has left
  its active states at an overrun.
- The decoded-lag list is a map with one bit a position in 128 words of the
  soft RAM that the soft buffer leaves free (``rtl/list_map.v``). A window
  start clears all but the seven words that hold the previous window's lags
  that can still suppress a peak, and a reset, a skip or a start during a
  clear clears all 128 words. This took 463 flops out of the design: 11,787
  against 12,250. The rank's assertion ``a_clear_of_list``, which compared
  every kept peak with each of the 32 entries, went with the entries. In its
  place ``a_lag_unlisted`` in ``list_map`` checks, at each insert, that the
  subtracted burst's map word holds no listed lag within two samples of it,
  which covers subtracted bursts only and their own word only. The bench's
  decoded-lag check holds every soft header of every run to the same rule at
  the ports.

Layout attempts
---------------

The first layout, on the RTL of commit 23b8e14 (``build/flow/run``, eight
threads), met every target of the flow: setup +12.1 ps at SS, hold +2.6 ps
at FF, 49,338 functional cells, 1,083 hold buffers. A partial sign-off run
(every layout check, ``--only`` without the function checks) passed with
setup +14.2 ps and hold +5.4 ps. Its hold buffers were 58% over route 11's,
with the same repair: the tree builder balanced the gated branches
differently, and the hold groups before repair differed from route 11's in
every large group (the reestimation's fetch queue into its window with 84
ends, against route 11's sample port with 51).

A trial that copied a header's epoch while the header waits in the output
register, to keep ``soft_tready`` off five flops, stopped in the clock tree
stage::

    clock_tree: u_bank4.u_mem clock -10.0 ps before the registers (FF), -1.1 (SS), through ICGx3_ASAP7_75t_L
    Error: clock_tree.tcl, 424 clock_tree: 1 SRAMs are clocked after the registers' mean at FF: u_bank4.u_mem

Its tree came out 20 ps shallower at FF (register mean 131.4 ps against
151.8), below what the SRAM gates' channel path can reach. The five hold
ends that it would have saved cost less than a new tree, so the change was
dropped. The flow rebuilt the first RTL's stages up to the clock tree, which
came out byte for byte as before, so the later stages stood.

The design review of the repairs then found R69, and the repair of R69
(commit 73ffdf1) gave route 12's final layout:

==================================  ============  ============  ============
Flow figure                         Route 11      Route 12,     Route 12
                                                  first
==================================  ============  ============  ============
Setup WNS at SS                     +11.0 ps      +12.1 ps      +13.1 ps
Hold WNS at FF, both modes          +4.4 ps       +2.6 ps       +3.7 ps
Functional cells                    49,931        49,338        48,657
Hold buffers                        685           1,083         447
Clock insertion at FF               162.7 ps      169.5 ps      153.0 ps
Register arrival spread at FF       102.2 ps      110.9 ps      88.5 ps
SLVT share                          5.0%          5.1%          5.0%
Global-route overflow, router DRC   0, 0          0, 0          0, 0
==================================  ============  ============  ============

Route 11's figures are those of its rebuild at commit f780dce in a clean
worktree, whose ``final.def`` is byte for byte the release run's
(c651eadf...).

Sign-off
--------

``signoff run signoff/sicd.toml --record -j 8`` ran on commit d940e1a in the
project's folder, with ``build`` linked to the build of route 12 and the
views of ``make views``. It took 1,239 s and gave SIGNOFF PASS with 30
checks, and wrote route 12's figures into ``runs/signoff.csv``. The report's
lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      12 of 12 items passed, 0 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 33 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 56 s
    PASS  crossings    3 of 3 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  bench        15 of 15 items passed, 111 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 235 s
    PASS  grid         7 of 7 items passed, 294 s
    PASS  electrical   13 of 13 items passed, 303 s
    PASS  parasitics   3 of 3 items passed, 305 s
    PASS  slack        36 of 36 items passed, 307 s
    PASS  corners      11 of 11 items passed, 307 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  routing      6 of 6 items passed, 450 s
    PASS  power        3 of 3 items passed, 455 s
    PASS  exceptions   3 of 3 items passed, 592 s
    PASS  constrained  19 of 19 items passed, 592 s
    PASS  clocks       10 of 10 items passed, 592 s
    PASS  sdc          20 of 20 items passed, 592 s
    PASS  ir           2 of 2 items passed, 706 s
    PASS  rtl          7 of 7 items passed, 738 s
    PASS  macros       15 of 15 items passed, 751 s
    PASS  gatesim      24 of 24 items passed, 880 s
    PASS  drc          3 of 3 items passed, 1062 s
    PASS  mutants      2 of 2 items passed, 1158 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 71 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sicd: 30 passed; not applicable: frozen, antenna, levels, record

The control mutants that survive are 94 (the re-estimation's fetch keeps
requesting after an abort) and 102 (the search aborted in the cycle its rank
ends), the two of the testbench's table of surviving mutants, renumbered by
the RTL's new lines. Mutants 14 and 27 were set aside by rule.

==================================  ============  ============
Sign-off figure                     Route 11      Route 12
==================================  ============  ============
Worst setup slack, SS               +17.4 ps      +19.4 ps
Worst hold slack, FF, TT, SS        +4.3, +9.9,   +4.7, +9.9,
                                    +17.1 ps      +17.0 ps
Clock insertion at SS, skew         279.5, 44.3   264.0, 30.3
Port register skew                  20.7 ps       15.0 ps
Cells, functional and spare         49,931, 1,940 48,657, 1,940
Cell area                           9,021 um2     8,772 um2
Wire length                         446,848 um    434,409 um
Power at SS, workload run           43.01 mW      42.93 mW
Static drop                         0.76%         0.72%
Line and branch coverage            99.3, 97.8%   99.3, 97.8%
Mutants, all and control            29/30, 18/20  30/30, 18/20
Bench CPU (rtl_simulation_s)        17.7 s        19.3 s
==================================  ============  ============

The bench's CPU time is the sign-off run's, on a machine that ran the random
campaign and power runs beside it. The new cases and passes add 591,284
cycles to the twelve runs' 2,370,715: 94,687 for owed, 407,803 for crowded,
race and aborted, and 88,794 for cleared.

Power
-----

``--only power`` runs of ``signoff/sicd_realrate.toml`` on route 12 (folders
``build/signoff/real12``, ``real12_tt`` and ``work12_tt``) and the sign-off
run's power check, split by ``runs/power_parts.py``. Logic is the total less
the macros:

==========================  ============  ============  ============
Figure                      Route 10      Route 11      Route 12
==========================  ============  ============  ============
Real rate at SS, total      61.87 mW      34.28 mW      34.22 mW
Real rate at SS, logic      6.60 mW       5.11 mW       5.05 mW
Workload at SS, total       69.05 mW      43.01 mW      42.93 mW
Workload at SS, logic       13.62 mW      11.89 mW      11.81 mW
Real rate at TT, total      62.35 mW      35.08 mW      35.03 mW
Real rate at TT, logic      7.08 mW       5.91 mW       5.85 mW
Workload at TT, total       71.09 mW      45.53 mW      45.45 mW
==========================  ============  ============  ============

The map's 31 registers (``u_list``) are on the free clock and draw 0.029 mW
at the real rate. The soft RAM's view draws 0.142 mW there, 0.129 of it
leakage, with the map's reads and clears in it. The old list's flops
are gone.

Own checks and campaign
-----------------------

``make checks`` passes on route 12: 16 chains over 11,787 flops, 736 to 738
a chain; the reset check on both netlists; SLVT 5.0% of all 50,597 cells;
the stall path at +187.6 ps at SS with no exception; every functional cell
within 18.6 um of a complete spare cluster; the standalone SDC within 0.001
ps on 1,726 port endpoints. ``make campaign SEEDS=1-800`` on the RTL and
model of commit d940e1a passed 800 of 800 seeds with the same 248,660,456
cycles as release 1.4, and hit 144 of 144 expected bins. ``make
bench-engines`` passes the wrap and owed cases at 64 engines. ``make
checks-faults`` on route 12 (363 s) ended with ``checks-faults: every bad
input failed its check``, the all-SLVT layout at 100.0% of 50,597 cells and
its multicycle stall path at -423.2 ps among them.

What was not run
----------------

- No run plays the wrap case at 40, 48 or 56 engines, and none places a
  re-encoded header at exactly the edge that takes its soft packet's last beat
  or the edge after it.
- No run lists more than 32 lags within one window, so the map beyond the old
  list's size is shown across a window start only (``crowded``).
- The random generator draws some late answers more than 700,000 cycles after
  their packets (seeds 13, 21 and 95), which the interface does not allow the
  decoder. They pass, but the decoder's bound is checked in the wrap run only.
- The cleared pass guards that the two starts are under 121 cycles apart. The
  fault it covers needs under about 90, so a later timing change could keep
  the guard and stop reaching it.
- ``make eco2`` with the test patch on route 12 found the patch's cone (2
  changed points, 1 new register, 16 spares, an estimate of 61 nets) and then
  stopped in its edit step::

      Error: eco2_edit.tcl, 335 eco2: source cell _052714_ Y of eco2_cell_9 is not in the database

  ``_052714_`` is an OR3 of the synthesized netlist that is still in the
  global placement's DEF and not in detailed placement's, so the layout's
  repair removed it, and the cone step took it as a net that the base layout
  has. The stage was not mended, and its figures in the README stay route
  11's.
