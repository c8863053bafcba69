Area of release 1.1
===================

Release 1.1 places 49,821 cells (8,798 um2 of standard cells) in route 9,
against 56,220 cells (9,920 um2) in route 8 of release 1.0: 11.4% fewer cells
and 11.3% less cell area, by the sign-off command's figures, with the
function at the ports unchanged and every target held. The savings were planned from the area record of release 1.0
(``area_1.0.rst``) and written into the specification (section Area
recovery) before the RTL changed. Each change below names the entry of that
record that it answers.

RTL changes
-----------

Flat synthesis counts are those of the flow's synthesis at the time of each
commit (release 1.0 flow, 52,642 cells and 13,981 flip-flops before). The flat
count moves by a few hundred cells with any change, because synthesis maps
untouched units differently, so the flip-flops are the firm figures.

.. list-table::
   :header-rows: 1

   * - Change (commit)
     - Answers
     - Flip-flops
     - Flat cells
   * - Despreader takes each bank word as it arrives, no prefetch queue
       (c9421d5)
     - despreader fetch queue, 1,024 flip-flops
     - -1,040
     - -1,495
   * - Re-estimation queue of two words, a word every other cycle (13e6a9f)
     - re-estimation fetch queue, 512
     - -258
     - -852
   * - Subtraction read queue of two words (7be553f)
     - subtraction queues, 640
     - -130
     - -19
   * - Rank on buffer positions, one compare an entry, judged a stage earlier
       (9777585), list base per started window (b8b6008, design review R24)
     - corr_rank, 3,232 cells
     - -112
     - -944
   * - Despreader reads through the shared read register of the arbiter
       (25293dd)
     - bank_arb, 3,433 cells; arbiter read words, 512
     - -142
     - -370
   * - Sequencer takes the busy-cycle maximum from where the values stand
       (629e6ae), no reset on two counts (be46e24)
     - seq_ctrl, 3,383 cells
     - -32
     - -457
   * - Receiver counts window numbers in its ready register, fill count to
       its range (a35080e)
     - smp_rx
     - -17
     - -208
   * - Rank table places with a clock gate each (989ffd0)
     - corr_rank
     - 0
     - -118
   * - Engines hold two bits of the square inverted (d3e6c67)
     - corr_engine x 32
     - 0
     - -138

The final RTL (commit 6d75298) synthesizes to 46,994 cells and 12,250
flip-flops with the flow's synthesis at high effort.

.. list-table:: Cells and flip-flops by unit, 1.0 against 1.1 (units kept apart, default effort)
   :header-rows: 1

   * - Unit
     - Cells, 1.0
     - Cells, 1.1
     - Flip-flops, 1.0
     - Flip-flops, 1.1
   * - corr_search
     - 23,860
     - 23,149
     - 5,288
     - 5,165
   * - canc_top
     - 9,843
     - 9,173
     - 2,849
     - 2,461
   * - desp_top
     - 9,048
     - 7,375
     - 2,253
     - 1,214
   * - seq_ctrl
     - 3,410
     - 3,375
     - 1,112
     - 1,091
   * - bank_arb
     - 3,436
     - 2,624
     - 652
     - 509
   * - cfg_regs
     - 2,459
     - 2,459
     - 1,197
     - 1,197
   * - out_stream
     - 579
     - 582
     - 224
     - 224
   * - smp_rx
     - 510
     - 477
     - 200
     - 183
   * - soft_buf
     - 305
     - 305
     - 130
     - 130
   * - renc_rx
     - 258
     - 246
     - 66
     - 66
   * - sync_2ff
     - 4
     - 4
     - 2
     - 2
   * - Total with SRAMs
     - 53,758
     - 49,816
     - 13,989
     - 12,258

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Answers
     - Measured on the 1.0 RTL
   * - Synthesis at high effort
     - synthesis effort, 855 cells
     - 51,787 synthesized cells against 52,642
   * - Global placement keeps none of its own repair buffers
       (``-keep_resize_below_overflow 0``); detailed placement's repair buffers
       what the timing then needs
     - placement buffers, 2,017 cells
     - 54,923 cells at global route against 56,219, setup +30.3 ps (trial A)
   * - Scan enable leaves of 48 pins
     - scan enable tree, 626 built and 315 removed by placement
     - 309 buffers, as route 8 kept after placement

Cells that layout adds
----------------------

Route 9, from ``runs/area_table.py layout`` on its stage DEFs (SRAMs counted,
so every count is 10 above the README's):

.. list-table:: Cells that layout added in route 9, by kind
   :header-rows: 1

   * - Kind
     - Added
     - Removed
     - Net
     - Area of the net change (um2)
   * - placement and repair buffers
     - 1,179
     - 110
     - +1,069
     - +111.2
   * - clock tree
     - 861
     - 0
     - +861
     - +161.0
   * - hold buffers
     - 413
     - 2
     - +411
     - +29.0
   * - scan enable tree
     - 277
     - 6
     - +271
     - +27.7
   * - port buffers
     - 206
     - 16
     - +190
     - +15.1
   * - rebuilt gates
     - 140
     - 0
     - +140
     - +13.7
   * - other
     - 24
     - 139
     - -115
     - -12.9

Synthesized cells 47,004, final cells 49,831; 16,348 synthesized cells changed master (scan swap, sizing and Vt), +906.9 um2.

Against route 8, placement and repair buffers fell from 1,897 to 1,069 and hold
buffers from 739 to 411, while the clock tree grew from 661 to 861 buffers.

Attempts that did not pay
-------------------------

- Configuration sets held as two banks with a select bit. Every exact scheme
  must hold the active packet and a complete packet that arrived after it, so
  the banks save no flip-flop, and their 2:1 selection cost 7% more area than
  the copy (flat 52,719 cells against 52,642). Dropped.
- Far engines reading the near broadcast word (96 flip-flops): it adds a long
  path into the accumulators, which carry the worst setup paths. Not tried in
  layout, dropped.
- Shared rounding in the carrier loop and the soft buffer's headers taken
  from the sequencer: fewer cells in their own units, more in the flat count.
  Dropped.
- Clock tree: port registers moved to earlier tree nets, so that they sit at
  the mean arrival. On route 1 of 1.1 this brought the port groups within
  10 ps of the mean, but hold TNS at FF went from -2,218 to -8,763 ps and
  setup WNS to -19.6 ps, so it was left out.
- Clock tree: a setup floor of 5 ps instead of 10 ps for the shared-branch
  moves (trial 2 of 1.1). One more move, 1,040 hold buffers against 1,050,
  50,621 cells at global route against 50,623. Left at 10 ps.
- Early clock for the worst launches: the clock tree script now tries every
  tree net above the gates that launch the 20 worst setup paths, and the nets
  that feed the gates they reach (``clock_structure.rst``). On every layout of
  1.1 so far no move raised the setup WNS, and none was kept.

Result against the aim
----------------------

The aim was about 50,000 placed cells and about 11% less cell area. Route 9
places 49,821 cells, 11.4% fewer than route 8, with 11.3% less cell area
(sign-off figures, ``signoff_route9.rst``). The first attempt reached it;
route 1 of 1.1, on the same changes before the fix R24, placed 50,624 cells
(8,855 um2). The hold buffer count moved between 411 and 1,051 over the
layouts of 1.1 (trials and routes 1 and 9), with the clock tree's shape.
