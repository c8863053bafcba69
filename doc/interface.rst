Huesca-SICD interface
=====================

The block has one clock, one reset, three AXI4-Stream ports and the scan ports.
Samples and configuration arrive on the sample stream from the channelizer,
soft decisions and status leave on the soft stream to the FEC decoder, and the
decoder's re-encoded bits come back on the re-encoded stream. The function
behind the ports is in the Huesca-SICD specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - clk
     - in
     - 1
     - south
     - compute clock, 1.0 GHz (100 MHz in scan shift)
   * - rst_n
     - in
     - 1
     - south
     - reset, active low, asynchronous at the pin
   * - smp_tdata
     - in
     - 64
     - west
     - four samples, or one configuration beat
   * - smp_tuser
     - in
     - 1
     - west
     - 0 for a sample beat, 1 for a configuration beat
   * - smp_tlast
     - in
     - 1
     - west
     - last beat of a configuration packet (ignored on sample beats)
   * - smp_tvalid
     - in
     - 1
     - west
     - beat valid
   * - smp_tready
     - out
     - 1
     - west
     - high whenever the block is out of reset
   * - soft_tdata
     - out
     - 64
     - east
     - soft-decision or status beat
   * - soft_tuser
     - out
     - 3
     - east
     - packet kind, first beat and restart flags (see the soft-decision stream)
   * - soft_tlast
     - out
     - 1
     - east
     - last beat of a packet
   * - soft_tvalid
     - out
     - 1
     - east
     - beat valid
   * - soft_tready
     - in
     - 1
     - east
     - decoder ready; acts in the same cycle
   * - renc_tdata
     - in
     - 32
     - east
     - re-encoded packet word
   * - renc_tlast
     - in
     - 1
     - east
     - last word of a packet
   * - renc_tvalid
     - in
     - 1
     - east
     - word valid
   * - renc_tready
     - out
     - 1
     - east
     - high whenever the block is out of reset
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 16
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - south
     - scan chain outputs

A transfer takes place at a rising clock edge where both valid and ready are
high. Every output comes from a flop and every input goes to a flop first,
except soft_tready, which steers the output register's load enable in the same
cycle. The sample and re-encoded streams are never back-pressured after reset.
While soft_tvalid is low, soft_tdata, soft_tuser and soft_tlast carry no
transfer and the decoder must not read them. In this release they hold the
last beat sent (after reset, flags of zero and data that is unknown until
the first beat), so they do not toggle while the block waits.

Sample stream
-------------

A sample beat (smp_tuser = 0) carries four consecutive samples, the oldest in
bits 15:0. Each sample has I in its low byte and Q in its high byte, both 8-bit
two's complement. Two beats make one 128-bit window word, the first beat in the
low half. The channelizer may leave any number of idle cycles between beats.

A configuration beat (smp_tuser = 1) belongs to a configuration packet of ten
beats, the last with smp_tlast = 1. Sample beats may arrive between the beats of
a packet and are taken as samples. Each beat writes its field of the shadow set
as it arrives.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0 to 7
     - 63:0
     - preamble code bits 64b + 63 to 64b for beat b (bit i is chip i)
   * - 8
     - 15:0
     - data code
   * - 8
     - 35:16
     - threshold
   * - 8
     - 39:36
     - carrier_kp
   * - 8
     - 43:40
     - carrier_kf
   * - 8
     - 47:44
     - timing_kt
   * - 8
     - 55:48
     - soft_scale
   * - 8
     - 59:56
     - iteration_limit
   * - 8
     - 63:60
     - reserved, ignored
   * - 9
     - 19:0
     - decoder_timeout
   * - 9
     - 63:20
     - reserved, ignored

The first configuration beat after reset or after a beat with smp_tlast = 1
starts a packet and clears the complete flag. smp_tlast on beat 9 sets it. A
packet that ends with smp_tlast on beat 0 to 8, or that has more than ten beats,
leaves the flag clear and adds one to the configuration error count. A packet of
more than ten beats is counted at its eleventh beat, and beats after the tenth
write nothing.

Soft-decision stream
--------------------

Every beat of the soft stream carries three TUSER bits.

.. list-table::
   :header-rows: 1

   * - soft_tuser bit
     - Meaning
   * - 0
     - 0 for a soft-decision packet, 1 for a status packet
   * - 1
     - first beat of a packet
   * - 2
     - first beat of the first packet after reset

The first-beat flag lets the decoder find the start of a packet without
counting beats. A reset of the block ends the packet in progress without its
TLAST (see Reset), so the decoder must drop an unfinished packet when a beat
with soft_tuser[1] = 1 arrives. The restart flag tells the decoder that every
burst it still holds from this block belongs to a run before the reset. It must
drop them and return none of their re-encoded packets.

A soft-decision packet (soft_tuser[0] = 0) has a header beat and 32 soft words,
soft_tlast on the last. A despread that is aborted by an overrun sends its header
alone, with the abort bit set and soft_tlast high.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 7:0
     - tag: epoch in 7:3, index in 2:0
   * - 21:8
     - lag, the burst's window offset in samples
   * - 41:22
     - energy of the peak
   * - 45:42
     - iteration of the window, from 0
   * - 61:46
     - window number, from 0 after reset, wrapping
   * - 62
     - 0
   * - 63
     - abort

Soft word j (0 to 31) carries data symbols 4j to 4j + 3. Symbol 4j + u has its I
decision in byte 2u and its Q decision in byte 2u + 1, each a 6-bit two's
complement value sign-extended to eight bits.

A status packet (soft_tuser[0] = 1) has two beats and is sent once a window,
after every soft-decision packet of that window. Windows are numbered from 0
after reset, one number for each window-ready (wrapping after 65,535), and
every window gets exactly one status packet, in window order.

The output stream holds up to four beats behind the port: one in a register
stage, two in the output buffer (a two-entry buffer) and one in the output
register, whose beat is the one offered on the port. A beat moves from the
register stage into the buffer at the next edge, and a new beat enters the
register stage only when the buffer is empty, or holds one beat and the stage
is empty. The sequencer starts a window only when it is idle, that is once the
soft buffer has been emptied (every word of the window's soft packets has been
read into the output stream) and the second beat of the status packet of the
window before has entered the output buffer. Up to three beats of the window
before can then still wait: the last beat of its last soft packet, or its
aborted header, in the output register and the two beats of its status packet
in the buffer. They leave the port while the new window is searched and
processed, and count for nothing there, because the decoder time-out and the
acceptance of re-encoded packets count only the current iteration's own soft
packets. While a status packet is held at the port, the next one (a skipped
window's) can follow it: its first beat enters the register stage once only
the held packet's second beat waits in the buffer, and its second beat enters
the buffer two edges after the port takes the held packet's first beat, which
is when the sequencer moves on. If more than one window has become ready by
then, only the newest is searched. This takes a decoder that holds soft_tready
low for at least a whole window period (364,000 cycles at the highest sample
rate), so that the sequencer stays on the status packet of the window before
while two more windows become ready. Each older window that was never started
is skipped. It gets no search and no soft-decision packet, but its status packet is sent right
after the status packet before it, in window order, and before any
soft-decision packet of the newest window. The last column of the table gives
what a skipped window's packet holds. Its beat 1 carries and clears the dropped
packet and configuration error counts like every status packet. A skip also
empties the decoded-lag list, so the newest window's search suppresses no lag
of an earlier window. The window number has 16 bits, so the decoder must not
hold soft_tready low for 65,536 window periods or more, or as many windows go
without a status packet while the numbers still look consecutive.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Skipped window
   * - 0
     - 15:0
     - window number
     - window number
   * - 0
     - 19:16
     - searches started in the window, including one cut short by an overrun
     - 0
   * - 0
     - 27:20
     - bursts despread to the end
     - 0
   * - 0
     - 35:28
     - bursts subtracted
     - 0
   * - 0
     - 43:36
     - re-encoded packets returned with a failed CRC
     - 0
   * - 0
     - 51:44
     - tags skipped at the decoder time-out, counted when the iteration's
       subtraction phase starts, so an overrun before then counts none of that
       iteration's tags
     - 0
   * - 0
     - 52
     - overrun: the window was ended by the next one
     - 1
   * - 0
     - 53
     - the window ended because its iteration count reached the limit, whether
       or not the last iteration subtracted anything. The flag is set when that
       iteration's subtraction phase ends, so it is 0 when the iteration's
       search finds no peak and when the window is overrun.
     - 0
   * - 0
     - 63:54
     - 0
     - 0
   * - 1
     - 7:0
     - re-encoded packets dropped since the last status packet
     - count since the last status packet
   * - 1
     - 15:8
     - configuration packets of the wrong length since the last status packet
     - count since the last status packet
   * - 1
     - 35:16
     - window cycles, from window-ready to the end of the window (saturating)
     - 0
   * - 1
     - 51:36
     - the most busy cycles of any burst of the window (saturating)
     - 0
   * - 1
     - 63:52
     - 0
     - 0

Each dropped packet and each length error is counted once in beat 1, in the
first status packet whose beat 1 enters the output buffer at least two edges
after the edge that takes the word or beat that makes it a drop or an error.
That is the re-encoded word with renc_tlast or a tenth word, or the
configuration beat with smp_tlast or an eleventh beat. The output buffer is the
two-entry buffer in front of the output register, and while soft_tready stays
high, beat 1 enters it two edges before the edge that takes it from the port.
For example, with soft_tready high, a packet dropped at a word taken at edge P
is counted in a status packet whose beat 1 is taken at edge P + 4, and one
dropped at edge P + 1 in the next status packet.

The counts of beat 0 saturate at their largest value. A burst's busy cycles are
the cycles of its despread, its re-estimation and its subtraction, stalls
included, each counted from the cycle the sequencer starts it to the cycle it
reports done: the despread after its last soft word is written, the
re-estimation after its last gain is stored, and the subtraction after its last
write has drained. The count therefore includes each pipeline's tail (about 20
cycles for a despread beyond its last bank read).

Re-encoded stream
-----------------

A re-encoded packet has a header word and eight data words, renc_tlast on the
ninth. The header carries the tag in bits 7:0 and the CRC result in bit 8 (1 for
a good CRC), and its bits 31:9 are ignored. Data word j carries data symbols 16j
to 16j + 15, symbol 16j + u with its I bit in bit 2u and its Q bit in bit 2u + 1.

A packet is accepted when its header names a tag of the current iteration
whose soft-decision packet the decoder has taken whole and that has not yet
returned, while the iteration still waits for the decoder. The epoch must equal
the current epoch, and the iteration's soft packets leave in index order, so
index i is known from the edge after the one that takes the last beat of the
iteration's soft packet i, and a header that names it is dropped when it is
taken before then. This also drops a packet for a burst of the run before a
reset that arrives before the new run's soft packet with the same tag. A tag
has returned when its ninth word is accepted with renc_tlast. Every other
packet is dropped and counted once: unknown or stale tag, a tag that has already
returned (duplicate), renc_tlast on any word but the ninth, or more than nine
words.

A packet that comes back after its iteration has stopped waiting carries an
older epoch, so it is stale and is dropped, even when the same index has been
issued again in a later iteration. The 5-bit epoch repeats after 32
iterations. The sequencer issues an iteration's tags no sooner than 23,334
cycles after the previous iteration's (the first after a reset at once), and a soft packet leaves the port
before the second tag issue after its own, since the status packet of its
window cannot pass it. An epoch therefore comes back more than 30 x 23,334 =
700,020 cycles after the last beat of any soft packet that carried it, at
every engine count, and the decoder must return each packet within 700,000
cycles of the last beat of its soft-decision packet, or not at all. At 32
engines a search takes 24,087 cycles or more, so the spacing never delays a
tag issue there. At 40 engines and more it delays an issue that would come
less than 23,334 cycles after the one before. At 64 engines a search takes
about 12,500 cycles, so windows of one iteration each that follow each other
at full rate then come at least 23,334 cycles apart instead of about 15,400.
After a reset the epoch restarts at 0, which is why the decoder drops the
bursts it holds when it sees the restart flag and returns none of their
packets after that.

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is fixed as
follows, or the order is free and changes no output.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Writer and any other client on one bank
     - The writer wins. The other client stalls for that cycle and repeats its
       request. Only timing changes, never a value.
   * - Correlator, despreader, re-estimation and subtraction on one bank
     - Round-robin among them. The order is free and changes no value, because
       the readers only read and the subtraction runs alone.
   * - Subtraction against the writer
     - The writer only writes offsets 0 to A - 1 of the current window, which no
       burst reaches, so the two never meet on a word. The writer and the
       subtraction's write share one write-data register, so the subtraction
       stalls both its streams in every cycle in which the writer writes, on
       any bank.
   * - Despreader write and output read of the soft RAM
     - The despreader's write wins. The output stream repeats its read in the
       next cycle.
   * - Receiver write and canceller read of the queue RAM
     - The receiver's write wins. The canceller repeats its read.
   * - Configuration packet and window start
     - The copy to the active set is taken at the edge that accepts the sample
       beat completing the window, from the shadow set before that edge.
   * - Window-ready during a window
     - Overrun: the current window ends at once as the specification describes,
       and the new one starts.
   * - Window-ready while an earlier window waits to start
     - The earlier window is skipped and reported by its own status packet (see
       Soft-decision stream). Only the newest window is started.
   * - Re-encoded packet and the decoder time-out
     - Let T be the edge that takes the last beat of the iteration's last soft
       packet. The time-out count becomes 1 at edge T + 1, and the wait closes
       at the edge where it reaches decoder_timeout, T + decoder_timeout (T + 1
       when decoder_timeout is 0). A packet for a tag still out is accepted
       when its ninth word is taken at that edge or earlier. A later one is
       dropped, and its tag is skipped.
   * - Re-encoded packet and its own soft-decision packet
     - A header taken at the edge that takes the soft packet's last beat, or
       earlier, names no packet taken whole, and the packet is dropped.
   * - Re-encoded packet and the window-ready that overruns its wait
     - With R the edge that takes the sample beat completing the next window,
       a packet whose ninth word is taken at edge R + 1 or earlier is accepted,
       and one whose ninth word is taken at R + 2 or later is dropped. An
       accepted packet with a failed CRC counts in the overrun window's status
       packet, and one with a good CRC is not subtracted.
   * - Two re-encoded packets for one tag
     - The first to complete is taken. Any later one is a duplicate and is
       dropped.
   * - Soft and status packets
     - Never interleaved. Soft packets leave in despread order, and the status
       packet of a window follows its last soft packet.
   * - Reset
     - smp_tready, renc_tready and soft_tvalid go low at least one cycle before
       the logic enters reset and rise no earlier than one cycle after it
       leaves. A beat offered while they are low is not taken. soft_tvalid
       falls even when its beat has not been taken, and the packet in progress
       is never finished.

Reset
-----

rst_n is sampled by two flops. The ports close in the cycle after the second
flop has seen rst_n low, and the rest of the logic is reset from the next edge
on. After rst_n rises, the logic leaves reset first and the ports open one cycle
later. The window fill restarts, so the first window-ready after reset comes
after W = 16,384 new samples, and the window and epoch counters restart at 0.
Packets in progress on any port are lost, and a packet that arrives after reset
is taken as the first.

The decoder is not reset with the block. When the block is reset in the middle
of a soft-decision packet, soft_tvalid falls without a transfer, which
AXI4-Stream does not allow towards a receiver that stays out of reset. The
decoder must accept this and keep the unfinished packet until the next first
beat, which carries both soft_tuser[1] and soft_tuser[2], and then drop it.

At power-up the flops start at random values and the reset reaches them only
through the two flops. The outputs (smp_tready, renc_tready, soft_tvalid with
its beat, and scan_out) are therefore undefined up to and including the
second edge after the first edge that sees rst_n low (F + 2), and clk must run
from power-up. The channelizer must not count a beat as taken before F + 3, and
the decoder must ignore soft_tvalid up to F + 2. The first beat that it takes
after power-up is the first beat of a packet and carries the restart flag.
