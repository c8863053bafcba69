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

Rows R41 to R43 come from the random campaign of release 1.4 (Huesca-SICD
testbench, Random campaign), each from a seed that failed while the campaign
was built and is kept as a case. None was a fault of the RTL.

Rows R44 to R51 come from the review of release 1.4's campaign plan, random
run and coverage, and rows R52 to R58 from its review of the metal-only ECO
stage and its run on a test patch (ECO 2). The review was made by the same
method on the requirements, the specification, the plan and the stage. It
read the campaign's logs and the ECO's database, DEF, timing reports and GDS
comparison, swept reset points of a random seed, counted the bins' causes in
its own build of the bench, and traced the spare pins of the touched clusters.

Rows R59 to R63 come from the review of release 1.5's power plan
(specification, section Power), made by the same method on the requirements,
the specification with its Power section and the plan of the measures, before
the RTL changed. The review worked a bank read in the cycle a gate opens, the
read registers and valid behind a gated macro, the SRAMs' hold behind a gate
at FF, scan shift and capture, a reset with gates closed, a sample beat and a
status count while a unit waits, the real-rate case against the carrier's
timing, the drop with the power moved and the cost of the hold margin, on
route 10's sign-off tables and the first layout with the measures.

Rows R64 to R68 come from a review, by the same method, of the two measures
added after that review (the output register and the threshold voltage by
slack), on the RTL, the flow and route 11's build and sign-off timing.

Rows R69 to R72 come from a review, by the same method, of the repairs made
after release 1.5 (a re-encoded packet only for a soft packet of the current
epoch taken whole, tag issues spaced so that an epoch outlasts the decoder's
bound, the time-out counting only the iteration's own packets, the failed
count after an overrun, and the decoded-lag list as a map in the soft RAM),
on the RTL, the specification, the interface description and the testbench,
before route 12's second layout. The review worked the epoch arithmetic at
32 and 64 engines, the beats that can wait at the port at a window start, the
map's clear and kept words at starts, skips and resets, the soft RAM's users
during a search and an insert, and the edges given for a re-encoded packet
against its own soft packet and against an overrun.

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
     - test=random on tests/cases/random_217, its stimulus kept as first drawn;
       test=review (listed case); make campaign SEEDS=1-400
   * - R44
     - medium
     - Random campaign of commit 684bd1f, resets aimed at a sequencer state:
       27 of 97 met another state (CLOSE aimed 16 times and met 4 times,
       REESTIMATE 14 and 8, SUB_SCAN 10 and 5). Seed 130 aimed at CLOSE
       (edges 40,185 to 40,187 of the pass) and met RUN at edge 40,186. The
       reset's junk beats, offered on both input ports in the 4 edges ahead
       of ``rst_n``, and the decoder's quiet period from the same edge,
       changed the block in the 9 edges before the reset reached the
       sequencer, so the pass did not repeat the recorded one up to the
       reset.
     - For an aimed reset the bench offers no junk beat on a port until that
       port has closed, and keeps its decoder running until the re-encoded
       port has closed (``+reset_clean`` asks for the same with
       ``+reset_point``). The probe compares the state met with the state
       aimed at and, where they differ, the run resets again at the state's
       next visit, up to four attempts, and prints ``AIM <aimed> <met>
       <attempts>``. ``reset_state_<STATE>`` counts the state met, and the
       campaign's table lists aimed against met per state. Now 6 of 98
       miss after the attempts (89 met at the first, 3 later). These are
       states entered by a transfer that the closing ports hold back, which
       no lead-in can reproduce (seed 354: a one-edge SUB_SCAN visit met RUN
       at every point from 41,841 to 41,848), and the testbench notes list
       it as not covered.
     - make campaign SEEDS=1-400 (AIM lines, aimed-against-met table,
       ``reset_state_*``); test=random +seed=130 and 354
   * - R45
     - low
     - Random campaign of commit 684bd1f: the ``fill`` bin counted at the
       first soft header of the fill window, before any beat was sent, and
       the fill delay was drawn from 0 to 20,000 edges whatever the window's
       length. Seeds 162, 110 and 102 drew 17,234, 13,840 and 12,966 edges,
       their windows sent their status packets before the first beat was
       due, and the bin was hit with 0 beats sent.
     - ``fill`` counts when the first fill beat is taken. The delay is a
       drawn fraction (0 to 0.999) of the least time left in the window
       after its first soft header: that packet's 33 beats and 600 cycles
       for each other soft packet of the window in the case. Now 165 passes
       in 98 seeds (155 in 105 before).
     - make campaign SEEDS=1-400 (``fill``)
   * - R46
     - low
     - Random campaign of commit 684bd1f: ``soft_buffer_full`` counted the
       cycles with both soft-buffer halves occupied (``half_free`` 0), not
       a despread waiting for a half. Both halves are also occupied while
       the iteration's last two bursts go out with no despread left to
       start, so the bin showed waits that never happened (seeds 354 and 3
       with 147 and 343 cycles, 344 seeds and 10,593,987 cycles in all).
     - The probe counts the cycles in which the sequencer is in RUN with no
       overrun, no despread active, a tag left to despread and the next half
       not free, which is the condition that holds the despread back. Now
       162 seeds, 5,799,055 cycles.
     - make campaign SEEDS=1-400 (``soft_buffer_full``)
   * - R47
     - medium
     - Random campaign of commit 684bd1f: the limit draw used only 5, 8, 12
       and 15 (and 1 to 4 in plain windows), so limits 7, 9, 10, 11, 13
       and 14 never ended a window, while ``cfg_iteration_limit_mid``
       counted 1,116 window-readies.
     - The limit draw takes 0 to 15 evenly, with weight 0.12 against 0.08
       before, and ``end_limit_<n>`` (0 to 15) counts a window that ended at
       limit n. Seeds 1 to 400 hit 15 of the 16. ``end_limit_12`` was not
       hit, so the campaign's coverage fails on it. Open: more seeds or a
       heavier limit draw were not tried in the time.
     - make campaign SEEDS=1-400 (``end_limit_<n>``, ``COVERAGE FAIL`` on
       ``end_limit_12``)
   * - R48
     - medium
     - Random campaign of commit 684bd1f: the generator made every answer
       silent when ``decoder_timeout`` was under 2,000 cycles (twice the
       1,000-cycle margin kept from the time-out edge), so no answer ever
       returned under a short time-out, and the plan's table did not say so.
     - An answer is drawn wherever the time-out is at least 1,010 cycles,
       with a delay from 1 to the time-out less 1,009, so the 1,000-cycle
       margin still holds. The testbench notes state the rule. New bins
       ``answer_timeout_short``, ``_middle`` and ``_long`` count plain
       answers under time-outs below 2,000, from 2,000 to 59,999 and from
       60,000 cycles: 39 (2 seeds), 14,411 and 797. Time-outs under 1,010
       cycles still get no answer, which the notes list as not covered.
     - make campaign SEEDS=1-400 (``answer_timeout_*``)
   * - R49
     - low
     - Random campaign of commit 684bd1f: the ``cfg_<field>_*`` bins counted
       the active set at every window-ready, also for fields that the window
       never used. Windows with threshold 0xFFFFF despread nothing, yet
       their loop gains, scale and limit were counted, and
       ``cfg_decoder_timeout_min`` counted windows with no answer to wait
       for.
     - The active set is kept per window and counted at its status packet,
       each field only where used: threshold and preamble when the window
       searched, loop gains, soft_scale and data code when it sent a
       complete soft packet, iteration_limit when it ended at the limit,
       decoder_timeout when it closed by time-out. ``cfg_reserved_set``
       still counts at window-ready. All 27 field bins are hit
       (``cfg_iteration_limit_mid`` 289, ``cfg_decoder_timeout_min`` 92).
     - make campaign SEEDS=1-400 (``cfg_*``)
   * - R50
     - medium
     - ``tb/coverage.py`` printed COVERAGE PASS whenever no seed failed and
       every log was read. An expected bin with 0 hits, or an unreachable
       bin with hits, only got a note. On the logs of the campaign of
       commit 684bd1f, ``renc_length_7`` had 0 hits and the verdict was PASS.
     - The verdict fails on an expected bin with no hit and on a hit
       unreachable bin. Bins that the design reaches but the generator
       cannot draw are a class of their own with their reason, and never
       fail it. Seen to fail on a constructed input (the campaign's logs
       with ``end_limit_12`` and ``skip_run_3`` set to 1 gave PASS, and then
       ``sat_nco_frequency`` zeroed in seed 291's log, its only seed, gave
       ``COVERAGE FAIL: 1 expected bins not hit (sat_nco_frequency)``). On
       the old logs it now fails on ``renc_length_7``. Short answers are now
       drawn twice as often, and seeds 1 to 400 hit ``renc_length_7`` 6
       times. The campaign itself fails on ``end_limit_12`` and
       ``skip_run_3``, which stays open.
     - make campaign SEEDS=1-400 (``COVERAGE FAIL: 2 expected bins not hit
       (end_limit_12, skip_run_3)``); tb/coverage.py on the altered logs
   * - R51
     - low
     - The plan listed ``state_ABORT`` and ``reset_state_ABORT`` as bins
       that cannot be hit, but the design reaches ABORT (the directed
       overrun run enters it). What cannot happen is a drawn case that
       enters it, because the model's files cannot express an overrun
       during a despread, a re-estimation or a subtraction. That is also
       why mutants 94 and 101 survive.
     - Both are listed as not drawn, with that reason, apart from the
       unreachable bins, in the testbench notes and in ``tb/coverage.py``,
       and they stay out of the failing rule of R50. Mutants 94 and 101
       keep their stated reasons. make campaign-mutants SEEDS=1-400 on this campaign's cases: mutants 16, 26, 94 and 101 all survived every seed (2,107, 1,993, 2,009 and 2,008 CPU s).
     - make campaign SEEDS=1-400; make campaign-mutants SEEDS=1-400;
       test=overrun
   * - R52
     - medium
     - A metal ECO anywhere can step the hold of every port by about a
       picosecond. The SDCs count the port budgets from the register nearest
       the mean clock arrival. ECO 2 on route 10 moved the sign-off's mean by
       0.009 ps (``clock_latency_ns`` 0.239477 to 0.239486), which moved that
       register from ``u_search.g_tap[0].g_engine[0].u_engine.operand[9]`` to
       ``u_search.g_tap[3].g_engine[4].u_engine.acc_i[1]``, and the hold of
       ``smp_tdata[22]`` at SS fell from 4.1 to 3.0 ps (sign-off timing of
       route 10 and of the first build of the ECO layout). A step the other
       way fails hold at the sample ports, where each west-edge cluster holds
       one spare BUFx4 (a trial repair at a 2 ps margin was not repeated
       here). The run record credited the whole step to the new flop moving
       the mean.
     - The base layout cannot change in this ECO. The timing step prints the
       reference register and the mean at SS and FF of route 10 and of the
       ECO layout (``reports/eco2_timing_clocks.rpt``). The run record gives
       the cause as the choice of one register, and the specification lists
       it under Known limitations.
     - ``make eco2 ECO2_BUILD=build/eco2_dev``: the flow's own timing moves
       the reference from ``u_canc.u_reest.u_window.previous_word[46]`` (mean
       235.651 ps at SS) to ``acc_i[5]`` of ``g_tap[3].g_engine[4]`` (235.659
       ps). Not repaired: open for a base layout with spare buffers at the
       sample port.
   * - R53
     - medium
     - A fix that needs a constant zero stopped the stage. The mapping ends a
       constant in a TIELOx1, while the edit keeps every tie-low cell out of
       the free spares, so the spare pick stopped with ``no free TIELOx1
       within 20 um``. The specification offers the TIELO as a constant zero
       for a fix.
     - The cone step writes a constant cone net as a constant in the cones
       and gives every pin that reads a mapped TIELOx1 as ``tie low``.
       The edit joins each such pin to the tie net of the cluster nearest
       that pin and lists it in ``run/spares_constants.txt``. A constant one
       takes a free TIEHIx1, whose output pin the edit now knows.
     - Scratch patch (``half_abort`` of the sequencer forced to 0) in
       ``build/eco3_zero``: ``constants_tied_low 1``, ``spares_used 0``, the D
       pin on ``spare_c69_low``, 2 nets rerouted against 2 estimated, 0
       router violations. The floorplan and spare check failed on it
       (``u_seq.half_abort$_DFF_P_ is tied to spare_c69_tie_lo``) and now
       reads the list of constants (``FLOW_SPARES_CONSTANTS``): on the same
       DEF it fails without the list and passes with it.
   * - R54
     - medium
     - The mapping did not know how many spares of each kind were within
       reach. A compare of five or more bits mapped onto XNOR2 needs as many
       of them, while two to four clusters (two to four XNOR2) are in reach,
       and the edit then stopped although NAND2 and NOR2 are there to build a
       missing function.
     - The cone step reads route 10's DEF and counts the free spares of each
       kind within the reach of the box round the changed points and the
       cells and registers that drive the cones. A kind needed more often is
       left out of the Liberty file and the cones are mapped again. The step
       stops if INVx1 or SDFHx1 would have to go. The count is an estimate,
       since the places are fixed only in the edit.
     - Scratch patch with a 6-bit compare (``match_flag``) in
       ``build/eco3_cmp``: synthesis mapped it onto 5 AOI22 and no XNOR2,
       which the 7 clusters in reach hold, so one mapping served. The same
       cones run with the reach cut to 6, 7, 8 and 9 um left out AOI22, then
       AND2 and AO21, then AOI21 and NAND2, and stopped each time on too few
       INVx1 and NOR2 (run record). A mapping that fits only after a kind is
       left out was not seen, and a kind once left out stays out. The edit and route of the
       compare patch were not run.
   * - R55
     - low
     - The spare clock gate is never used. The specification's rule that a
       new flop may take its clock through a spare clock gate is not built,
       and the cone step stops on any new clock gate.
     - The specification (Spare cells, the cluster table and Use by the next
       ECO) and the ECO notes say that the stage takes no spare clock gate,
       that a fix with new gated state is made as a functional ECO, and that
       each cluster's ICG stays tied low for a later stage that can take it.
     - Documents only. The cone step's stop on a new clock gate was seen in
       the first build of the stage (scratch patch, outside the repository).
   * - R56
     - low
     - A detailed-route neighbour move could rewire a clock net that the edit
       never touched (``clknet_0__013374_`` in one build of the stage, which
       clocks ``u_soft.g_header[1]`` flops that launch into the changed
       cone), and nothing checked its latency.
     - The timing step gives each clock net in the route's list of rerouted
       nets with the clock arrival at its loads at SS and FF on route 10 and
       on the ECO layout, and stops when a load of a net that the edit did
       not touch moves by more than ``ECO2_CLOCK_STEP`` (1.0 ps). A touched
       net, such as the leaf of a new flop, is reported with its step.
     - ``make eco2 ECO2_BUILD=build/eco2_dev``: one rerouted clock net,
       ``clknet_leaf_73_clk`` (the new flop's leaf, touched). The check
       failed as it must with that leaf left out of the list of touched nets
       (2.40 ps against 1.0 ps).
   * - R57
     - low
     - The ``nets_rerouted`` goal was loose by construction. The estimate
       counted one tie net for each spare taken and each freed cell (11),
       where the edit touched 3 tie nets, and a real patch would keep the
       test patch's 46 unless edited by hand.
     - The estimate counts the tie nets as at most the clusters in reach,
       since every spare of a cluster hangs on its one tie net. ``make
       eco2-cones`` writes the estimate into the goal of
       ``signoff/sicd_eco2.toml`` between two marker lines, and a scratch
       patch names a copy in ``ECO2_CONFIG``.
     - ``make eco2 ECO2_BUILD=build/eco2_dev``: estimate 44 (10 clusters in
       reach), written into the goal, against 29 nets rerouted by the route
       and 32 counted by the sign-off's frozen check (34 in the first build).
       The goal writer failed as it must on a configuration without the
       marker lines. The estimate stays an upper bound, loose by up to 12.
   * - R58
     - low
     - Cells that an ECO frees cannot be used by a later ECO. The
       specification said that a freed cell becomes a spare, but the edit
       takes only cells named ``spare_cNN_*`` and no later ECO reads the list
       of freed cells.
     - The specification and the ECO notes say that a freed cell is only
       tied off and is not offered to a later ECO.
     - Documents only.
   * - R59
     - medium
     - The SRAMs' gates clocked most SRAMs after the registers. On the first
       layout with the gates, the stage tried only the eight nearest tree
       nets, which arrive too late once the path runs through a gate and up
       the channel, so eight of the ten SRAM edges came up to 22 ps after the
       registers' mean at FF. Applied to route 10's sign-off hold, that puts
       165 of the 1,218 SRAM input pins under zero. The gate's resize was
       not checked either.
     - The tree stage sizes each SRAM gate to ICGx3 and stops if the swap
       fails, tries the six earliest trunk nets beside the twelve nearest,
       and stops if an SRAM's edge comes after the registers' mean at FF.
     - Route 11's tree stage: all ten SRAM edges 13.1 to 61.0 ps before the
       registers' mean at FF, each through an ICGx3.
   * - R60
     - medium
     - A 2.5 ps hold aim at the tree and global-route repairs bought about
       2,500 hold buffers (3,103 against 577) for about 15 ends that sign-off
       reads under 2.5 ps on route 10. The estimated wires there read many
       ends near zero that the extracted ones do not.
     - Repair at the tree and at global routing stops at zero again. The
       post-route ECO stage mends every end under 2.5 ps on the extracted
       wires, at every corner and in both modes.
     - Route 11: 685 hold buffers, sign-off hold +4.3 ps at FF in both
       modes.
   * - R61
     - low
     - The first layout with the arbiter's gates had a tree of 881 buffers
       against 551, and its logic power at the real rate fell only 0.20 mW
       in all, so the measure's saving was not seen at the block.
     - The tree's size moved with the placement, not with the gates: 883
       buffers on that layout, 627 on the second and 537 on route 11, all
       with the same four gates. The arbiter's registers draw 0.19 to 0.20 mW at the
       real rate on each layout against 0.59 on route 10, and the measure
       stays.
     - Route 11 against route 10 by part (``runs/power_route11.rst``).
   * - R62
     - low
     - With their clocks gated, the soft and queue RAMs hold their words
       between reads, so the models' X no longer catches a reader that takes
       a word a cycle late.
     - The output stream and the canceller's decision fetch assert that they
       take a word only in the cycle after its read
       (``a_word_after_read``, ``a_fill_after_read``).
     - All twelve runs. A scratch copy with the decision fetch one cycle late
       failed its assertion in the workload run.
   * - R63
     - low
     - The specification still said that every gate's enable holds the
       reset, that each SRAM hangs on a BUFx4, that read data is valid for
       one cycle only, and that no client takes a read register without its
       valid, where the despreader's and re-estimation's windows load it in
       their tail steps.
     - Bank access, Memories, Clocking, Clock tree and Power now say what
       the design does, with the gates that have no reset term and the tail
       steps.
     - Documents only. The offset and edges runs pass bit-exact on the gated
       RTL.
   * - R64
     - medium
     - The threshold-voltage recovery spends the slack that the spare reach
       is built on. The reach gives a metal fix 100 ps of a path because
       95.4% of route 9's register inputs had that much. On route 11 10,942
       of 12,226 (89.5%) have it at SS, and 409 endpoints are under 41.5 ps,
       the cost of a three-level fix at no distance. An RVT cell cannot go
       back to LVT in metal.
     - The specification (Spare cells, Reach, and the Power measure) gives
       route 11's share and says that a fix in the cone of such an endpoint
       is made as a functional ECO. The swap keeps its 10 ps bound; a reserve
       of 110 ps was not tried in this release.
     - Open. The metal-only stage's run on route 11 times the test patch's
       fix (``runs/eco2_stage.rst``).
   * - R65
     - low
     - The interface description said nothing of what the soft stream's data
       and flags show while ``soft_tvalid`` is low, which the output register
       now changes.
     - The interface description says that they carry no transfer then, and
       what they hold in this release.
     - Documents only.
   * - R66
     - low
     - A comment in ``out_stream`` still says that the buffer's flag bits are
       reset so that the idle output carries known flags. The output register
       now holds its own reset flags, so those resets no longer reach the
       port.
     - Left for the next change of the RTL, since route 11 is built from this
       file. The resets are harmless.
     - Open.
   * - R67
     - low
     - The specification gave 1,869 stall-path cells that keep their flavour,
       a figure of a trial build. Route 11's stage reports 1,754.
     - The specification gives route 11's figure.
     - Documents only.
   * - R68
     - low
     - The functional ECO stage of release 1.2 still read only the LVT and
       SLVT views at TT, so it could not time RVT cells.
     - It reads every flavour that the flow uses, as the other stages do.
     - Not run in this release.
   * - R69
     - medium
     - A window that starts while the last start's map clear still runs keeps
       stale words. Window 0 subtracts a burst at lag 8,300 (map word 87).
       Window 1 overruns it and is itself overrun in its first search, and
       window 2 starts 57 cycles after window 1, when window 1's clear has
       reached word 62 only. Window 2 keeps words 85 to 91, so window 0's
       bit stays where window 2's lag 5,564 stands, and a new burst there is
       never a peak and is lost in window 3.
     - A start during a clear clears all 128 words. The window before was then
       cut within 128 cycles of its start and listed nothing, so this is
       exact. The specification (Window) says so.
     - The overrun run's fifth pass (case ``cleared``), where window 2
       starts 57 cycles after window 1 and must despread the burst at
       window 0's lag less 2A. On the RTL before the fix it fails with
       ``bursts despread expected 1 seen 0``.
   * - R70
     - medium
     - The reference model still kept 32 listed lags, so a case with more than
       32 subtracted lags expected the residues to be despread again where
       the repaired RTL suppresses them (one window of six iterations with
       every packet good: eight header mismatches from iteration 5).
     - The model keeps every listed lag, as the specification states.
     - The ``crowded`` case of the review run (32 lags of the window before,
       then four bursts whose residues must stay suppressed). No run lists
       more than 32 lags within one window.
   * - R71
     - low
     - The specification kept previous lags "from 10,936 (5,472 in the new
       window)", but a listed lag at 5,470 suppresses a peak at 5,472, so the
       bound is 10,934. The RTL keeps words from 5,408 up and is right.
     - The specification gives 10,934 (5,470).
     - Documents only.
   * - R72
     - low
     - The interface said that at 64 engines a window of one iteration takes
       at least 23,334 cycles, and the specification gave a search of about
       13,100 cycles there. The spacing delays only an issue within 23,334
       cycles of the one before, and a search at 64 engines takes about 12,500
       cycles (12,471 measured).
     - Both documents now say this.
     - The wrap run of ``make bench-engines`` at 64 engines, whose windows
       come 23,334 cycles apart.
