First synthesis and the engine count
====================================

The first synthesis of the full design, at commit d9c3209 with ENGINES = 48,
was run with the project's synthesis script, with the unit modules kept as
separate levels so that each could be counted. The flat synthesis of the flow
and its placement, on an RTL snapshot a few minutes older, gave the placed count.

.. list-table:: Cells at ENGINES = 48 (slow corner, LVT and SLVT)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - corr_search (feed, 48 engines, rank)
     - 32,119
     - 6,820
   * - canc_top
     - 9,877
     - 2,850
   * - desp_top
     - 8,300
     - 2,205
   * - seq_ctrl
     - 4,119
     - 1,181
   * - bank_arb
     - 3,419
     - 652
   * - cfg_regs
     - 2,473
     - 1,197
   * - out_stream, smp_rx, soft_buf, renc_rx, top
     - 1,677
     - 623
   * - Total, units kept apart
     - 61,984
     - 15,528

The flat synthesis in the flow gave 64,182 cells (21,928 um2) and its placement
with repair at SS 68,194 cells, taps and SRAMs not counted, so placement adds
about 6%.

The search unit alone, synthesized at each legal engine count, grows by about
596 cells an engine:

.. list-table:: Search unit by engine count
   :header-rows: 1

   * - ENGINES
     - Search cells
     - Design cells (estimate)
     - Placed cells (estimate)
   * - 32
     - 22,817
     - 52,700
     - 56,000
   * - 40
     - 27,571
     - 57,400
     - 61,000
   * - 48
     - 32,172
     - 62,000
     - 66,000
   * - 56
     - 36,680
     - 66,500
     - 70,700
   * - 64
     - 41,884
     - 71,700
     - 76,200

The design estimate replaces the 48-engine search unit by the one of each
count, and the placed estimate adds the 6% that placement added at 48 engines.
Even the smallest legal count stays above 50,000 placed cells, so ENGINES is set
to 32, the count nearest the target. A search then takes about 24,800 cycles
without stalls, against 17,200 at 48 engines, which leaves the window budget of
364,000 cycles ample room. The rest of the block (about 30,000 cells) is where
further savings must come from. Its largest parts are register queues of 128-bit
words in the despreader and canceller, the canceller's gain store, and the two
590-bit configuration sets.

Not checked in this run: timing with a clock tree, and the placed count at 32
engines, which the next flow run measures.
