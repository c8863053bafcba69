Area of release 1.0
===================

Release 1.0 (route 8) places 56,220 cells, 9,920 um2 of them standard cells,
against the plan's estimate of about 50,000. Before any change for release
1.1 we counted where the cells go: in synthesis by unit, and in layout by the
stage and kind of cell that each step adds.

Cells by unit
-------------

The RTL of release 1.0 (commit e2e6912, whose RTL equals that of ec2fdbb) was
synthesized with the flow's libraries, cells and register policy, with the
units kept as separate levels as in the first synthesis record
(``tools/synth_units.tcl``). The kept borders stop optimisation across units,
so the total is 1,116 cells above the flow's flat synthesis (52,642 cells with
the ten SRAMs, 13,981 flip-flops, 8,163 um2 of cells). The table below was
printed by ``runs/area_table.py units`` from the synthesis report.

.. list-table:: Cells by unit (synthesis at SS, units kept apart, SRAMs left out)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - corr_search
     - 23,860
     - 5,288
     - 3,702.1
   * - canc_top
     - 9,843
     - 2,849
     - 1,590.3
   * - desp_top
     - 9,048
     - 2,253
     - 1,427.9
   * - bank_arb
     - 3,436
     - 652
     - 495.4
   * - seq_ctrl
     - 3,410
     - 1,112
     - 533.3
   * - cfg_regs
     - 2,459
     - 1,197
     - 434.8
   * - out_stream
     - 579
     - 224
     - 105.9
   * - smp_rx
     - 510
     - 200
     - 78.0
   * - soft_buf
     - 305
     - 130
     - 48.0
   * - renc_rx
     - 258
     - 66
     - 34.7
   * - sync_2ff
     - 4
     - 2
     - 0.7
   * - top level glue
     - 43
     - 
     - 

Total with SRAMs: 53,758 cells, 13,989 flip-flops, 20,495.2 um2 including the SRAMs.

A kept level also costs inverters at its borders that the flat netlist does
not have. For the configuration unit this is about 500 of its 2,459 cells
(its active set feeds the readers from the flip-flops' inverted outputs in the
flat netlist), so a change that only moves such inverters shows in this table
and not in the flat count.

Within the units, the search's 32 engines take 19,744 cells and 3,840
flip-flops (617 cells and 120 flip-flops each), and the largest register
groups outside them are these (flat synthesis, flip-flops by register name):

.. list-table:: Largest register groups outside the engines
   :header-rows: 1

   * - Registers
     - Flip-flops
   * - despreader fetch queue, 8 words of 128 bits
     - 1,024
   * - configuration, preamble code in the shadow and active sets
     - 1,024
   * - re-estimation fetch queue, 4 words of 128 bits
     - 512
   * - sequencer, decoded lag list
     - 448
   * - subtraction, read queue (3 words), held write word and result
     - 640
   * - search feed, four 128-bit word registers and the far chips
     - 736
   * - despreader and re-estimation windows
     - 752
   * - arbiter, write word and three read words
     - 512
   * - canceller gain store, 8 bursts of 80 bits
     - 640

Each flip-flop costs about 1.75 cells, because the library's only flip-flop
with a scan twin has just an inverted output and most flip-flops carry an
inverter, and about 0.36 um2 once it is swapped for its scan twin. 10,493 of
the 52,642 cells are single inverters. Synthesis with the register policy
left free, or without keeping the stored polarity, gave 52,917 and 52,336
cells, so the inverters and registers follow from the RTL and not from those
settings. Synthesis at the highest effort but one gave 51,787 cells (-855)
and a goal of area 52,579.

Cells that layout adds
----------------------

Route 8 was rebuilt from its commit (e5803cb, flow equal to that of
ec2fdbb) in ``build/flow/run``. ``runs/area_table.py layout`` compared each
stage's DEF with the one before and with the synthesized netlist, and sorted
new cells by the names that each step gives them. The SRAMs are counted here,
so every count is 10 above the README's.

.. list-table:: Cells after each stage (taps, end caps and fillers left out)
   :header-rows: 1

   * - Stage
     - Cells
     - Added
     - Removed
     - Resized
     - Cell area change (um2)
   * - scan_swap
     - 52,642
     - 0
     - 0
     - 13,981
     - +1,019.2
   * - global_place_first
     - 54,511
     - 2,017
     - 148
     - 3,523
     - +172.6
   * - scan_stitch
     - 55,137
     - 626
     - 0
     - 0
     - +63.9
   * - global_place
     - 54,713
     - 620
     - 1,044
     - 2,504
     - +9.0
   * - detail_place
     - 54,946
     - 233
     - 0
     - 9
     - +22.0
   * - clock_tree
     - 55,607
     - 661
     - 0
     - 0
     - +158.8
   * - scan_reorder
     - 55,561
     - 0
     - 46
     - 0
     - -3.4
   * - clock_repair
     - 56,123
     - 985
     - 423
     - 1,888
     - +57.3
   * - global_route
     - 56,229
     - 213
     - 107
     - 1,150
     - +7.3
   * - detail_route
     - 56,229
     - 0
     - 0
     - 0
     - +0.0
   * - eco
     - 56,230
     - 1
     - 0
     - 0
     - +0.1
   * - final
     - 56,230
     - 0
     - 0
     - 0
     - +0.0

.. list-table:: Cells that layout added, by kind
   :header-rows: 1

   * - Kind
     - Added
     - Removed
     - Net
     - Area of the net change (um2)
   * - placement and repair buffers
     - 2,935
     - 1,038
     - +1,897
     - +167.9
   * - hold buffers
     - 744
     - 5
     - +739
     - +52.8
   * - clock tree
     - 661
     - 0
     - +661
     - +158.8
   * - scan enable tree
     - 626
     - 315
     - +311
     - +31.8
   * - port buffers
     - 192
     - 16
     - +176
     - +18.0
   * - rebuilt gates
     - 174
     - 7
     - +167
     - +15.9
   * - other
     - 24
     - 387
     - -363
     - -35.3

Synthesized cells 52,642, final cells 56,230; 17,024 synthesized cells changed master (scan swap, sizing and Vt), +1,036.9 um2.

The first global placement adds most of the buffers: 2,017 cells, kept from
the repair that timing-driven placement runs at two overflow points. The
detailed placement's own repair found only 7 nets to mend on top of them. The
same timing-driven placement takes out about half of the 626 buffers of the
scan enable tree that the stitching builds. The clock tree (661 cells), the
scan enable tree (311) and the port buffers (176) follow from the design and
the sign-off rules. Hold repair adds 739 buffers.
The "other" row is mostly synthesis buffers that timing-driven placement
removed.

What follows for release 1.1
----------------------------

- Flip-flops outside the engines: about 9,000 of the 13,981, led by the
  fetch queues, the configuration sets and the subtraction's queues.
- Placement buffers: the 2,017 cells of the first global placement are kept
  whether or not the later repair would need them.
- Synthesis effort: 855 cells at no cost in the estimate's slack.

Not measured here: the area by unit after layout, since the flow's layout is
flat and the repair cells carry no unit name.
