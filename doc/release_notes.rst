Huesca-SICD release notes
=========================

Each release is named by its commit. The repository carries no tags, so a
clone shows a release only by the commit in this table.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Release run
   * - 1.0
     - ec2fdbb
     - route 8
     - ``make release`` from a fresh clone, SIGNOFF PASS with ``--release``
       (release 1.0 run record)
   * - 1.1
     - 79e5782
     - route 9
     - ``make release`` from a fresh clone, SIGNOFF FAIL with ``--release``
       on the one open item, hand-off SDC check missed (release 1.1 run
       record)
   * - 1.2
     - 5116806
     - route 9 with ECO 1
     - ``make release`` from a fresh clone, SIGNOFF PASS with ``--release``
       on route 9, and on the ECO layout in a run of its own after the first
       was killed for lack of memory, own checks pass on both layouts
       (release 1.2 run record)
   * - 1.3
     - 46dcc60
     - route 10
     - ``make release`` from a fresh clone, route 10 rebuilt byte for byte,
       SIGNOFF PASS with ``--release``, own checks pass (release 1.3 run
       record)
   * - 1.4
     - 61c4e50
     - route 10
     - ``make release`` from a fresh clone, route 10 rebuilt byte for byte,
       SIGNOFF PASS with ``--release``, own checks pass (release 1.4 run
       record); the ECO 2 test layout signed off on its own, not released
   * - 1.5
     - a84d7cf
     - route 11
     - ``make release`` from a fresh clone, route 11 rebuilt byte for byte,
       SIGNOFF PASS with ``--release``, own checks pass (release 1.5 run
       record); the ECO 2 test layout on route 11 signed off on its own, not
       released

Release 1.5
-----------

Release 1.5 is commit a84d7cf; this section was first committed at 80582f4.
Its layout is route 11, laid out anew from a changed RTL in the 1.1 outline,
with route 10's pins and SRAM places and the spare plan of release 1.3. It
draws less power, measured where the block spends its time. A carrier of 7.5
Mchip/s keeps the block waiting for samples most of the time, and a new
real-rate case of the testbench, run by a second power configuration
(``signoff/sicd_realrate.toml``), measures power there (route 10 power
record, route 11 power record). The function at the ports is release 1.4's,
cycle for cycle: the twelve runs are bit-exact and give the same burst and
window cycles, and 800 random seeds pass with the same 248,660,456 cycles and
every reachable bin hit.

The measures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving at SS, route 11 against route 10
   * - SRAM clock gates: each macro clocked only in a cycle that reads or
       writes it, through an ICGx3 in its pin channel
     - SRAM views 28.27 to 2.17 mW at the real rate, 28.43 to 4.11 mW on the
       workload (the SRAM views' clock power, an estimate)
   * - Arbiter's addresses, write data and read registers behind gates
     - arbiter registers 0.59 to 0.19 mW at the real rate
   * - Subtraction's held request clocked only while a burst is active
     - canceller registers 0.40 to 0.20 mW at the real rate
   * - Output register loaded only with a beat to send
     - output stream registers 0.10 to 0.03 mW at the real rate
   * - RVT twins for LVT cells with setup slack to spare (72.1% of cells)
     - leakage 2.16 to 1.69 mW at the real rate (all cells, SRAM views
       included); logic leakage 0.72 to 0.31 mW by the flow's estimate
   * - Gate over the whole search (tried on a layout, set aside)
     - 0.05 mW, against 24 ps more insertion delay and 1,350 more hold
       buffers

Coarse gates for the despreader and the canceller, holding the broadcast
buses and gating the port registers were considered and set aside, each with
its reason (specification, section Power).

What changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Power for the die budget: at SS 43.0 mW on the workload run and 34.3 mW on the real-rate run, at TT 45.5 and 35.1 mW, each with the limits' 27 mW of SRAM estimates. Sixteen blocks at the real rate
  draw 548 mW at SS.
- The views are route 11's, in ``views/route11/``. The abstract's outline and
  210 pins equal route 10's, so a chip floorplan made for release 1.4 takes
  route 11 without a change. The timing models and standalone SDC are new.
- The SRAMs' clocks are gated inside the block. Nothing changes at the
  block's pins, and scan shift (``scan_en`` high) opens every gate.
- The GDS holds RVT cells beside LVT and SLVT ones, from the kit's RVT
  library. A chip-level DRC or LVS must read that library too.
- While ``soft_tvalid`` is low, the soft stream's data and flags hold the
  last beat sent (interface description).
- Setup slack at SS is +17.4 ps, against +45.6 on route 10, so fewer paths
  keep the 100 ps that a metal fix is planned with (design review R64).

1.4 against 1.5
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (route 10)
     - Release 1.5 (route 11)
   * - Power at SS, workload run
     - 69.05 mW (logic 13.62)
     - 43.01 mW (logic 11.89), -37.7%
   * - Power at SS, real-rate run
     - 61.87 mW (logic 6.60)
     - 34.28 mW (logic 5.11), -44.6% (logic -22.6%)
   * - Power at TT, workload run
     - 71.09 mW (logic 15.65)
     - 45.53 mW (logic 14.41)
   * - Power at TT, real-rate run
     - 62.35 mW (logic 7.08)
     - 35.08 mW (logic 5.91)
   * - SRAM views at SS, workload and real rate (estimate)
     - 28.43 and 28.27 mW
     - 4.11 and 2.17 mW
   * - Clock tree, registers, logic at SS, real rate
     - 1.42, 3.03, 2.15 mW
     - 1.30, 2.02, 1.79 mW
   * - Energy per window advance at the real rate, SS
     - 22.54 uJ
     - 12.49 uJ
   * - Functional cells, spare cells
     - 49,587, 1,940
     - 49,931, 1,940
   * - Cell area
     - 8,970 um2
     - 9,021 um2
   * - RVT, SLVT share of all cells
     - 0%, 5.1%
     - 72.1%, 5.0%
   * - Worst setup slack, SS
     - +45.6 ps
     - +17.4 ps
   * - Worst hold slack, FF, TT, SS (both modes)
     - +0.85, +3.2, +4.1 ps
     - +4.3, +9.9, +17.1 ps
   * - Hold buffers
     - 577
     - 685
   * - Clock tree buffers, skew at SS, port registers
     - 552, 50.2 ps, 25.2 ps
     - 537, 44.3 ps, 20.7 ps
   * - Static drop
     - 1.06%
     - 0.76%
   * - Line and branch coverage
     - 99.2%, 97.7%
     - 99.3%, 97.8%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Functional coverage bins
     - 144 of 144 over 800 seeds
     - 144 of 144 over 800 seeds, the same 248,660,456 cycles
   * - Sign-off command
     - SIGNOFF PASS with ``--release`` (31 checks)
     - SIGNOFF PASS (30 checks, record written); SIGNOFF PASS with ``--release`` (31 checks, record held)
   * - Run times
     - 3,009 s for the whole ``make release``
     - 2,779 s for the whole ``make release`` (522 s of it the flow at eight threads)

The figures of route 10 come from its release and power runs, those of
route 11 from its sign-off run with ``--record``, its release run (release
1.5 run record) and its ``--only power`` runs (route 11 power record).

Release 1.4
-----------

Release 1.4 is commit 61c4e50. Its layout is route
10, as in release 1.3, since the verification campaign of this release found
no fault of the RTL. The release adds three things. A constrained-random
campaign drew 800 seeds through the reference model and held each one bit-exact against it at
the ports, with functional coverage (Huesca-SICD testbench, Random campaign).
The metal-only ECO stage (``make eco2``) takes a fix from an RTL patch onto
route 10's spare cells and signs it off under a frozen table, and it was run
on a test patch, ECO 2, whose layout is recorded but not released (ECO 2 run
record). The testbench's review run now also plays three kept random seeds.

The campaign
~~~~~~~~~~~~

The campaign ran 800 seeds, 248,660,456 cycles on release 1.3's RTL, with
every seed's soft and status packets held bit-exact against the model at the
ports, and every seed passed. Its 157 coverage bins cover the end values and
a middle value of each configuration field, each way a window ends, the
saturation of each status count and narrowing, each decoder outcome and each
pair of bank clients that can meet. All 144 bins that a seed can reach were
hit. Eleven cannot be reached by any input and two are not drawn, each listed
with its reason (Huesca-SICD testbench, Campaign).

While the campaign was built, four seeds failed. All four were faults or
unwritten limits of the reference model, which has no clock, and none of the
RTL (design review, R41 to R43). The model now treats a hold on a soft packet
that its window never sends as empty, and the windows whose configuration
error and drop counts the model cannot place in time are checked by the
bench's own rule. The four seeds are kept as cases with the stimulus that
failed, and pass. The review of the campaign (R44 to R51) made eight bins
count the behaviour that they name, drew the iteration limit over its whole
range, let answers return under short time-outs and made the coverage
verdict fail on a bin that no seed hits. The four mutants that survive the
sign-off's draw also survive every seed. Two of them need an overrun during
a despread, re-estimation or subtraction, which the model's files cannot
describe, and the other two change nothing at the ports (Huesca-SICD
testbench, Surviving mutants).

The metal-only stage
~~~~~~~~~~~~~~~~~~~~

The stage finds the changed cones by function, maps them by synthesis onto
the spare kinds alone within the spares that the 20 um reach offers, joins
each new cell on the nearest free spare of its kind, ties the cells that the
fix frees to a spare tie net in place, puts a new state bit on a spare flop
at the clock leaf of its neighbours and on a short chain, routes only the
touched nets and times SS, TT and FF in both modes, with hold repair limited
to spare buffers. A used spare keeps its name, and the list of used spares
says what each became. The test patch adds a copy of the iteration-limit
flag and sends the status bit as the AND of the two, so the ports show
nothing. It took 9 spares in three clusters (8 gates and a flop), freed 3
cells, and rerouted 32 nets against an estimate of 46 (44 with the estimate of design review R57).

What changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing in the delivered views: the layout, abstract, timing models and
  standalone SDC are route 10's, in ``views/route10/``, and the function at
  the ports is release 1.3's.
- A metal spin of a fix of the test patch's size cuts M2 to M7 and V1 to V6,
  twelve masks. M1, M8, M9, V7, V8 and the base layers stay (integration
  notes, section Spare cells).
- A used spare keeps its instance name, and the block's netlist, SPEF and
  timing views of a spin come from the ECO's own hand-off run. A spare flop
  that a fix takes joins a scan chain.

Testbench changes against 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No run, check or assertion was removed or loosened, and the twelve runs of
release 1.3 play as before. The bench gains the random run
(``+test=random``), the coverage lines (``+cover``), the bench's own rule for
the counts that the model marks, and ``+random=`` in the review run, which the
sign-off's review run uses for seeds 76, 189 and 224. The campaign's build
adds a probe of the sequencer's state and the bank arbiter's requests, which
the sign-off build leaves out. The model gains ``model/gen_random.py`` and the
marking of the counts that it cannot place.

1.3 against 1.4
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (route 10)
     - Release 1.4 (route 10)
     - ECO 2 on route 10 (test patch, not released)
   * - Functional cells, spare cells (used)
     - 49,587, 1,940 (none)
     - 49,587, 1,940 (none)
     - 49,596, 1,931 (9 used)
   * - Worst setup slack, SS
     - +45.6 ps
     - +45.6 ps
     - +45.6 ps
   * - Worst hold slack, FF, TT, SS
     - +0.85, +3.2, +4.1 ps
     - +0.85, +3.2, +4.1 ps
     - +1.1, +3.4, +4.4 ps
   * - Frozen figures: cells added, removed, resized, moved; nets rerouted
     - -
     - -
     - 0, 0, 0, 0; 32 (goal 44, 46 in the recorded run)
   * - Power at SS (estimate)
     - 69.1 mW
     - 69.1 mW
     - 69.1 mW
   * - Line and branch coverage
     - 99.2%, 97.7%
     - 99.2%, 97.7%
     - 99.2%, 97.7%
   * - Functional coverage bins
     - none
     - 144 of 144 expected bins over 800 seeds
     - -
   * - Sign-off command
     - SIGNOFF PASS with ``--release`` (31 checks)
     - SIGNOFF PASS with ``--release`` (31 checks)
     - SIGNOFF PASS (29 checks, record written), not a release run
   * - Run times
     - 2,823 s for the whole ``make release``
     - 3,009 s for the whole ``make release``, 631 s of it the flow
     - 9 minutes for ``make eco2``, 40 minutes for its sign-off run

The figures of release 1.4 come from its release run (release 1.4 run
record) and those of ECO 2 from its own sign-off run with ``--record`` (run
record of the ECO 2 stage). ECO 2's worst hold slack differs from route
10's by 0.2 to 0.3 ps at each corner. A metal ECO can move the port-budget
reference register and with it the sample-port hold by about 1 ps (design
review R52).

Release 1.3
-----------

Release 1.3 is commit 46dcc60, a base layout for metal-only fixes. Its
function is release 1.2's: ECO 1's RTL and testbench patches are folded into
the RTL and the testbench, and the folded RTL synthesizes to the netlist that
release 1.2's ECO configuration named as its reference, by checksum
(``eco/README.rst``). The block is laid out anew as route 10, in the 1.1
outline with route 9's SRAM places and pins, and carries 97 clusters of 20
spare cells (specification, section Spare cells). The run record is
``runs/signoff_route10.rst`` and the release run's ``runs/release_1.3.rst``.

What changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline, the pins and the abstract are unchanged:
  ``views/route10/sicd.lef`` equals release 1.2's abstract byte for byte.
  The floorplan now places the pins from a table written from that
  abstract, so a new netlist cannot move them.
- The function at the ports is release 1.2's, skipped windows included.
- The timing models, the standalone SDC and the timing summaries are new,
  from route 10 (``views/route10/``).
- The block carries 1,940 spare cells, all LVT, with every input tied low
  through a tie cell of its cluster and every output open. They change
  nothing at the ports. A later fix that uses them changes only the metal
  layers, and with them the block's GDS, netlist, SPEF and timing views, but
  not its base layers, outline or pins (integration notes, section Spare
  cells).

1.2 against 1.3
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (route 9 with ECO 1)
     - Release 1.3 (route 10)
   * - Functional cells, spare cells
     - 50,145, none
     - 49,587, 1,940
   * - Cell area
     - 8,827 um2
     - 8,970 um2, 213.6 um2 of it spares
   * - Worst setup slack, SS
     - +24.9 ps
     - +45.6 ps
   * - Worst hold slack, FF, TT, SS
     - +2.2, +6.3, +10.6 ps
     - +0.85, +3.2, +4.1 ps
   * - Hold buffers
     - 411
     - 577
   * - Power at SS, all, SRAMs, logic (estimate)
     - 69.3, 55.4, 13.9 mW
     - 69.1, 55.4, 13.6 mW
   * - Sign-off command
     - SIGNOFF PASS with ``--release`` on both configurations
     - SIGNOFF PASS with ``--release`` (31 checks)
   * - Flow, synthesis to GDS and final reports
     - 657 s for route 9 and 424 s for ECO 1
     - 492 s in the release run (2,823 s for the whole ``make release``)

The figures of release 1.3 come from route 10's sign-off run and flow
reports (``runs/signoff_route10.rst``). Setup slack is 20.7 ps better than
with ECO 1, whose compare of window numbers led into the decoded-lag list on
route 9's placement. Hold slack at FF is 1.35 ps lower, because repair stops
at zero on sign-off's reading. The hold buffers went up by 166, within the
spread that the layouts of the same logic show (Huesca-SICD specification,
section Known limitations).

Release 1.2
-----------

Release 1.2 is commit 5116806. It is release 1.1's block with two changes.
Both layouts are signed off with the release bars (``runs/release_1.2.rst``). The testbench no longer judges the
soft-decision stream before the ports have closed after power-up, as the
interface description's section Reset allows, so route 9 of release 1.1 now
gives SIGNOFF PASS as it stands (``runs/signoff_route9.rst``). A window that
becomes ready while an earlier one still waits to start no longer goes
unreported (design review R25): the waiting window is skipped and gets a
status packet of its own. That fix came as ECO 1, a patch to a copy of the
frozen RTL built into route 9's routed database without laying the block out
again (``eco/README.rst``, ``runs/eco1_stage.rst``). The hand-off views come
from the ECO layout and are committed in ``views/eco1/``.

What changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline, the pins and the abstract are unchanged: ``views/eco1/sicd.lef``
  equals route 9's ``views/route9/sicd.lef``. The supply straps and the clock
  tree are route 9's.
- At the soft port, a window that waited behind a newer one now gets a status
  packet with the overrun flag and no counts, in window order, where release
  1.1 sent none. A skip also empties the decoded-lag list. The decoder sees
  this only after holding soft_tready low for at least a whole window period,
  and it must not hold it for 65,536 window periods (interface description,
  section Soft-decision stream).
- The port outputs are undefined from power-up up to edge F + 2, and clk must
  run from power-up. The channelizer and the decoder ignore the ports until
  then (integration notes, sections Reset and Neighbours).
- The timing models and the standalone SDC are renewed. The standalone SDC's
  reference register is now taken in OpenROAD, as the sign-off timer takes it,
  so it agrees with the project's SDC within 0.001 ps on every port path.

1.1 against 1.2
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (route 9)
     - Release 1.2 (route 9 with ECO 1)
   * - Placed cells
     - 49,821
     - 50,145
   * - Cells added, removed, resized, moved by the ECO
     - -
     - 478, 154, 0, 0 (22 of the added and removed are renamed registers)
   * - Nets rerouted by the ECO
     - -
     - 978
   * - Cell area
     - 8,798 um2
     - 8,827 um2
   * - Worst setup slack, SS
     - +39.1 ps
     - +24.9 ps
   * - Worst hold slack, FF, TT, SS
     - +2.2, +6.3, +12.0 ps
     - +2.2, +6.3, +10.6 ps
   * - Power at SS, all, SRAMs, logic (estimate)
     - 69.3, 55.4, 13.9 mW
     - 69.3, 55.4, 13.9 mW
   * - Gate-level runs (both netlists, four starts)
     - fail on the synthesized netlist from one start (locked testbench)
     - pass, on route 9 and on the ECO layout
   * - Sign-off command
     - SIGNOFF OPEN (one item), FAIL with ``--release``
     - SIGNOFF PASS with ``--release`` on both configurations
   * - Flow, synthesis to GDS and final reports
     - 657 s (release 1.1 run, stage times)
     - route 9 as in 1.1; ECO 1 adds 424 s (synthesis of the patched RTL
       53 s, cone compare 55 s, edit 65 s, repair 115 s, fill, GDS and
       reports 136 s)

The sign-off figures of release 1.2 come from the sign-off runs recorded in
``runs/signoff_route9.rst`` (section Release 1.2) and ``runs/eco1_stage.rst``.
The setup slack fell by 14.2 ps, because the patch's compare of the newest
window's number with the kept one now leads into the decoded-lag list. The
power differs by 0.01 mW.

Release 1.1
-----------

Release 1.1 is commit 79e5782. It is the same block with the same function
at the ports, about 11% smaller: 49,821 placed cells against 56,220, in an
outline of 240.192 x 160.110 um against 244.242 x 162.810 um. The area record
of release 1.1 (``runs/area_1.1.rst``) lists every change and what it saved.
The block is not signed off: its sign-off run passed every check but the
gate-level runs of the synthesized netlist from one random start, where the
locked testbench judges the soft-decision stream at power-up before reset has
acted (``runs/signoff_route9.rst``). The item stands in ``signoff/pending``.

What changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline is 4.050 um narrower and 2.700 um lower. Sixteen instances take
  about 615,310 um2 before channels, against 636,240 um2.
- Every pin moved, since the pins are spread over the shorter edges by the
  same rules. The pin table of the integration notes is generated from the
  new abstract.
- The M9 supply pairs are centred on the core: eight pairs at a pitch of
  32.4 um from 4.26 um, against 9.62 um in release 1.0, so a chip grid at the
  block's pitch must move its offset with the block's.
- The abstract, the timing models and the standalone SDC are renewed. The
  clock insertion delay at SS is 257.6 ps against 266.0 ps.
- The re-estimation reads a word every other cycle, so fewer full iterations
  fit in a window at the highest load (specification, Known limitations).

1.0 against 1.1
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route 8)
     - Release 1.1 (route 9)
   * - Placed cells
     - 56,220
     - 49,821
   * - Synthesized cells
     - 52,632
     - 46,994
   * - Cell area
     - 9,920 um2
     - 8,798 um2
   * - Die
     - 244.242 x 162.810 um (39,765 um2)
     - 240.192 x 160.110 um (38,457 um2)
   * - Power at SS, all, SRAMs, logic (estimate)
     - 70.5, 55.7, 14.8 mW
     - 69.3, 55.4, 13.9 mW
   * - Worst setup slack, SS
     - +34.3 ps
     - +39.1 ps
   * - Worst hold slack, FF
     - +1.3 ps
     - +2.2 ps
   * - Hold buffers
     - 739
     - 411
   * - Flow, synthesis to GDS and final reports
     - 591 s (route 8's build, stage times)
     - 657 s (release 1.1 run, stage times)
   * - Release run, ``make release`` from a fresh clone
     - 2,637 s
     - 3,030 s
   * - Sign-off command
     - SIGNOFF PASS with ``--release``
     - SIGNOFF OPEN (one item), FAIL with ``--release``

Route 8's power at SS was measured on its rebuilt database with the power and
drop checks alone, because its sign-off run reported power at TT
(72.7 mW). Release 1.1's sign-off configuration reports power and drop at SS.

Release 1.0
-----------

Release 1.0 is commit ec2fdbb. Its release run, ``make
release`` from a fresh clone of that commit with an empty build folder, gave
SIGNOFF PASS with ``--release`` (30 checks passed, nothing open) and passed
the project's own checks in 2,637 s (``runs/release_1.0.rst``).

It is the first hand-off of ``sicd`` to chip integration. The block
is the return-link burst demodulator with 32 lag engines, hardened flat on
ASAP7 at 1.0 GHz with ten SRAMs, in the outline fixed at RTL freeze
(244.242 x 162.810 um). How to place, connect, time and test it is in the
integration notes (Huesca-SICD integration notes).

Contents
~~~~~~~~

``make handoff`` writes the views from the routed database into
``build/handoff``. The abstract and the timing models are also committed in
``views/``.

.. list-table::
   :header-rows: 1

   * - Item
     - File
   * - Layout
     - ``build/handoff/sicd.gds``
   * - Abstract
     - ``views/sicd.lef``
   * - Timing models, functional mode
     - ``views/sicd_SS.lib`` (0.63 V, 100 C), ``views/sicd_TT.lib`` (0.70 V,
       25 C), ``views/sicd_FF.lib`` (0.77 V, 0 C)
   * - Scan-inserted routed netlist
     - ``build/handoff/sicd.v``
   * - Parasitics
     - ``build/handoff/sicd.spef``
   * - Constraints, both modes
     - ``build/handoff/sicd_func.sdc``, ``build/handoff/sicd_shift.sdc``
   * - Standalone constraints, both modes
     - ``views/sicd_func_SS.sdc``, ``views/sicd_func_FF.sdc``,
       ``views/sicd_shift_SS.sdc``, ``views/sicd_shift_FF.sdc``
   * - Timing reports at SS and FF
     - ``build/handoff/reports/``, summaries in ``views/timing/``
   * - Documents
     - specification, interface description, integration notes, design review

The RTL, the testbench, the reference model and the flow that built the views
are in the release commit, ec2fdbb. The release
run is ``make release`` from a fresh clone of that commit with an empty build
folder: it builds the layout, writes the hand-off views, runs the sign-off
command with ``--release`` and then the project's own checks. Its record is
``runs/release_1.0.rst``.

Figures
~~~~~~~

The figures below are route 8's (flow of commit e5803cb, sign-off run
``build/signoff/sicd_route8``, ``runs/signoff_route8.rst``). The release run
rebuilt the same layout, and its record check found every recorded figure
equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Route 8
   * - Worst setup slack, SS, func
     - 0 or more at 1.0 GHz
     - +34.3 ps
   * - Worst hold slack, func and shift
     - 0 or more at every corner
     - +1.3 ps at FF, +4.5 ps at TT, +5.2 ps at SS
   * - Clock insertion delay, skew and port skew, SS
     - sign-off limits
     - 266.0 ps, 34.9 ps and 9.9 ps
   * - Placed cells
     - about 50,000 (estimate)
     - 56,220, of which 739 hold buffers
   * - Synthesized cells
     -
     - 52,632
   * - Cell area
     -
     - 9,920 um2
   * - Die
     - at most 39,766 um2
     - 244.242 x 162.810 um (39,765 um2)
   * - SLVT share
     - at most 32% of cells
     - 5.9%
   * - Stall path, SS
     - one cycle, no exception
     - +240.1 ps
   * - Static IR drop
     - 2% per rail, block and chip together
     - 1.26% (estimate)
   * - Power
     -
     - 72.7 mW (estimate)
   * - Scan chains
     - 16, every flop
     - 873 to 874 flops, 13,981 in all
   * - Burst busy cycles
     - at most 5,000
     - 1,962
   * - Window cycles
     - at most 364,000
     - 86,285
   * - Coverage, lines and branches
     - 90%
     - 99.5% and 97.9%
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 90%
   * - Standalone SDC against the project's
     - equal slack within 0.5 ps
     - 1,686 port endpoints within 0.311 ps
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The placed cell count, 56,220, is above the estimate of 50,000, even with
  ENGINES at its smallest legal value, 32. The layout adds 3,588 cells to the
  synthesized netlist, 739 of them hold buffers.
- Hold slack at sign-off is small (+1.3 ps at FF), because repair stops at
  zero on sign-off's reading of the timing.
- The SRAMs have typical-only timing views and estimated power, so every
  figure that rests on them is an estimate. The GDS leaves the SRAM cells
  empty, because the kit has no layout for them.
- Scan chain polarity follows the layout (route 8: chains 0, 4 and 8 invert)
  and must be taken from the netlist.
- The design's known limitations are listed in the specification (Huesca-SICD
  specification, section Known limitations).
