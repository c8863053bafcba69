Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Each row gives the failing case that was found, its
severity, the fix that the plan and the specification now carry, and the
testbench run (by its run name) or layout run that covers it. The testbench runs
are described in the testbench description (Huesca-SICD testbench, Runs).

Rows R19 to R23 come from a second review of the plan, made by the same method
after the first sign-off. Their fixes changed the search order, the rank, the
despreader's carrier start and the soft stream's TUSER after the RTL freeze,
within the frozen outline.

Rows R24 to R26 come from the review of the release 1.1 area changes
(specification, section Area recovery), made by the same method on the changed
RTL against the requirements and the specification. The review compared the
ports of both releases cycle by cycle on stimulus of its own, and ran the
testbench.

Rows R27 to R31 come from the review of ECO 1 (the skipped-window fix of
R25) and of the testbench's power-up correction in release 1.2, made by the
same method on the patched RTL, the patched testbench and the documents. The
review worked window-readies in every sequencer state, at reset, at the
decoder time-out and at the iteration limit through the patch, ran the
testbench, and ran a random test of the patched sequencer alone with its
assertions on.

Rows R32 to R40 come from the review of release 1.3's spare cell plan
(specification, section Spare cells) and of the fold of ECO 1 into the RTL,
made by the same method on the requirements, the specification and the
folded RTL. The review worked a new flop beside each stream port, a fix on
the stall path, the reach at the die's corners and in the channels, repair
and hold repair beside a spare, scan and equivalence with spare flops, LVS of
the tie cells, and utilization, on a trial placement with spares, the kit's
Liberty tables and a small equivalence proof of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The correlator streams words 100 to 102 from banks 4 to 6 and the writer
       takes bank 6. A registered stall that froze the read pipeline would lose
       bank 5's word 101, which is valid for one cycle only. With same-cycle
       arbitration a plain freeze would skip word 102 instead.
     - Requests are presented a cycle early, the stall lands on the denied
       cycle, every SRAM read is captured the cycle after it into a skid
       register, and a denied write holds its address and data.
     - test=collide (writer traffic paced across search, despread and
       subtraction, bit-exact)
   * - R2
     - high
     - With d = 9 the writer takes the subtraction's read bank while its write
       is granted. d becomes 8, read and write meet in one bank every cycle, and
       d drifts.
     - The subtraction is one arbiter client that needs both banks, with one
       stall bit for both streams. An assertion holds d constant.
     - test=collide
   * - R3
     - high
     - With d = 5, the second burst reads a shared word before the first has
       written its subtraction back, and the first subtraction of that word is
       lost.
     - The write pipeline drains before the next burst's first read and before
       the iteration is reported done.
     - test=collide (two bursts that share words, and a search right after the
       last subtraction)
   * - R4
     - high
     - soft_tready registered at the pin makes every beat go twice, or drops one
       when tready falls.
     - soft_tready steers the output register's load enable in the same cycle
       through a two-entry skid buffer, the one written exception to the pin
       rule.
     - test=backpressure (random soft_tready, every beat exactly once and in
       order)
   * - R5
     - high
     - A configuration packet cut short after five beats leaves a mix of new
       and old code words, which the window start copies. A good packet that
       starts just after the window's last sample beat is half-written when the
       copy is taken.
     - A complete flag is cleared by a packet's first beat and set only by
       TLAST on the tenth. The copy to the active set happens only while it is
       set.
     - test=config
   * - R6
     - high
     - Reset arrives with the fill counter at 3,000 of 5,464. Its clock gate is
       closed, so the synchronous reset never reaches it, and the next
       window-ready comes 2,464 samples later. A good-CRC flag survives reset
       the same way.
     - Every clock gate's enable is its function enable or the reset.
     - test=reset (reset in mid-fill and mid-iteration, then window-ready after
       exactly W samples). The four-state reset check on the netlists does not
       exist yet.
   * - R7
     - medium
     - smp_tready and renc_tready, cleared by the same reset as the logic, stay
       high one edge too long, so one beat is accepted and lost. An
       asynchronous-reset synchronizer flop has no scan twin in ASAP7.
     - sync_2ff is two scan flops sampling rst_n. The ports close one cycle
       before the logic enters reset and open one cycle after it leaves.
     - test=reset (a beat offered in every cycle around the assertion and the
       release, on each input port)
   * - R8
     - high
     - A writer collision two cycles after symbol k's last chip delays the chip
       stream, so a loop counted in cycles applies symbol k's correction to a
       different chip, and the soft value depends on when a sample beat
       arrived.
     - The whole despreader freezes as one and counts in chips, and takes each
       bank word in the cycle it arrives (release 1.0 had an eight-word
       prefetch queue in front). Corrections from symbol k apply to the whole
       of symbol k + 3. An assertion in the despreader holds the latency.
     - test=collide (writer collisions across the cycles of a symbol,
       bit-exact)
   * - R9
     - medium
     - At 48 engines the passes reach past the accepted range, a burst at the
       lower edge shows only its weaker neighbour, and a noiseless burst gives
       two equal lags that both survive suppression.
     - Two guard samples are searched beyond each edge and dropped after
       suppression. Stronger means higher energy, then lower lag, and the rank
       takes one lag a cycle in a fixed order.
     - test=edges (bursts at both edges over two windows, one noiseless burst)
   * - R10
     - medium
     - Searching only the middle third loses a weak burst masked by a 10 dB
       stronger one 1,000 samples later, which is never cancelled in its window
       and lies below the range in the next.
     - The search covers every lag whose burst is complete and safe from the
       writer (5,470 to 11,258). A decoded-lag list drops a burst already
       decoded in this or the previous window. The specification says why a
       whole-window search is not done.
     - test=edges (the masked pair over two windows, and a burst in the overlap
       decoded once)
   * - R11
     - high
     - Read as elapsed time, the 5,000-cycle burst limit fails for the first
       burst of an eight-burst iteration.
     - The 5,000 cycles are one burst's busy cycles. The window's elapsed time is
       bounded separately by 364,000 cycles.
     - test=workload prints FIGURE burst_cycles and FIGURE window_cycles, and
       the sign-off goals hold them
   * - R12
     - medium
     - De-rotating every chip, two squarers an engine and a reset on every flop
       put the design near 70,000 cells at 48 engines.
     - De-rotation once a symbol, one squarer an engine, reset on control state
       only. ENGINES is set from the first synthesis.
     - Cell counts at the first synthesis and after placement, in runs/
   * - R13
     - medium
     - The kit's SRAM models OR a write into the old word, so the bench
       diverges from the model at the writer's first wrap.
     - The project's own models of the three macros replace the word, give the
       old word on a read during a write and X after an idle cycle.
     - Every run that wraps the window (test=workload, test=collide,
       test=edges)
   * - R14
     - medium
     - Respreading at the rank's half-chip lag leaves a residue about 8 dB
       below the burst at a quarter-chip error.
     - The despreader hands each burst's timing per 32-symbol segment to the
       canceller, which re-estimates the complex gain of each segment, and the
       model does the same.
     - test=offset (a burst at a 3/8-chip offset, its residue seen bit-exact in
       later despreads)
   * - R15
     - medium
     - The soft RAM and the queue RAM each have two users with no rule for a
       shared cycle.
     - The despreader's write and the receiver's write win. The canceller
       fetches re-encoded words ahead. Tag and status of each soft half are in
       registers.
     - test=backpressure and test=decoder
   * - R16
     - low
     - A tag returning just before the time-out lets subtraction start while its
       re-estimation runs, so its gains depend on arbitration.
     - The time-out starts after the iteration's last soft packet. Running
       re-estimations finish first, and later tags are stale.
     - test=timeout (arrival swept around the time-out)
   * - R17
     - low
     - An iteration that subtracts nothing repeats itself until the iteration
       limit.
     - The window ends after an iteration that subtracted nothing.
     - test=decoder (a window whose bursts all fail their CRC)
   * - R18
     - low
     - A 64-chip coherent sum reaches 8,192, one past 14 bits, and the rank must
       finish one lag before the next arrives.
     - Coherent sums are 15 bits. The rank takes one lag a cycle.
     - test=saturation, and an assertion on the rank's rate
   * - R19
     - high
     - Burst A of one iteration misses the decoder time-out, and a burst B of
       the next iteration is despread with A's index. A's packet then arrives
       with a good CRC while B's iteration waits. If it were taken, A's
       symbols would be subtracted at B's timing and B never cancelled.
     - The tag carries the 5-bit epoch, which advances every iteration, so
       A's packet is stale and dropped. The interface description now bounds
       the decoder's round trip by the time the epoch takes to repeat, and
       the restart flag on the soft stream makes the decoder drop what it
       holds from before a reset, after which the epoch restarts at 0.
     - test=review (stale case), test=overrun (answers of an overrun window
       during the next window's wait)
   * - R20
     - high
     - Eight strong bursts are subtracted in iteration 1 and leave residues
       above the threshold and above a weak ninth burst. The rank kept the
       eight strongest peaks before listed lags were dropped, so the
       residues took every place, nothing was despread, and the window ended
       with the ninth burst lost.
     - The rank takes the decoded-lag list and drops a listed peak before it
       can take one of the eight places.
     - test=review (residue case)
   * - R21
     - high
     - The search passes on energy and lag only, and the NCO started each
       burst at phase 0. The carrier loop pulled in only part of the phase
       range within the preamble, so a burst near a half turn came out
       rotated with a failed CRC.
     - The despreader sets the NCO's starting phase from the first two
       preamble symbols by an eight-step CORDIC, and the carrier loop starts
       from symbol 7. Both are specified bit for bit.
     - test=review (phase case: quarter, half and three-quarter turns and
       random phases)
   * - R22
     - medium
     - All even lags were offered to the rank before all odd lags, and the
       rank suppressed neighbours as lags arrived. A shoulder lag of a strong
       burst, three samples from the kept even peak, could evict the eighth
       true peak before the burst's own peak removed it, leaving seven.
     - Each pass correlates consecutive lags of both phases, so the rank sees
       every lag in ascending order. A lag is a peak when it beats its four
       neighbours within two samples, and the eight strongest peaks are
       kept, whatever the order of arrival.
     - test=review (rank case), and the rank of the example energies checked
       in the case generator
   * - R23
     - medium
     - A reset of the block alone during a soft packet withdraws soft_tvalid
       and never sends the packet's TLAST. The decoder, which is not reset,
       takes the next packet's beats as a continuation.
     - soft_tuser carries a first-beat flag and a restart flag. The interface
       description requires the decoder to drop an unfinished packet at the
       next first beat and to accept soft_tvalid falling at this reset.
     - test=review (reset in the middle of a soft packet with soft_tready
       low, the decoder kept through the reset)
   * - R24
     - medium
     - Release 1.1 first kept each decoded lag as its buffer position counted
       from the window base. The decoder holds soft_tready low in window 0's
       second iteration, window 1 overruns it, and window 2 becomes ready
       while the sequencer still drains, so window 1 never starts. Window 2
       then saw window 0's lag 5,476 at 5,476 less 2A, and its new burst at
       10,932 was never despread. Release 1.0 and the model despread it.
     - The positions count from a list base that advances by A at each window
       start, not from the window base, so a lag of the previous started
       window is always at its lag less A, as in release 1.0. The same
       stimulus now gives release 1.0's status packets.
     - the review's skipped-window stimulus on both releases (not part of
       the testbench, which is unchanged); the twelve testbench runs; from
       release 1.2, test=review with the ECO's testbench patch (case listed,
       R27), which plays a listed lag across a skip
   * - R25
     - low
     - A window-ready that arrives while the sequencer aborts, drains or sends
       a status packet, with a window already pending, is lost. Window 1 of
       the R24 case is never searched and gets no status packet, in release
       1.0 as in 1.1, while the interface description gives one status packet
       a window. The decoder must hold soft_tready low for most of a window
       period at the highest sample rate to cause it.
     - Release 1.1 left it as a known limitation. Release 1.2 fixes it by
       ECO 1: a window that waits behind a newer one is skipped and gets a
       status packet of its own, with the overrun flag and no counts, in
       window order (specification, section Window). The decoder must hold
       soft_tready low for at least a whole window period to cause it.
     - test=review with the ECO's testbench patch (case skipped), which fails
       on release 1.1's RTL at window 2's missing status packet
   * - R26
     - low
     - The re-estimation reads a word every other cycle (two-word queue), so
       an iteration of eight bursts costs about 40,700 cycles instead of
       35,600. With eight bursts in every iteration, eight iterations fit in
       the 364,000-cycle window budget instead of ten; at an iteration limit
       of 9 the window would take about 365,900 cycles.
     - Accepted for 258 flip-flops: the busy cycles of a burst stay at about
       2,600 against 5,000, and the specification's busy-cycle section and
       Known limitations give how many full iterations fit.
     - test=workload (burst_cycles 2,602, window_cycles 92,043); the
       review's iteration costs, by calculation
   * - R27
     - medium
     - The first ECO patch left the decoded-lag list as it was at a skip.
       Window 0 lists a burst at lag 11,111, window 1 overruns it while the
       decoder holds window 0's second iteration, and window 2 becomes ready
       during the drain, so window 1 is skipped. The list base has moved by A
       only, so window 0's lag stands where window 2's new burst at 5,647
       (11,111 less A) stands, and that burst is never despread. In the next
       window it lies below the searched range, so it is lost.
     - A skip empties the decoded-lag list (specification, sections Window
       and Rank). The lags of the window before the skipped one lie 2A back
       and cannot belong to a burst of the window after it.
     - test=review with the ECO's testbench patch (case listed), which
       fails with the first ECO patch and passes with the fix
   * - R28
     - medium
     - The window-order check of the ECO's testbench patch judged soft beats
       from the first edge, without the power-up rule that the corrected
       testbench gives its other soft-stream checks. From an all-ones start
       every run failed at edge 2 on a status beat of window 65,535, so the
       ECO's gate-level runs could not pass.
     - The check takes no beat before the edge at which the ports must be
       closed after power-up, as the other checks do (Huesca-SICD
       testbench, section Power-up).
     - the ECO configuration's gate-level runs, from three random starts and
       from all ones, on both netlists
   * - R29
     - low
     - The window number has 16 bits. A decoder that holds soft_tready low
       for 65,536 window periods or more makes as many windows go without a
       status packet while the numbers of the packets still look
       consecutive, and the sequencer's number assertion fires.
     - The interface description makes the bound a rule for the decoder
       (section Soft-decision stream), as for the tag epoch.
     - the review's random test of the sequencer alone, which held a status
       packet over the bound; no testbench run, by calculation
   * - R30
     - low
     - The interface description said that a skip takes a decoder that holds
       soft_tready low for most of a window period. The sequencer must stay on
       the status packet of the window before while two more windows become
       ready, which takes at least a whole window period (364,000 cycles at
       the highest sample rate).
     - The interface description and R25 give the whole window period.
     - by calculation; test=review reaches a skip sooner only because its
       samples arrive at one beat a cycle
   * - R31
     - low
     - Documents left behind by the two changes: R24 and R25 still gave the
       state of release 1.1, the known limitations still listed the power-up
       item as open, the interface description had no power-up rule for the
       ports although the testbench cites it, and the integration notes gave
       the decoder and the channelizer no power-up duties.
     - The rows, the known limitations, the interface description (section
       Reset) and the integration notes (section Neighbours) are brought up to
       date.
     - none; documents only
   * - R32
     - high
     - A fix of ECO 1's size cannot be made from the spares: within the reach
       of the sequencer stand about three clusters (3 AO32 and 12
       inverters against ECO 1's 82 and 159), and ECO 1 needed resized
       cells to meet timing. The first mix also held fewer AO32 than ECO
       1's share.
     - The plan states what a metal fix near one place can draw on (two to four
       clusters) and that a fix of ECO 1's size stays a functional ECO.
       The cluster takes a second AO32 and an AO21 in place of one NAND2
       and one NOR2.
     - specification, Spare cells (What a fix can use); route 10's floorplan
       check (cluster kinds)
   * - R33
     - medium
     - The reach rested on a NAND2x1 delay at 20 ps input slew and left out the
       slew that 25 um of wire gives, so a two-level fix at 25 um cost
       about 94 ps and a third level did not fit.
     - The fix's cost is timed in OpenSTA at SS with slew and the 5% derate
       (doc/spare_reach.tcl). The reach is 20 um, where a three-level
       fix costs 90.9 ps, and the grid pitch is 18 um.
     - doc/spare_reach.tcl; route 10's floorplan check (reach 20 um)
   * - R34
     - low
     - On the trial grid the farthest cell, a sample-port input buffer on the
       west edge, stood 21.4 um from a cluster, not the 20 um bound of
       the square grid, because the west channel's mouth blockage moved
       a cluster east.
     - The specification gives the measured figure from the floorplan check
       instead of the grid bound, and the 18 um pitch leaves 2 um for
       moved clusters.
     - route 10's floorplan check (farthest functional cell)
   * - R35
     - medium
     - The checks knew a spare only by its name, so a spare that an ECO uses (a
       new flop on a chain, a new stall bit) would fail the scan shift
       count, the chain walk, the tie check and the stall check.
     - A used spare takes the name of the cell it becomes, and the ECO writes
       the pairs into a list of used spares. The floorplan check holds
       each used spare to its recorded place through that list
       (FLOW_SPARES_USED), and the scan shift count takes every flop not
       named as a spare.
     - specification, Use by the next ECO; floorplan check on route 10 (no used
       spares)
   * - R36
     - medium
     - The kept ECO 1 scripts would stop on the spare flops (they count every
       scan flop as a chain flop), remove cells that lose their loads
       and repair after routing, which a metal-only ECO must not do, and
       refuse a new clock gate. A new flop put anywhere on a chain had
       missed shift hold in ECO 1's trial.
     - The specification gives the metal-only edit's rules (freed cells kept as
       spares, no removal, resizing or repair beyond spare buffers, a
       new flop behind one of its own leaf on a short chain), and the
       ECO scripts' notes list what must change before they serve one.
     - specification, Use by the next ECO; eco/README.rst; the next ECO's run
   * - R37
     - low
     - The specification and the README still said that every flop is on a scan
       chain, while the spare flops are on none.
     - The scan sections say every functional flop, and give the spare flops'
       exception and its reason once.
     - none; documents only
   * - R38
     - low
     - The SLVT share counted the spares in its denominator but the cell count
       did not, which would let about 600 more functional cells be SLVT
       at the cap.
     - The share is reported and checked over all cells, as the plan counts it,
       and over the functional cells alone, and both must stay within
       32%.
     - make checks (layout targets) on route 10
   * - R39
     - medium
     - After the fold, the README, the tools notes, the views notes and the
       integration notes still described ECO 1's targets, patches and
       views, and the views folder would have held route 10's views
       under route 9's name.
     - The documents are rewritten for release 1.3, the release 1.2 account
       stays in the release notes, and route 10's views are in
       views/route10, which the rebuilt check names.
     - the rebuilt check of route 10's sign-off run
   * - R40
     - low
     - The specification's SRAM places and channel widths were those of the
       release 1.0 outline (banks at y = 77.232 um would end outside the
       1.1 core).
     - The table and the channel derivation are taken from the 1.1 outline as
       placed, with the row width left between the halos.
     - route 10's floorplan (SRAM places unchanged from route 9)
   * - R41
     - medium
     - Random campaign, seeds 30 and 31 in their first draws: a hold entry
       on window 1's first soft packet, while that window's search found no
       peak (under a threshold of 260,388 in seed 30). The model held
       nothing, yet still took window 2 to be skipped, and the block started
       window 2 and had it overrun in its search (``skipped window 2, status
       beat 0: searches expected 0 seen 1``). Model fault: it checked the
       held iteration only when the window reached it.
     - The model takes a hold on a soft packet that the window never sends
       to hold nothing, skips no window for it and starts the windows behind
       it as the block does (Reference model, Where the model chooses). The
       generator no longer draws such a seed again. No directed case
       changes.
     - test=random on tests/cases/random_30 and random_31, their stimulus
       kept as first drawn; make cases-check; make campaign SEEDS=1-400
   * - R42
     - low
     - Random campaign, seed 1 in its first draw: a configuration packet of
       14 beats sent right after the sample beat that made window 2 ready,
       while window 2 was processed. The block counted it in window 2's
       status packet, the model in window 3's (``status packet 2 (window 2)
       beat 1: configuration errors expected 0 seen 1``). The block follows the
       specification (the next status packet). The model, having no clock,
       counts at the next window-ready, and its notes did not say so.
     - The model marks the configuration-error count of every window that
       may count such a packet, and the bench checks those counts against
       its own record of the wrong-length packets that it sent (Huesca-SICD
       testbench, Counts that the model cannot place). The generator sends
       packets of the wrong length in mid-window again.
     - test=random on tests/cases/random_1, its stimulus kept as first
       drawn; make campaign SEEDS=1-400 (cfg_mid_window and cfg_length
       bins)
   * - R43
     - low
     - Random campaign, seed 217: the decoder held window 0's only soft
       packet while three windows arrived, with soft_tready high 10% of the
       time. Its answer came back between the status packets of window 0
       and of skipped window 1, which counted it, where the model counts it
       in window 3, the next window started (``status packet 1 (window 1)
       beat 1: dropped packets expected 0 seen 1``). The block is right. The
       model's reading holds only while the skipped windows' status packets
       leave at once, which its notes did not say.
     - The model marks the dropped count of every window from the held one
       to the next one that starts, and the bench holds those counts to the
       bounds of its acceptance rule only (Huesca-SICD testbench, Counts that
       the model cannot place). A random case answers a held soft packet
       again. The directed listed case keeps its answered packet, with
       soft_tready high.
     - test=random on tests/cases/random_217, drawn again from its seed;
       test=review (listed case); make campaign SEEDS=1-400
