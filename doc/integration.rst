Huesca-SICD integration notes
=============================

The gateway die carries sixteen instances of ``sicd``, one for each return
carrier. Each is a hard block of 240.192 x 160.110 um with its own clock tree,
scan chains and power grid. In the data path it meets only two neighbours: the
channelizer, which abuts its west edge, and the FEC decoder, which sits across
the die to the east. What the block does is in the specification (Huesca-SICD
specification), and the port protocol with every ordering rule is in the
interface description (Huesca-SICD interface). This note covers what the chip
team needs to place, connect, time and test the block.

The repository's main line now carries route 12 (run record
``runs/signoff_route12.rst``), release 1.5's design with four faults of its
RTL repaired: a re-encoded packet is taken only after its soft packet, tag
issues are spaced so that an epoch outlasts the decoder's bound, the
time-out counts only the iteration's own packets, and the decoded-lag list
has no limit. Route 12 is not a release, and its views in ``views/route12/``
have route 11's abstract byte for byte. The ports behave as the interface
description of this line states, which differs from release 1.5's in the
rows of those repairs. The figures below are those of the releases.

Release 1.5 hands over route 11 (run record ``runs/signoff_route11.rst``),
laid out from the power-recovery RTL of release 1.5 with route 10's outline,
pins and SRAM places. Its power, timing models and setup slack differ from
route 10's (see Power, and the release notes). Unless a table says otherwise,
the other figures of this note come from route 10, the layout of releases 1.3
and 1.4 (``runs/signoff_route10.rst``), and hold for route 11 where its
release notes do not give a new one. Route 10 is laid out from release 1.2's
design, with the skipped-window fix of ECO 1 now part of the RTL, and it
carries spare cells for later metal-only fixes (see Spare cells). The sign-off state of each layout is in the release
notes, and so is what changed for chip integration in each release. The block
will be laid out again, so the figures are kept in tables to be renewed with
each layout. The tables of ports, scan pins, supply straps and clock paths are
generated from the committed views: after ``make views``,
``python3 doc/view_tables.py`` writes them again.

Hand-off views
--------------

The hand-off of release 1.5 is route 11. ``make handoff`` writes every view
of the current layout into ``build/handoff``, and ``make views`` copies the
abstract, the timing models, the standalone SDC and the timing summaries into
the layout's folder under ``views/``, where they are committed: route 11's
stay at commit a84d7cf in ``views/route11/``, and this line holds route
12's. Route 11's abstract has route
10's outline and the same 210 PIN sections, so a chip floorplan made for
releases 1.2 to 1.4 takes it without a change. Route 10's views stay at
commit 61c4e50. The sign-off command checks
that they equal the ones just built. The views of earlier releases stay at
their release commits. Release 1.2 is commit 5116806, with the views of
route 9 with ECO 1 in ``views/eco1/`` and those of route 9 in
``views/route9/``.

Route 10's abstract is the same file as release 1.2's. A ``diff`` of
``views/route10/sicd.lef`` against ``views/route9/sicd.lef`` of commit
5116806 (which equals ``views/eco1/sicd.lef`` there) finds no difference at
all, so the outline, every PIN section, the supply straps and the
obstructions are exactly as before. The pins of route 10 are placed from a
table generated from that abstract (``flow/freeze_pins.py``,
``flow/pins.tcl``), and a chip floorplan made for release 1.2 takes route 10
without a change.

The sign-off run of route 10 gave SIGNOFF PASS with 30 checks passed, and the
release run of release 1.3 rebuilt route 10 byte for byte and gave SIGNOFF
PASS with the release bars (``--release``, 31 checks, release 1.3 run
record).

.. list-table::
   :header-rows: 1

   * - Figure (route 10)
     - Value
     - Source
   * - Worst setup slack, SS
     - +45.6 ps
     - sign-off
   * - Worst hold slack, FF, TT, SS
     - +0.85, +3.2, +4.1 ps
     - sign-off
   * - Placed cells
     - 51,527 (49,587 functional and 1,940 spare)
     - sign-off, flow summary
   * - Flops on scan chains
     - 12,250
     - sign-off, scan stitch
   * - Cell area, utilization
     - 8,970 um2, 57.6%
     - sign-off

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``build/handoff/sicd.gds``
     - routed block with the kit's cell layouts, top cell ``sicd``
   * - Abstract
     - ``views/route10/sicd.lef``
     - outline, signal pins, supply straps and obstructions
   * - Timing models
     - ``views/route10/sicd_SS.lib``, ``views/route10/sicd_TT.lib``,
       ``views/route10/sicd_FF.lib``
     - one model per corner, functional mode (see below)
   * - Netlist
     - ``build/handoff/sicd.v``
     - routed netlist with the scan chains stitched, the clock tree, the
       hold buffers and the spare cells
   * - Parasitics
     - ``build/handoff/sicd.spef``
     - extracted from the routed block with the kit's single set of wire values
   * - Constraints
     - ``build/handoff/sicd_func.sdc``, ``build/handoff/sicd_shift.sdc``
     - the block's SDC of each mode, as used for sign-off
   * - Standalone constraints
     - ``views/route10/sicd_func_SS.sdc``, ``views/route10/sicd_func_FF.sdc``,
       ``views/route10/sicd_shift_SS.sdc``, ``views/route10/sicd_shift_FF.sdc``
     - each mode's SDC at SS and FF with the port budgets written as plain
       delays at the ``clk`` port (views notes, section SDC)
   * - Timing reports
     - ``build/handoff/reports/``, summaries in ``views/route10/timing/``
     - setup at SS and hold at FF in both modes on the extracted wires: worst
       paths, the port paths of every interface, and clock latency and skew
       at the port registers

The SRAM cells in the GDS are empty. The kit has no layout for its SRAMs, so
each of the three SRAM masters is a named cell with nothing in it, and the
chip's DRC and LVS need the SRAMs' own layouts in their place.

The mode SDCs count every port budget from the mean clock arrival at the
block's registers. They get that point from a procedure of the sign-off
command (``source /opt/signoff/sdc.tcl``), so they can only be read where the
command is installed. The standalone SDCs carry the same budgets without it and
are the ones to use at the chip level.

Timing models
~~~~~~~~~~~~~

The models were written from the routed database with its extracted
parasitics, one corner in each session, from the functional SDC (``scan_en``
held at 0) without its input driving cell. They are therefore all functional
mode. There is no model of the shift mode, so shift timing at the chip level is
done on the netlist and parasitics with the shift SDC.

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Mode
     - Cell libraries
   * - ``sicd_SS.lib``
     - slow, 0.63 V, 100 C
     - func
     - kit SS, LVT and SLVT
   * - ``sicd_TT.lib``
     - typical, 0.70 V, 25 C
     - func
     - kit TT, LVT and SLVT
   * - ``sicd_FF.lib``
     - fast, 0.77 V, 0 C
     - func
     - kit FF, LVT and SLVT

The SRAMs have a typical view only, and it is read at every corner, so arcs
that pass through an SRAM carry typical values in the SS and FF models too. The
model's ``area`` attribute (21,009 um2) is not the footprint. The footprint is
the abstract's outline, 38,457 um2.

Power
-----

The die budget takes the block's power at the rate that its carrier sends
samples. At 7.5 Mchip/s the block waits for samples most of the time, so the
real-rate run is the figure for a loaded carrier, and the workload run, which
offers samples at the full input rate, is the busiest case. Route 11, sign-off
power check on the final netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - SS
     - TT
   * - Real-rate run
     - 34.28 mW
     - 35.08 mW
   * - Workload run
     - 43.01 mW
     - 45.53 mW
   * - SRAM share of the above (the limits' 27 mW of estimates and the SRAM views)
     - 29.17 and 31.11 mW
     - 29.17 and 31.11 mW

Every figure holds the limits' SRAM estimates (3 mW for each window bank and
1.5 mW for each other macro), which are also what the drop analysis uses, and
the SRAM views are typical-only, so all of them are estimates. Sixteen blocks
at the real rate take about 548 mW at SS.

The SRAMs' clocks are gated inside the block: each macro sees a clock edge
only in a cycle that reads or writes it, through an ICGx3 beside its clock
pin. Nothing of this shows at the block's pins, and ``scan_en`` opens every
gate in shift. About 72% of the block's cells are RVT, so a chip-level DRC
or LVS must read the kit's RVT cell library beside the LVT and SLVT ones.

Outline and pins
----------------

The outline is 240.192 um wide and 160.110 um tall, with its origin at the
south-west corner. Sixteen instances take about 615,310 um2 before any channel
between them. The pin edges follow the data flow for an instance placed
without rotation (R0): samples on the west edge, both decoder streams on the
east edge, and clock, reset and scan on the south edge. Mirroring the block
moves the edges with it.

Every signal pin is a shape 0.024 um wide that reaches 0.084 um into the
outline, on M4 at the west and east edges and on M5 at the south edge. The
position below is measured along the edge from the south-west corner (y on the
west and east edges, x on the south edge). Bus bits are not in index order
within their span, and the abstract gives each one.

.. begin generated ports

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layer
     - Position (um)
   * - ``smp_tdata[63:0]``
     - in
     - west
     - M4
     - 48.108 to 70.476
   * - ``smp_tlast``
     - in
     - west
     - M4
     - 68.748
   * - ``smp_tvalid``
     - in
     - west
     - M4
     - 69.132
   * - ``smp_tready``
     - out
     - west
     - M4
     - 69.228
   * - ``smp_tuser``
     - in
     - west
     - M4
     - 69.324
   * - ``soft_tvalid``
     - out
     - east
     - M4
     - 51.564
   * - ``soft_tuser[2:0]``
     - out
     - east
     - M4
     - 51.660 to 51.852
   * - ``soft_tready``
     - in
     - east
     - M4
     - 51.948
   * - ``soft_tlast``
     - out
     - east
     - M4
     - 52.044
   * - ``soft_tdata[63:0]``
     - out
     - east
     - M4
     - 52.140 to 58.380
   * - ``renc_tvalid``
     - in
     - east
     - M4
     - 58.188
   * - ``renc_tready``
     - out
     - east
     - M4
     - 58.284
   * - ``renc_tlast``
     - in
     - east
     - M4
     - 58.476
   * - ``renc_tdata[31:0]``
     - in
     - east
     - M4
     - 58.572 to 61.548
   * - ``scan_en``
     - in
     - south
     - M5
     - 73.068
   * - ``clk``
     - in
     - south
     - M5
     - 122.028
   * - ``rst_n``
     - in
     - south
     - M5
     - 220.524

.. end generated ports

All stream pins lie below the SRAMs: the west pins under the bank row and the
east pins under the re-encoded queue RAM. The scan pins are listed with the
scan chains.

Clock
-----

``clk`` is the only clock. It runs at 1.0 GHz in functional mode and at
100 MHz in scan shift. The block's tree starts at the pin with a BUFx16f root
buffer, and the SRAM clock pins are fed from it a little ahead of the
registers, on purpose, to help their hold.

.. list-table::
   :header-rows: 1

   * - Figure (route 10, SS, sign-off)
     - Value
   * - Insertion delay, clk pin to the registers' mean
     - 239.5 ps
   * - Skew over all registers
     - 50.2 ps
   * - Skew over the registers at the ports
     - 25.2 ps

The timing models carry the tree as clock-tree path delays from the pin,
given here for a rising edge with a transition of 20 ps at the pin. The skew
above is taken over the registers alone, leaving out the SRAMs and the clock
gates, and the spread between the models' earliest and latest paths is wider.

.. begin generated clock

.. list-table::
   :header-rows: 1

   * - Model
     - Supply, temperature
     - clk capacitance (fF)
     - Earliest clock path (ps)
     - Latest clock path (ps)
     - Minimum period (ps)
   * - ``sicd_SS.lib``
     - 0.63 V, 100 C
     - 9.15
     - 134.8
     - 247.7
     - 959.5
   * - ``sicd_TT.lib``
     - 0.70 V, 25 C
     - 9.33
     - 103.3
     - 185.3
     - 689.7
   * - ``sicd_FF.lib``
     - 0.77 V, 0 C
     - 9.61
     - 84.8
     - 151.1
     - 545.1

.. end generated clock

The block was timed with ``clk`` driven by a BUFx4_ASAP7_75t_L, the driving
cell of its SDC. We ask for a transition of at most 40 ps at the pin. The
models accept up to about 308 ps, but the latency grows with the transition
(at SS the latest path is 4.2 ps longer at 40 ps than at 20 ps).

The port budgets of both neighbours are counted from the mean clock arrival at
the block's registers, not from the pin. At SS that point lies 239.5 ps after
the edge at ``clk``. A channelizer register clocked at the same moment as the
block's registers has the whole 400 ps of its budget. If the chip's tree clocks
the channelizer 30 ps earlier than that, the channelizer gains 30 ps of setup
on ``smp_*`` and loses 30 ps of hold against the block's minimum of 0, which it
then has to make up with delay of its own.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Inside, it is sampled by
two scan flops (``sync_2ff``), and every other register takes the synchronized
reset synchronously, so ``clk`` must run while ``rst_n`` is low. Its path to the
first synchronizer flop is bounded to 500 ps and has no hold check. In the
testbench a reset of one cycle, aligned to the clock, is enough. We ask for at
least two cycles at the chip level so that the synchronizer sees the reset
whatever its phase.

The ports close before the logic enters reset and open after it has left, so no
port takes or offers a beat while the logic behind it is in reset. With F the
first rising edge that sees ``rst_n`` low and R the first that sees it high
again, the testbench holds the block to the following (testbench description,
Huesca-SICD testbench, section Checks in every run).

.. list-table::
   :header-rows: 1

   * - Rising edges
     - ``smp_tready``, ``renc_tready``
     - ``soft_tvalid``
   * - up to F + 2
     - as before the reset, so a beat can still be taken
     - as before the reset
   * - F + 3 to R + 4
     - low, and a beat offered is lost
     - low, even in the middle of a packet
   * - from R + 5
     - high
     - high when a packet is ready

After a reset the window fill starts again, so the first window is processed
only once 16,384 new samples have arrived, and the window and epoch counters
start at 0. A soft-decision packet that was cut by the reset never gets its
TLAST. The first beat after the reset carries both the first-beat and the
restart flag (``soft_tuser[1]`` and ``soft_tuser[2]``). The decoder's part in
this is listed under Neighbours.

At power-up the flops start at random values, and the reset reaches them only
through the synchronizer. The port outputs (``smp_tready``, ``renc_tready``,
``soft_tvalid`` with its beat, and ``scan_out``) are therefore undefined from
power-up up to and including edge F + 2, and take their reset values from
F + 3 on. ``clk`` must run from power-up while ``rst_n`` is low, at least until
F + 3, or the ports stay undefined. The channelizer must not count a sample or
configuration beat as taken before F + 3, and the decoder must ignore
``soft_tvalid`` and its beat up to F + 2 and treat the first beat that it
takes after power-up as the first beat of a new run, as it carries both the
first-beat and the restart flag. Neither may act on ``smp_tready`` or
``renc_tready`` as a sign of readiness before R + 5.

Scan
----

Every functional flop of the block is on one of 16 chains, from
``scan_in[i]`` to ``scan_out[i]``. The chains hold 765 to 767 flops, which
makes 12,250 in all (route 10, scan stitch). A load therefore takes 767 shift
cycles, 7.67 us at 100 MHz. The 97 spare flops of route 10 are on no chain
(see Spare cells). Chain i runs through the i-th of sixteen upright stripes of the core,
counted from the west, and its two ports stand together below that stripe.

.. begin generated scan

.. list-table::
   :header-rows: 1

   * - Chain
     - scan_in x (um)
     - scan_out x (um)
   * - 0
     - 6.060
     - 12.012
   * - 1
     - 20.844
     - 26.604
   * - 2
     - 35.724
     - 41.004
   * - 3
     - 50.604
     - 50.508
   * - 4
     - 68.556
     - 65.292
   * - 5
     - 80.076
     - 83.532
   * - 6
     - 94.956
     - 99.276
   * - 7
     - 109.740
     - 115.596
   * - 8
     - 124.524
     - 130.092
   * - 9
     - 139.404
     - 145.260
   * - 10
     - 154.188
     - 157.164
   * - 11
     - 174.828
     - 168.972
   * - 12
     - 183.756
     - 184.812
   * - 13
     - 198.636
     - 199.020
   * - 14
     - 213.420
     - 213.612
   * - 15
     - 228.204
     - 228.396

.. end generated scan

``scan_en`` high selects the shift mode, in which every flop takes its scan
input and every clock gate is held open through its test enable. ``scan_en``
is a constant in each mode's SDC, so no path is timed while it changes, and
the tester must change it while the clock is stopped. Capture runs in
functional mode with ``scan_en`` low, and the block is timed for it at
1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
     - Budgets outside the block
   * - func
     - 1.0 GHz
     - 0
     - ``scan_in``, ``scan_out`` and ``scan_en`` 400 ps (40% of the period),
       minimum 0
   * - shift
     - 100 MHz
     - 1
     - every port 4 ns (40% of the period), minimum 0

The scan flops have an inverted output only, and each takes the previous one's
output as its scan input, so a chain inverts its data once for each flop and
once for each inverter that timing repair put on a chain net. The scan shift
check accepts either polarity and prints each chain's. In route 10, as in
route 9 and ECO 1, chains 0, 2, 4, 6, 9, 11, 13 and 15 invert and the others
pass their data true (scan shift check on route 10's netlist). Each layout can
change this, so the test pattern setup must take the polarities from the
netlist that it uses.

Supplies and routing over the block
-----------------------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
vertical M9 straps of its own grid, which run almost the full height of the
outline.

.. begin generated supplies

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Strap centres, x (um)
     - y (um)
   * - VDD
     - M9
     - 8
     - 1.60
     - 7.46, 39.86, 72.26, 104.66, 137.06, 169.46, 201.86, 234.26
     - 1.611 to 158.499
   * - VSS
     - M9
     - 8
     - 1.60
     - 4.26, 36.66, 69.06, 101.46, 133.86, 166.26, 198.66, 231.06
     - 1.611 to 158.499

.. end generated supplies

The abstract obstructs every layer from M1 to M9 over the whole outline.
Signals inside the block use M1 to M7, and the block's own grid uses M1, M2,
M5, M8 and M9, so no chip-level wire may cross the block on any layer. The only
exception is the chip's M9 supply grid, whose straps must lie on the block's
``VDD`` and ``VSS`` straps. With the chip's M9 grid at the block's pitch of
32.4 um, instances whose origins are a multiple of 32.4 um apart keep their
straps on the chip's tracks. Eight pitches (259.2 um) leave a channel of
19.008 um between two instances in a row.

The static drop is limited to 2% of the supply, and the drops of the chip grid
and of the block add. The block's figure is taken from its M9 straps to the
worst cell, with the supply applied at the straps. The chip
grid therefore has what the block leaves, measured at the straps.

.. list-table::
   :header-rows: 1

   * - Item
     - Static drop
     - Source
   * - Block, from its M9 straps to the worst cell
     - 1.06% on VSS (6.7 mV at 0.63 V), 0.99% on VDD (6.2 mV)
     - route 10, sign-off, estimate
   * - Chip grid, up to the block's M9 straps
     - at most 0.94% on VSS (5.9 mV at 0.63 V), 1.01% on VDD (6.4 mV)
     - 2% less the block's figure
   * - Power of one instance
     - 69.1 mW at SS (55.4 mW SRAMs, 13.6 mW logic), about 110 mA at 0.63 V
     - route 10, sign-off, estimate
   * - Power of sixteen instances
     - 1,105 mW at SS
     - route 10, sign-off, estimate

The block's sign-off holds it to 2% on its own, so a later layout may take more
of the budget than route 10 does, and the chip grid's share must be worked out
again from each layout's figure. The drop is computed at the slow corner
with the testbench's sustained workload as activity.

Neighbours
----------

The port budgets below are those that the block was closed against. Each is
counted from the mean clock arrival at the block's registers (see Clock).

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Budget outside the block
     - Drive and load
   * - ``smp_tdata``, ``smp_tuser``, ``smp_tlast``, ``smp_tvalid`` (in),
       ``smp_tready`` (out)
     - channelizer, abutting the west edge
     - 400 ps, minimum 0
     - inputs driven as by a BUFx4_ASAP7_75t_L, 3 fF on ``smp_tready``
   * - ``soft_tdata``, ``soft_tuser``, ``soft_tlast``, ``soft_tvalid`` (out),
       ``soft_tready`` (in)
     - decoder, across the die
     - 500 ps, minimum 0
     - 6 fF on each output, ``soft_tready`` driven as by a BUFx4_ASAP7_75t_L
   * - ``renc_tdata``, ``renc_tlast``, ``renc_tvalid`` (in), ``renc_tready``
       (out)
     - decoder, across the die
     - 500 ps, minimum 0
     - inputs driven as by a BUFx4_ASAP7_75t_L, 6 fF on ``renc_tready``

The decoder's 500 ps must hold the whole wire across the die and its own
setup, with the block's pins seeing no more than 6 fF. In practice that means a
repeater right at each east pin. ``soft_tready`` is the one input that acts in
the same cycle. It steers the load enable of the output register and its skid
buffer with no register at the pin, so the 500 ps outside the block is a hard
limit there too.

The channelizer's part is short. The block never back-pressures the sample
stream, so the channelizer needs no buffer for it. ``smp_tready`` is low only
around a reset, and a beat offered while it is low is lost. From power-up up to
edge F + 2 it is undefined, so the channelizer must count no beat as taken
before F + 3 (see Reset). A configuration packet has ten beats, with
``smp_tlast`` on the last, and any other length is dropped and counted.

The decoder has six rules to keep:

- It returns each re-encoded packet within 700,000 cycles of the last beat of
  its soft-decision packet, or not at all. The 5-bit tag epoch repeats after
  32 iterations, which the block spreads over more than 700,000 cycles, so a
  later answer could be taken for another burst. The block takes an answer
  only after the decoder has taken the whole soft-decision packet that it
  answers.
- It drops an unfinished soft-decision packet when a beat with the first-beat
  flag (``soft_tuser[1]``) arrives.
- On the restart flag (``soft_tuser[2]``) it drops every burst that it still
  holds from this block and returns none of their re-encoded packets.
- It accepts ``soft_tvalid`` falling without a transfer when the block is
  reset, because the decoder is not reset with the block.
- It ignores ``soft_tvalid`` and its beat from power-up up to edge F + 2
  (see Reset), and takes the first beat after power-up as the first beat of a
  new run, with both flags set.
- It does not hold ``soft_tready`` low for 65,536 window periods or more. A
  hold of one whole window period can already make the block skip a window,
  which then gets a status packet of its own without a search (since release
  1.2).

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a small fix found
after masks changes metal only (Huesca-SICD specification, section Spare
cells). There are 1,940 of them, in 97 clusters of 20 LVT cells on an 18 um
grid over the standard-cell area, 213.6 um2 in all (route 10, floorplan
check). Each cluster holds four inverters, two AO32, one each of AOI21, OAI21,
AO21, AND2, OR2, NAND2, NOR2, AOI22 and XNOR2, a BUFx4, a scan flop, a clock
gate and a tie-high and a tie-low cell.

Every input of a cluster is tied to the cluster's own tie-low cell, and every
output but that cell's is open. The spares therefore hold no state, take no
clock and connect to no port, and the spare flops are on no scan chain. They
add nothing to the abstract, which is release 1.2's, and no arc to the timing
models. They are in the GDS and the netlist as fixed cells named
``spare_<cluster>_<kind>`` (for example ``spare_c07_nand2``), so the chip's
LVS sees them like any other cell. The flow counts them apart from the 49,587
functional cells.

A metal-only fix takes the free spares nearest to the logic that it changes,
cuts their inputs from the tie cell and joins them to the logic. Only the
metal and via layers change. The base layers, the placement, the outline and
the pins stay as route 10 has them, and the fix's own sign-off configuration
holds them there. The abstract, the pins and the timing models can then change
only through the fix's own logic, for example a timing arc of a port whose
path the fix passes through, and such a fix comes with renewed views. A fix
too large for the spares near it (ECO 1 was one) is made as a functional ECO,
with new cells in the base layers.

Release 1.4 adds the metal-only stage (``make eco2``) and ran it on a test
patch of the size the spares are meant for, one new state bit and a changed
status bit, on route 10 (ECO 2 run record). Route 10 stays the released
layout, since no fault of the design was found. On that patch the layers that
differ between route 10's GDS and the ECO's are M2 to M7 and V1 to V6, so a
metal spin of a fix of that size cuts those twelve masks. M1, M8, M9, V7, V8
and the base layers are unchanged, and the abstract keeps its pins and
obstructions. A used spare keeps its name in the netlist, DEF and GDS
(``spare_c69_ao21`` stays ``spare_c69_ao21``), and the ECO's list of used
spares names the register or cell it became. The chip's LVS therefore sees
the same instances with new connections, and its netlist, SPEF and timing
models of the block come from the ECO's own hand-off run. A spare flop that
a fix takes joins a scan chain, which may then hold one flop more, and the
new state bit is clocked from the leaf of the flops beside it, which moves
their arrival by a few ps at most (2.4 ps on the test patch).

Estimates
---------

Three things rest on SRAM models that are not final, and every figure built
on them is an estimate:

- SRAM timing comes from a typical-only Liberty view, read at every corner and
  derated by 10% in the SDC. Every path through an SRAM in the timing models
  depends on it.
- SRAM power is taken as 3 mW for each window bank and 1.5 mW for each of the
  two other SRAMs. The block's power and static drop depend on it.
- SRAM layout is absent, and the GDS leaves those cells empty.
