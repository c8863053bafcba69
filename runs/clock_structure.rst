Clock structure and hold repair
===============================

Route 7 carried 6,498 hold buffers among its 64,087 placed cells, and their
count had moved between 3,657 and 6,593 from one placement to the next. The
flow read hold at FF as +4.8 ps on its extracted wires where sign-off read
+10.2 ps on the same layout, so repair was buying margin that sign-off did
not ask for. This record follows the hold misses to their register groups,
then to what the flow saw differently from sign-off, and gives the structure
and settings that the flow now uses.

Where the misses were
---------------------

``make hold-groups`` (``flow/report_hold_groups.tcl``) times the database
behind the clock tree, before any repair, and lists every endpoint below zero
hold slack at FF by the register groups at both ends and the clock gates
above them. On route 7's tree (``build/flow/run``, flow of c48b62e) it found
2,837 endpoints, 608 of them scan inputs. The largest groups::

    count  worst   skew   crpr  pin  start group -> end group (start gate -> end gate)
      512  -17.9    8.3   -4.5  D    u_cfg.shadow_code -> u_cfg.cfg_pre_code (u_code_gate -> u_active_gate)
      327  -15.8    8.8   -4.5  D    u_arb.joint_rdata -> u_canc.u_sub.queue[*].word (root -> queue[*].u_gate)
      188   -3.8   -7.4   -4.5  D    g_engine[*].energy -> g_engine[*].chain_out (u_energy_gate -> u_chain_gate)
       62  -29.8   13.7   -4.5  D    u_rx.first_half -> u_arb.write_data (u_first_gate -> root)
       62   -6.1   -1.1  -14.0  SI   u_desp.u_fetch.queue[*].word -> same (queue[*].u_gate)
       61  -25.4   18.4    0.0  D    smp_tdata -> u_rx.beat_data (port -> root)
       59   -3.2    0.4  -12.4  D    u_canc.u_sub.result -> write_data_held (u_stage_gate -> u_held_gate)
       43  -19.4    2.6   -4.5  D    u_rx.beat_data -> u_cfg.shadow_fields (root -> u_fields_gate)

These are the direct register-to-register paths between groups under
different clock gates: the parallel load of the active configuration from its
shadow, the SRAM read captures into the canceller's queue, the engines'
result chains, the sample capture and the scan neighbours inside the fetch
queues. Every one of them shares only the root buffer of the tree (4.5 ps of
reconvergence credit), so both sides carry 5% derates on about 150 ps of
unshared latency. A path between such groups misses hold at FF even with no
skew at all.

What the flow saw differently
-----------------------------

Three differences between the flow's timing and sign-off's were found, on
route 7 and on the trials below.

#. **Coupling and a share on late data.** The layout tool's default aim
   (``tools/README.rst``) times with coupling from switching neighbours and
   4% on late data. Sign-off reads the Liberty tables on extracted wires with
   neither. Timed with the tables alone, route 7's tree had 695 endpoints
   below zero hold before repair instead of 2,837. The hook now sets the
   table-only aim for every stage.
#. **Port budgets read before the wires.** The SDCs count the port budgets
   from the register nearest the mean clock arrival, chosen when the SDC is
   read. The repair and report stages read it before the wires had
   parasitics, and took a register that sat up to 5 ps off the mean
   afterwards. Trial D below passed the ``smp_tdata`` hold paths in the flow
   (-1.3 ps worst) and failed them at sign-off by up to 4.5 ps at SS, TT and
   FF. The stages now read both SDCs again once the wires have parasitics
   (``flow/port_budgets.tcl``). With that, the flow's own extraction reads
   those paths 0 to 2.5 ps worse than sign-off, and with sign-off's
   parasitics it reads them equal at SS.
#. **Extraction.** The layout tool's extractor gave a clock net 4.42 fF where
   sign-off's gave 3.63 fF, and 80.2 against 74.9 pF over the whole block.
   It is slightly pessimistic, so it was left as it is.

The reconvergence credit and the SRAM derates were the same in both: the SDC
sets the 10% SRAM derates and both read it, and both remove the common
path's pessimism.

Structure
---------

Two changes to the tree were tried on the table-only aim.

* **Gates placed at their sinks' centre.** A few gates stood 10 to 20 um
  from their sinks, so each gate was moved to the centre of its registers
  before the tree was built. The tree that came out had a hold TNS before
  repair of -4,589 ps against -3,655 ps without the move, and repair added
  852 hold buffers against 540. It was dropped.
* **Shared branches.** ``flow/clock_tree.tcl`` now lists gate pairs by the
  registers that one gate's flops feed directly or through one cell, and for
  every pair with 32 or more such registers tries hanging one gate on the
  other's tree net. A move stays if it cuts the hold TNS at FF and keeps the
  setup WNS at SS at 10 ps or above. On the current placement 50 pairs
  qualify, 29 of them are already on one net as built, two moves were kept,
  and the hold TNS before repair went from -3,655 to -3,296 ps.

The SRAM taps stay as they were, fed 15 to 47 ps (FF) ahead of the
registers' mean.

Results
-------

The trials ran the flow from the same placement, in ``build/flow/run`` of a
working tree over commit 35c3dbe and its successors, at eight threads. Trial
B ran its tree and clock repair at four threads in a scratch folder. Route 8
is the layout of ``signoff_route8.rst``, built with the SDCs read again on
the wires and the ECO stage. Figures are the flow's own, on extracted wires
at the end, unless the row names sign-off. The hold misses before repair are
counted by ``make hold-groups``, which for route 8 also reads the SDCs again
on the wires.

======================================  ========  ========  ========  ========  ========  ========
Figure                                  Route 7   A         B         C         D         Route 8
======================================  ========  ========  ========  ========  ========  ========
Repair aim                              default   tables    tables    tables    tables    tables
Gates at sinks, shared branches         no, no    no, no    yes, yes  no, yes   no, yes   no, yes
Hold margin in repair                   -0.1 ps   -0.1 ps   -0.1 ps   3 ps      -0.1 ps   -0.1 ps
Hold misses before repair (endpoints)   2,837     249       291       254       254       258
Hold buffers after clock repair         5,778     588       852       914       540       590
Hold buffers in all                     6,498     723       n/a       2,772     658       739
Placed cells                            64,087    56,179    n/a       58,220    56,176    56,220
Setup WNS at SS                         +47.1 ps  +43.1 ps  n/a       +38.4 ps  +60.6 ps  +31.6 ps
Hold WNS at FF                          +4.8 ps   +0.3 ps   n/a       +5.5 ps   -1.3 ps   +0.8 ps
Sign-off setup WNS, clock group, SS     +113.8    +45.0     n/a       n/a       n/a       +34.3
Sign-off hold WNS at FF                 +10.2     -1.3      n/a       n/a       -4.5      +1.3
======================================  ========  ========  ========  ========  ========  ========

Trial B stopped after clock repair. Trial C shows what a hold margin costs:
3 ps bought 2,100 more buffers. In trials A and D every sign-off hold miss was
an ``smp_tdata`` to ``u_rx.beat_data`` path, which the second difference
above explains.

What is still open
------------------

The groups that still need most of the hold buffers behind the tree (route
8, 258 endpoints before repair) are the fetch queues' words into the
despreader's window (36), the ``renc_tdata`` port into ``u_renc.word_data``
(32), the engines' result chains into the rank (17) and the subtractor's held
write data into the arbiter (15). The fetch queues' gates each feed fewer
than 32 window registers, so the shared-branch step does not try them.

Route 8's hold slack at sign-off is +1.3 ps, because repair now stops at
zero. The flow's extracted timing read trial D's port paths 0 to 2.5 ps
worse than sign-off, route 8's worst hold read +0.8 ps in the flow against
+1.3 ps at sign-off, and the ECO stage mends what misses on the extracted
wires. The margin is small by design.

Release 1.1: earlier clock for the worst launches
-------------------------------------------------

Route 8's five worst setup paths run from the search feed's code line
(``u_search.u_feed.line``) into the engines' accumulators, and each loses 40
to 50 ps because the line's clock arrives after the engines'. The clock tree
script got a step after the shared branches: for each gate that launches one
of the 20 worst setup paths at SS, the gate's clock pin is tried on every tree
net above its own and on the nets that feed the gates of the registers it
reaches, and a move stays if it raises the setup WNS at SS by 1 ps and keeps
the hold TNS at FF.

On the 1.0 RTL with the 1.1 flow (trial A), the line gate hung from
``clknet_leaf_8_clk`` launched at 278 ps against the engines' 227 ps (SS).
Every candidate lowered the WNS of 9.1 ps or raised the hold TNS of
-4,655 ps:

==========================  ===========  ==============
Line gate's clock on        Setup WNS    Hold TNS (FF)
==========================  ===========  ==============
as built (leaf 8)           +9.1 ps      -4,655 ps
``clknet_3_1__f_clk``       +8.7 ps      -4,785 ps
``clknet_0_clk``            +2.3 ps      -7,650 ps
``clk`` (the root)          +10.1 ps     -26,379 ps
an engine gate's feed net   -32.5 to +0.2 ps   -4,721 to -6,565 ps
==========================  ===========  ==============

An earlier line clock moves the worst paths to those that end in the line
itself, and the line's own gated subtree (two buffer levels over the engine
array) is where most of the 51 ps comes from, not the net that the gate
hangs on. No move was kept on trial A, route 1 or route 9 of 1.1, so the step
saved no setup slack and no repair cells. It stays in the script, since it
costs 20 s and reports what it tried.

Release 1.1: hold buffers over the layouts
------------------------------------------

================================  =========  =========  =========  =========
Layout                            Trial A    Route 1    Trial 2    Route 9
================================  =========  =========  =========  =========
RTL                               1.0        1.1        1.1        1.1 (R24)
Hold buffers after clock repair   562        1,050      1,040      396
Hold buffers in all               789 (GR)   1,051      n/a        411
Placed cells                      54,923 (GR) 50,624    50,621 (GR) 49,821
================================  =========  =========  =========  =========

Route 1's largest groups before repair were the subtraction's result into its
held write word (108 endpoints) and the sample and re-encoded ports into
their first registers (45 and 32), whose clock arrived 33 to 35 ps after the
mean. Route 9 had 166 endpoints below zero before repair (``make
hold-groups``), led by the re-encoded port into its first registers (32, clock
18.8 ps after the mean) and the arbiter's read word into the re-estimation's
queue (28). Neither the sample port nor the subtraction's held word missed
there. The count follows the tree's shape more than the design, and moved by
a factor of 2.6 over the layouts of 1.1.
