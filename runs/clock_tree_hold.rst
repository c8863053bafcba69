Clock tree: hold repair and the scan order
==========================================

The first clock trees for the placed block (48 engines, 15,519 flops and about
400 clock gates) met setup after repair but needed far more hold buffers than
the design should carry. The first try added 8,725 hold buffers and took the
block from 65,975 to 76,400 cells. A second try, on the next netlist, added
12,104 and reached 79,821 cells. Both ran from ``build/flow/run`` on the
working tree over commit 0604197.

Diagnosis
---------

Before repair, 10,455 endpoints missed hold at FF in the first try (4,339 of
them only by the 5 ps margin that was asked for). Two thirds of the worst 3,000
were SI pins. The scan chains were stitched by location before the tree
existed, so neighbouring flops on a chain often sat on different gated
branches. Such a pair shares only the root of the tree, and the hold check then
carries the skew between the branches plus the 5% derates on the whole
unshared latency. A typical case from the report::

    u_search.g_engine[35].u_engine.energy[10]   clock 136.4 ps (launch, early)
    u_search.g_engine[35].u_engine.chain_out[10] clock 165.6 ps (capture, late)
    clock reconvergence pessimism  -3.8 ps
    slack                          -7.8 ps

The SRAM clock buffers of the first try hung on tree nets 55 to 110 um away
from the clock pins, which lie at the north edge. The wire alone put the SRAM
edge back to within 15 ps of the registers for banks 0 to 5 and level with them
for banks 6, 7 and the soft-decision RAM. The second try estimated the wire
with 0.3 ps/um and missed by up to 60 ps, so two SRAMs ended up clocked after
the registers.

Fix
---

The chains are now stitched again after the tree (``flow/scan_reorder.tcl``).
Each chain keeps its flops, and is walked by nearest neighbour from its scan
input, where a step to another leaf of the tree costs as much as 20 um of
wire. Leaf crossings fell from 9,814 to 1,629 and the chain wire from 36.2 to
34.8 mm.

Each SRAM buffer now stands in the pin channel beside the clock pin. Its feed
is chosen among the eight nearest ungated tree nets by timing each one, aiming
at 30 ps (FF) before the registers' mean. The SRAMs came out 26 to 44 ps early
at FF and 51 to 75 ps early at SS.

At 32 engines (routes 3 and 4) the same choice gave leads of 0.1 to 21.7 ps
at FF. Banks 5 and 6 found no tree net near enough that arrives early, so the
hold of their inputs is left to repair. Two other choices were tried on that
tree and dropped (``build/flow/trial_cts``). Feeding from the trunk, the root
net included, reached leads of 22 to 40 ps on seven SRAMs but made the
registers' mean 11 ps later, because the long wires loaded the root. A
second buffer beside the tap, to drive the long wire, came out later than the
single buffer for six of the ten SRAMs once placed.

Hold repair may use the kit's hold buffers (HB1xp67 to HB4xp67), which the
dont-use list bars from every other step. The 5 ps hold margin of the first
try was dropped, and later the padding too (``hold_padding.rst``).

Results
-------

================================  ===========  ===========  ============
Figure                            First try    Second try   Reordered
================================  ===========  ===========  ============
Hold buffers                      8,725        12,104       4,740
Cells after clock repair          76,400       79,821       72,313
Setup WNS at SS (estimate)        +18.0 ps     +18.1 ps     +5.4 ps
Hold WNS at FF (estimate)         0.0 ps       -0.1 ps      +3.4 ps
SRAM lead at FF                   0 to 18 ps   -29 to 21    26 to 44 ps
================================  ===========  ===========  ============

In the final layout every one of the 6,265 hold buffers (those of global
routing included) lies on paths with more than 50 ps of setup slack at SS, and
6,187 of them on paths with more than 100 ps.

A further try with the clock tree's slew aim raised from 60 to 75 ps made the
tree later (327 ps against 300 ps at SS), added more hold buffers (5,184) and
missed setup by 0.5 ps, so it was dropped. Of the 2,439 endpoints that still
missed hold before repair, 846 are on the engines' result chains
(``chain_out``), which shift from one engine's clock gate to the next. They
are the open work on the tree.
