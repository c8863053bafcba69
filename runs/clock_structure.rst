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
