Huesca-SICD specification
=========================

Huesca-SICD finds, demodulates and cancels spread-ALOHA bursts on one return
carrier of up to 7.5 Mchip/s. Samples from the channelizer fill a circular
window held in eight SRAM banks. A bank of lag engines searches the window for
preambles, a despreader turns each detected burst into 6-bit soft decisions for
the FEC decoder, and the canceller subtracts every burst that the decoder
returns with a good CRC. A loop sequencer repeats search and cancellation within
each window until nothing new is found. The block is hardened flat on ASAP7 at
1.0 GHz, and the gateway die carries sixteen copies, so its area matters as
much as its timing.

The ports, packet formats and every ordering rule seen at the ports are in the
interface description (Huesca-SICD interface). This document gives the
function, the arithmetic that the reference model and the RTL share bit for
bit, the unit pipelines, and the floorplan, power grid, clock tree and scan
chains as they were built.

Signal and burst format
-----------------------

Samples are complex, 8-bit two's complement I and Q, two samples per chip. A
burst is a 32-symbol preamble followed by 128 QPSK data symbols. Each symbol is
16 chips long. The preamble uses the 512-chip preamble code, one chip per
preamble chip position, with the same chip on I and Q, so every preamble symbol
is the known symbol (+1, +1). A data symbol (a_I, a_Q), with each component +1
or -1, is spread by the 16-chip data code on both I and Q. A burst lasts 160
symbols, 2,560 chips or 5,120 samples.

A code bit of 0 stands for the chip value +1 and a code bit of 1 for -1. Bit i
of the preamble code is chip i, and bit j of the data code is chip j of every
data symbol.

A data bit of 0 is sent as +1 and a bit of 1 as -1. A positive soft decision
therefore favours a 0.

Window arithmetic
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Window W
     - 16,384 samples, 2,048 words of eight samples
   * - Advance A
     - 5,464 samples (683 words), a third of W rounded up to a whole word
   * - Window period at 15 Msample/s
     - 364,266 cycles at 1.0 GHz
   * - Searched lags
     - window offsets 5,470 to 11,258
   * - Accepted burst starts
     - window offsets 5,472 to 11,256

Samples are numbered from reset. Sample x is stored at position x mod 16,384
of the circular buffer, in word p/8 of that position p, bank (p/8) mod 8, row
p/64, and lane p mod 8 of the 128-bit word (lane 0 in bits 15:0, with I in the
low byte). Window n holds samples nA to nA + W - 1, so its offset o lies at
position (nA + o) mod 16,384. Because A is a whole number of words, every
window starts on a word boundary.

Window n becomes ready when sample nA + W - 1 has been written. While window n
is processed the writer fills samples nA + W onwards, which land on offsets 0
to A - 1 of window n. A burst that starts in the accepted range, with two
samples on each side for the early and late taps, lies in offsets 5,470 to
16,377, so nothing that window n processes is overwritten while it is
processed. The accepted range of one window reaches 321 samples into the next
one's (11,256 - A = 5,792 against 5,472), so every burst start falls in at
least one window. This works only for bursts of at most W - 2A - 15 = 5,441
samples, which is why the burst is 5,120 samples long.

The search covers exactly the lags whose burst is complete and safe from the
writer, about 35% of the window. A lag outside that range cannot give a burst
that this window can despread and cancel, because part of it is either not yet
written or already overwritten by the time the window is processed. Searching
the whole window would take about 48,000 cycles at 48 engines and would only add
lags that are dropped anyway, so we search 5,470 to 11,258. The two guard lags
at each end only serve as neighbours in the rank, so a burst at the edge is
judged against its neighbours on both sides.

Bursts that start in the overlap are accepted in two windows. The sequencer
keeps the lags of every burst decoded with a good CRC in the current window and,
less A, in the previous one, and the rank takes no peak within two samples of a
listed lag. This also stops the residue of an imperfect subtraction from being
despread again.

Arithmetic conventions
----------------------

Every multiply is followed by a round-half-up right shift, and every narrowing
saturates. The same rules hold in the reference model and in the RTL, so the
two agree bit for bit.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - rnd(x, n)
     - floor((x + 2^(n-1)) / 2^n) for n > 0, and x for n = 0
   * - satN(x)
     - x limited to the N-bit two's complement range, -2^(N-1) to 2^(N-1) - 1
   * - usatN(x)
     - x limited to 0 to 2^N - 1
   * - sgn(x)
     - +1 for x >= 0, else -1
   * - floor shift x >> n
     - arithmetic shift, rounding towards minus infinity

Configuration
-------------

Configuration packets arrive on the sample stream, flagged in TUSER. Each packet
rewrites every field of a shadow set. The active set is copied from the shadow
set each time a window becomes ready, but only while the shadow set's complete
flag is set.
The first beat of a packet clears the flag, and only a TLAST on the tenth beat
sets it, so a short, long or half-arrived packet never reaches the active set.
A packet that ends with TLAST on any other beat, or runs past ten beats, is
counted in the next status packet. The copy is taken at the same clock edge that
accepts the sample beat which makes the window ready, from the shadow set as it
was before that edge. The field layout is in the interface description.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset value
     - Use
   * - preamble code
     - 512
     - 0
     - chips of the preamble
   * - data code
     - 16
     - 0
     - chips of every data symbol
   * - threshold
     - 20
     - 0xFFFFF
     - least segment energy sum of a peak
   * - carrier_kp
     - 4
     - 0
     - phase gain, as a right shift
   * - carrier_kf
     - 4
     - 0
     - frequency gain, as a right shift
   * - timing_kt
     - 4
     - 0
     - timing gain, as a right shift
   * - soft_scale
     - 8
     - 0
     - soft-decision scale, unsigned, 8 fraction bits
   * - iteration_limit
     - 4
     - 1
     - iterations per window, 1 to 15 (0 acts as 1)
   * - decoder_timeout
     - 20
     - 0xFFFFF
     - cycles from the last soft packet to the start of subtraction

Search
------

Correlation
~~~~~~~~~~~

A lag L is a window offset in samples. For lag L, chip i of the preamble (i = 0
to 511) is sample L + 2i, so the lag's chip phase is L mod 2. With c_i = +1 or
-1 the preamble chip and s the window sample, the coherent sums of segment g (g
= 0 to 7) are::

    C_I[g] = sum over i = 64g .. 64g+63 of c_i * s[L + 2i].I
    C_Q[g] = sum over i = 64g .. 64g+63 of c_i * s[L + 2i].Q

They are 15-bit signed, since 64 chips of -128 against -1 reach 8,192. Each
square is narrowed to 16 bits and the sixteen squares are summed::

    sq(x)     = usat16(rnd(x * x, 10))
    energy(L) = sum over g of sq(C_I[g]) + sq(C_Q[g])      (20 bits)

A segment of 64 samples at -128 against chips of -1 gives sq = 65,535, the
saturated value.

Passes
~~~~~~

With E engines (ENGINES, 32 to 64 in steps of 8), one pass correlates E
consecutive lags L = 2b + e (e = 0 to E-1), with the chip base b a multiple of
four chips. Engine e therefore takes chip phase e mod 2 and chip lag b + (e >>
1), so each phase gets E/2 engines. The searched chip lags run from 2,735 to
5,629 in both phases, so the passes start at b = 2,732 and step by E/2 chips,
and there are P = ceil(2,898 / (E/2)) of them (182 at 32 engines, 121 at 48).
Lags outside 5,470 to 11,258 are computed and pass through the rank, but
they are never a peak nor a neighbour of one.

Each cycle the feed reads one word (four chips of each phase) and broadcasts
its eight samples together with the first six samples (three chips of each
phase) of the next word. Engine e takes four consecutive chips of its phase's
seven-chip window at the fixed alignment (e >> 1) mod 4, and gets its four
code chips from tap e/8 of the code delay line, which shifts four chips a cycle
through the engine array. Every engine therefore starts its 64-chip segments on
a cycle boundary, and the engines of one group of eight start one cycle after
the group before. A segment takes 16 cycles, and the engine squares I and Q of
the segment one after the other in its single squarer while the next segment
accumulates. A pass takes 128 + E/8 cycles plus the pipeline, and the search
takes about P times that (about 24,000 cycles at 32 engines, the count the
block is built with).

Engines hold their energy until the rank has read it, which it does during the
next pass at one lag a cycle in engine order. The rank therefore sees every lag
in ascending order, both phases interleaved.

Rank
~~~~

A lag L is a peak when all of the following hold:

1. L lies in the accepted range (5,472 to 11,256);
2. its energy is at least the threshold;
3. L is stronger than each of the lags L - 2, L - 1, L + 1 and L + 2, where lag
   a is stronger than lag b when a's energy is higher, or the energies are
   equal and a is the lower lag;
4. no lag of the decoded-lag list lies within two samples of L.

The rank keeps the eight strongest peaks and hands them to the sequencer
strongest first. Every accepted lag has its four neighbours in the searched
range, so the guard lags at each end only take part in the comparison of rule
3. The neighbours count whatever their energy, so a lag next to a stronger one
is never a peak, even when that neighbour is below the threshold or listed.

Two peaks are never within two samples of each other, and the result depends
neither on the order in which lags are offered nor on the order of the eight
peaks' arrival. For example, with energies 12, 60, 100 and 61 at lags 5,999 to
6,002 only 6,001 is a peak, so a weaker burst elsewhere is not pushed out of
the eight places by 5,999 or 6,002. A noiseless burst whose two neighbouring
lags have equal energy gives a peak at the lower lag.

Rule 4 is applied before a peak takes a place, so the residues of cancelled
bursts, which often stay above the threshold, never crowd out a weaker new
burst. The list is not changed during a search.

The rank judges lag L in the cycle in which lag L + 2 arrives from the chain.
The list is kept as a map of positions, one bit for each position
(8 B + L) mod 8,192, where the list base B advances by A/8 = 683 words at every
window start. A lag of the previous window keeps its position when the next
window starts, and in that window the position is its lag less A. B counts
started windows, not the buffer's advance, so a window-ready that starts no
window (Overrun) changes nothing. A skipped window (Window) empties the list, because the
window started before it lies 2A back, and its lags would otherwise stand at
positions of the next window's lags. The rank counts the position of
each arriving lag beside the lag itself and takes its bit from the map,
whichever window set it. The words that a window uses stand for its lags
from 5,408 at the lowest to 11,351 at the highest, fewer than 8,192 apart, so
two lags that share a bit are equal, and a previous window's lag that is kept
stands at its lag less A.

Despread and tracking
---------------------

The despreader handles one peak at a time. It reads the burst four chips a cycle
from the banks, interpolates the early, on-time and late chips, despreads each
symbol, de-rotates it with the NCO, runs the carrier and timing loops, and
writes the soft decisions of the 128 data symbols.

Interpolation
~~~~~~~~~~~~~

Positions are counted in quarter samples, which are eighths of a chip. With
timing offset tau (-4 to 3 eighths of a chip), chip k (0 to 2,559) of a burst at
lag L is taken at position x = 4L + 8k + tau, its early tap at x - 4 and its late
tap at x + 4 (half a chip each way). A value at position x is::

    n = x >> 2,  f = x mod 4
    y.I = (( (4 - f) * s[n].I + f * s[n+1].I ) + 2) >> 2
    y.Q likewise

The result always fits 8 bits, so no saturation is needed there. The early tap
of chip 0 at tau = -4 reads offset L - 2, and the late tap of chip 2,559 at tau
= 3 reads offset L + 5,120, so the burst with its taps lies in offsets L - 2 to
L + 5,120.

Symbols
~~~~~~~

For symbol m (0 to 159), the chips are k = 16m + j (j = 0 to 15), the chip value
c is preamble chip k for m < 32 and data-code chip j otherwise, and tau is the
symbol's timing offset tau_m. The three despread values are 13-bit signed::

    S = sum over j of c * y_on(k),  Early = sum of c * y_early(k),  Late = sum of c * y_late(k)

The symbol is de-rotated by the NCO's angle theta_m (10 bits, 1,024 steps a
turn) with the sine table T[i] = floor(511 * sin(2 pi i / 1024) + 0.5) and
cos(i) = T[(i + 256) mod 1024]::

    Z.I = sat13( rnd(S.I * cos, 9) + rnd(S.Q * sin, 9) )
    Z.Q = sat13( rnd(S.Q * cos, 9) - rnd(S.I * sin, 9) )

The decision D is the known symbol (+1, +1) for a preamble symbol and (sgn(Z.I),
sgn(Z.Q)) for a data symbol. The loop errors are::

    carrier error  e_c = D.I * Z.Q - D.Q * Z.I
    timing error   e_t = (|Early.I| + |Early.Q|) - (|Late.I| + |Late.Q|)

A data symbol gives two soft decisions, soft.I = sat6(rnd(Z.I * soft_scale,
8)) and soft.Q likewise.

Loops and correction latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO keeps a 16-bit phase P (wrapping) and a 16-bit signed frequency F, and
the timing loop an accumulator Acc in 1/256 of an eighth of a chip, limited to
-1,024 to 1,023. All three are zero when a burst starts. Before symbol m, for m
>= 3, the timing error of symbol m - 3 is applied::

    Acc = limit( Acc - rnd(e_t[m-3], timing_kt), -1,024, 1,023 )

Before symbol 4, P is set to the acquired phase P_0 (below) and F stays 0.
Before symbol m, for m >= 7, the carrier error of symbol m - 3 is applied, to F
first, so that P adds the new F::

    F   = sat16( F + rnd(e_c[m-3], carrier_kf) )
    P   = ( P + F + rnd(e_c[m-3], carrier_kp) ) mod 65,536

The carrier errors of symbols 0 to 3 are never applied, because those symbols
are de-rotated at phase 0 and their errors measure the phase that P_0 has
already taken out. Each symbol then uses tau_m = Acc >> 8 and theta_m = P >> 6.
Symbols 0 to 2 use the starting state, and symbols 0 to 3 use theta = 0.

So the corrections from symbol k apply to the whole of symbol k + 3. The
requirement is that a correction reaches every chip that enters 12 cycles or
more after symbol k's last chip, which is three symbols at four chips a cycle.
The timing correction must be in the interpolator when symbol k + 3's first
chips enter, 9 cycles after symbol k's last chip, and the carrier correction in
the NCO when symbol k + 3 is de-rotated, after its last chip. The whole
despreader (window, interpolation, despread, NCO and loops) freezes as one
while its next word is missing and counts in chips, so a stall delays a
correction without changing any value.

The despreader has no prefetch queue. It requests one word a cycle, which is
also the rate at which the core takes them, so a queue in front of the core
would never fill, and a denied read costs the core one cycle at any queue depth.
The core takes every word from the arbiter's read register in the cycle it
arrives. The re-estimation does keep a queue, because it also waits for
re-encoded bits. Its queue has two words and a bypass, and it holds every word
in flight, so the re-estimation reads a word every other cycle and takes about
1,290 cycles a burst.

Phase acquisition
~~~~~~~~~~~~~~~~~

The search is non-coherent, so a burst arrives with any carrier phase. A loop
that starts at phase 0 pulls in only part of that range within the preamble,
and a burst beyond it comes out rotated by a quarter or half turn, with a
failed CRC. The despreader therefore measures the phase of the first two
preamble symbols and starts the NCO there.

With S_0 and S_1 the on-time despread values of symbols 0 and 1 (before
de-rotation), the known symbol (+1, +1) is taken out by a multiply with (1 - j)::

    a = (S_0.I + S_1.I) + (S_0.Q + S_1.Q)
    b = (S_0.Q + S_1.Q) - (S_0.I + S_1.I)

The angle of (a, b) is found in 1/65,536 of a turn by a vectoring CORDIC of
eight steps. First, if a < 0, both a and b are negated and z = 32,768,
otherwise z = 0. Then for i = 0 to 7::

    if b >= 0:  a, b, z = a + (b >> i), b - (a >> i), z + T_i
    else:       a, b, z = a - (b >> i), b + (a >> i), z - T_i

with the floor shifts taken on the values before the step and T = 8,192,
4,836, 2,555, 1,297, 651, 326, 163 and 81 (atan(2^-i) in 1/65,536 of a turn,
rounded). P_0 = z mod 65,536. The values fit 18 bits signed, and the result is
within about half a degree of the true angle. For example, a clean burst of
amplitude A received rotated by 90 degrees gives S_0 + S_1 = 32A(-1 + j), so a
= 0 and b = 64A, and P_0 = 16,311 (theta = 254, a quarter turn less 0.4
degree).

P_0 must be in the NCO when symbol 4 is de-rotated, after its last chip, which
is 12 cycles after symbol 1's last chip, the same latency as a loop correction.

Hand-over to the canceller
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each burst the despreader records tau_g, the timing offset of the last
symbol of each 32-symbol segment g (symbols 32g to 32g + 31, g = 0 to 4). The
carrier state that the canceller needs is the complex gain of each segment,
which it re-estimates from the window itself, so no NCO state is handed over.

Cancellation
------------

Re-estimation
~~~~~~~~~~~~~

Once a burst's re-encoded packet is queued with a good CRC, the canceller
re-estimates one complex gain per segment. The symbols D_m are (+1, +1) for the
preamble and the re-encoded bits for the data (bit 0 as +1). For each symbol of
segment g, S_m is the on-time despread value at the segment's tau_g, computed
exactly as in the despreader, and::

    G.I = sum over the 32 symbols of D.I * S.I + D.Q * S.Q
    G.Q = sum over the 32 symbols of D.I * S.Q - D.Q * S.I
    H_g = ( sat8(rnd(G.I, 10)), sat8(rnd(G.Q, 10)) )

For a clean burst of amplitude A on each component, S = 16A(1 + j) for the
preamble, so G = 1,024A and H is the chip amplitude A.

Replica and subtraction
~~~~~~~~~~~~~~~~~~~~~~~

The replica of chip k (symbol m = k >> 4, segment g = k >> 9, chip value c as
in the despreader) is::

    v.I = D.I * H_g.I - D.Q * H_g.Q
    v.Q = D.I * H_g.Q + D.Q * H_g.I
    r_k = c * v                         (10 bits)

The timing loop centres chip k on its on-time position 4L + 8k + tau, with the
early and late taps half a chip either side, so the chip covers the positions
from half a chip before that point to half a chip after it. Sample n of the
window (offset) takes its timing from segment g(n) = limit((n - L) >> 10, 0, 4),
falls in chip k(n) = (4(n - L) - tau_g(n) + 4) >> 3, and is replaced by::

    s[n] = ( sat8(s[n].I - r_k.I), sat8(s[n].Q - r_k.Q) )   when 0 <= k(n) <= 2,559

Samples whose k(n) lies outside the burst are written back unchanged. The
subtraction reads words (L - 2) >> 3 to (L + 5,119) >> 3 of the window, eight
samples a cycle, and writes each back d cycles later. Bursts are subtracted in
tag order, each against the window as the bursts before it left it.

Loop sequencer
--------------

Window
~~~~~~

When a window becomes ready and the sequencer is idle, it starts the window.
The decoded-lag list moves on: lags of the previous window are dropped, lags of
the current window become previous ones less A, and the current part starts
empty. The list has no limit on its number of lags, because it is a map with
one bit for each position (Rank) in 128 words of the soft RAM that the soft
buffer leaves free. At a window start the sequencer clears every word of the
map except the seven that hold the new window's lags from 5,464 up to at least
5,855, in 121 cycles. After a reset or a skip it clears all 128 words, and so
it does at a window start that comes while the last start's clear still runs,
because the window before was then cut in its first search and listed
nothing. The kept words hold every previous lag that can suppress a peak,
those from 10,934 (5,470 in the new window, two samples from the first
accepted lag) to 11,256. A previous lag below them stands below 5,470 in the
new window, where it suppresses no accepted lag, so dropping it changes
nothing. A subtracted burst sets its bit by a read and a write. The
rank reads one word at the start of each pass and one each time the lags cross
into the next word, and the RAM holds the word on its output in between. A
pass takes at least 128 cycles, so the clear is over before the rank's first
read, and nothing else uses the RAM during a search.

Windows are numbered from 0 after reset, one number for each window-ready, and
the sequencer keeps the number of the last window that it started or reported
(all ones after reset). A window can still be waiting to start when the next
one becomes ready, because the sequencer first empties the soft buffer and
sends the status packet of the window before, which takes long while the
decoder holds soft_tready low. The waiting window is then skipped. When the
sequencer is idle with a window waiting and the newest ready window is not the
one after the kept number, the window after the kept number was skipped. The
sequencer sends its status packet at once, without a search, and returns to
idle. It repeats this for each skipped window in number order and then starts
the newest window as usual, so every window gets exactly one status packet, in
window order. A skipped window's packet carries the overrun flag and no counts
of its own (Huesca-SICD interface, section Soft-decision stream).

For example, the decoder holds soft_tready low during window 0, window 1
becomes ready and overruns it, and window 2 becomes ready while window 0's
status packet is still waiting. Once that packet is taken, the sequencer sends
window 1's packet and then starts window 2. A skip takes only the few cycles of
a status packet. It moves neither the window base nor the list base, leaves the
active configuration as it is, starts no search and empties the decoded-lag
list (Rank). A lag of window 0 lies 2A back in window 2, but the list base
has moved by A only, so without that a lag L of window 0 between 10,934 and
11,256 would hide a new burst of window 2 at L less A.

Iteration
~~~~~~~~~

An iteration is a search, then the despread of each accepted peak in rank order,
then the subtraction of every burst with a good CRC in tag order.

1. Search. The rank gives up to eight peaks, none of them within two samples
   of a listed lag. If it gives none, the window ends.
2. Tags. The iteration's epoch counter (5 bits, counting every iteration since
   reset) advances, and the remaining peaks get tags {epoch, index} with index 0
   upwards in rank order. The tags are issued no sooner than 23,334 cycles
   after those of the iteration before, so that an epoch comes back only after
   the decoder's bound on its answers (Huesca-SICD interface, section
   Re-encoded stream). At 32 engines a search takes 24,087 cycles or more, so
   this never delays the tags.
3. Despread. Each peak is despread into a free half of the soft buffer. When
   both halves hold unsent bursts, the next despread waits. It never starts a
   burst that it cannot finish.
4. Re-estimation. A tag whose packet arrives with a good CRC is re-estimated as
   soon as it is queued, during later despreads, since both only read the
   window. Re-estimations run one at a time in the order the packets completed.
5. Decoder wait. The decoder time-out starts in the cycle after the last beat of
   the iteration's last soft packet is accepted. Only the iteration's own soft
   packets count, so a beat of the window before that leaves the port after the
   tags were issued starts nothing. Subtraction starts once every
   despread has finished, every queued packet has been re-estimated, and either
   every tag has returned or decoder_timeout cycles have passed. A tag that has
   not returned then is skipped and counted, and a packet that arrives later is
   stale.
6. Subtraction, in tag order, of every re-estimated burst. Its write pipeline
   drains before the next burst's first read and before the iteration is done,
   because two bursts can share words. Each subtracted burst's lag enters the
   list.

So every despread and every re-estimate of an iteration sees the window as it
was before that iteration's subtractions, and the result does not depend on
arbitration order or decoder timing.

The window ends when the search gives no peak, when the iteration limit
is reached, or after an iteration that subtracted nothing, since the next search
would find the same peaks. The sequencer then sends one status packet, after
every soft packet of the window.

Busy cycles
~~~~~~~~~~~

The limit of 5,000 cycles applies to the busy cycles of one burst: the cycles of
its despread, its re-estimation and its subtraction, stalls included, but not the
decoder's round trip or the wait for the other bursts of its iteration. The
despread and the subtraction each take 640 cycles plus their pipelines, and the
re-estimation about 1,290, because it reads a word every other cycle, so a burst
without stalls has about 2,600 busy cycles. An iteration of eight bursts takes
about 24,000 cycles of search, 8 x 1,950 of despread and re-estimation partly
overlapped, and 8 x 650 of subtraction, plus the decoder's round trip, about
40,700 cycles in all with a decoder that answers 300 cycles after each packet.
Eight such iterations fit in the 364,000-cycle window budget (ten in release
1.0, whose re-estimation read a word a cycle).

Overrun
~~~~~~~

If the next window becomes ready before the current one has ended, the sequencer
ends the current window at once. A despread in progress closes its soft packet
with the abort flag, a re-estimation stops, a subtraction stops at the next word
after draining its write pipeline, and the status packet reports the overrun.
A subtraction stopped this way is not counted in bursts subtracted, and its lag
does not enter the decoded-lag list.
The new window then starts as usual, after any windows that became ready in the
meantime have been reported as skipped (Window). The writer would otherwise
overwrite samples that the canceller is still changing.

Units and pipelines
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Stream receiver
     - smp_rx
     - takes sample and configuration beats, packs two sample beats into a word,
       counts the window fill and raises window-ready every A samples once W
       have arrived
   * - Configuration
     - cfg_regs
     - shadow and active sets, complete flag, length errors
   * - Bank arbiter
     - bank_arb
     - per bank, the writer first and the rest round-robin, one registered stall
       bit per client
   * - Window banks
     - win_bank x 8
     - wrappers of fakeram_256x128
   * - Correlator feed
     - corr_feed
     - pass addresses, bank read pipeline, seven-chip broadcast, code delay line
   * - Lag engines
     - corr_engine x ENGINES
     - one lag a pass, four chips a cycle, one squarer
   * - Rank
     - corr_rank
     - threshold, comparison with the neighbours and the decoded-lag list,
       eight strongest
   * - Despreader and tracker
     - desp_*
     - bank reads, interpolation, despread, NCO, loops, soft quantizer
   * - Soft buffer
     - soft_buf, soft_ram
     - two halves of 128 words, one burst each
   * - Decoded-lag map
     - list_map
     - clear at a window start, a subtracted burst's bit, the rank's reads, in
       the soft RAM's free words
   * - Output stream
     - out_stream
     - soft-decision and status packets, two-entry skid buffer
   * - Re-encoded queue
     - renc_rx, renc_ram
     - eight 32-word slots, tag checks
   * - Canceller
     - canc_*
     - re-estimation, replica, read-modify-write subtraction
   * - Loop sequencer
     - seq_ctrl
     - iterations, tags, decoded-lag list, limits, time-out, status

Bank access
~~~~~~~~~~~

The banks have one port, and read data is valid in the cycle after the read.
Since the macros' clocks are gated (see Power), a macro holds its output
until its next access, and no reader relies on it later than that. Each client
presents next cycle's bank request a cycle early. The arbiter decides per bank,
registers the grant and one stall bit per client, and the stall freezes the
client in the cycle its bank is denied. The writer always wins its bank, and the
correlator, the despreader, the re-estimation reads and the subtraction share
the rest round-robin. Every SRAM read is captured in the cycle after it into a
skid register whether or not the client is stalled, and the client's pipeline
takes the word from there when it resumes. A denied write keeps its address and
data until it is granted.

The correlator, the despreader and the subtraction share one skid register,
which the arbiter grants like a ninth bank. They never read at the same time,
because a despread follows its search and the subtraction follows the last
despread of its iteration. The re-estimation reads during despreads, so it has
a skid register of its own. The writer and the subtraction's writes share one
write-data register in the same way.

The subtraction is one client that needs its read bank and its write bank in
the same cycle, and is granted only when both are free. It reads word w and
writes it back d cycles later, when the read stream is on word w + d, so d must
not be a multiple of eight, and one stall bit freezes both streams, so d never
drifts. In the RTL d is 4. A word is subtracted three steps after its read, and
it waits for that step in a two-word queue. A stall leaves at most two granted
reads waiting, because the denied step's own read has not been granted. The
subtraction also pauses when the re-encoded decisions for its next word are
missing, which would land a third word, so it relies on those decisions being
fetched about 64 words ahead. During a subtraction the queue RAM takes at most
the eight data words of one late packet, so such a pause never comes while
reads are in flight, and an assertion in the subtraction checks that.

The registered stall must reach every engine, the code delay line and the bank
read pipeline in the next cycle, with no multicycle exception. It drives the
engines' clock-gate enables, so its fanout is about one pin an engine rather than
every accumulator bit.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - u_bank0 to u_bank7
     - fakeram_256x128
     - 16.72 x 84.0
     - window, word-interleaved
   * - u_soft_ram
     - fakeram_256x64
     - 16.72 x 42.0
     - soft decisions, two bursts, decoded-lag map
   * - u_renc_ram
     - fakeram7_256x32
     - 8.36 x 42.0
     - re-encoded queue, eight bursts

The SRAMs have a typical-only Liberty view (0.218 ns clock to output, 0.05 ns
setup and hold) and all pins on the west edge in M4. Figures that rest on these
views are estimates. The kit's simulation models OR a write into the old word,
so the project keeps its own models of the three macros (tb/models), which
replace the word on a write, give the old word on a read during a write, and
give X after an idle cycle. With the clock gates a macro sees no edge in an
idle cycle, so its model keeps the word instead. The banks' words pass the
arbiter only in the cycle after their read, and the readers of the soft and
queue RAMs assert that they take a word only then. Every simulation names
them.

Clocking, reset and test
------------------------

There is one clock, clk, which enters on the south edge. Every enable group of
more than a few flops is clock-gated through the clock_gate wrapper, whose ICG
cell takes scan_en as its test enable. The four engines of one code tap share
their control, so they share their gates. Groups under about 16 flops load
through an enable instead. Each SRAM is clocked through a gate of its own,
enabled by its chip enable, and the gate hangs on the register tree early
enough that the SRAM's 50 ps hold is met with few buffers. The search stands
behind one more gate between searches (see Power).

rst_n is asynchronous at the pin and is sampled by sync_2ff, two scan flops with
no reset of their own, because ASAP7 scan flops have no asynchronous reset.
Every other register uses the synchronized reset synchronously. Each clock
gate's enable is its function enable or the reset, so gated registers see the
reset edges. The SRAMs' gates and the gates of the arbiter's row addresses,
write data and read registers have no reset term, because they clock macros
and registers without a reset, and ``bank_ce`` is cleared by the reset. Reset clears all control state (datapath registers that are always
written before they are read need none) and restarts the window fill, so the
first window after reset is processed only after W new samples.

A reset of the clock domain is a reset of the whole block, since there is one
domain. The ports close (smp_tready, renc_tready and soft_tvalid low) at least
one cycle before the logic enters reset and open no earlier than one cycle after
it leaves, so no port accepts or offers a transfer while the logic behind it is
in reset.

Every functional flop is on one of 16 scan chains (scan_in[15:0] to
scan_out[15:0], scan_en), balanced by length and stitched by location after a
first global placement (see Scan chains). The free spare flops, whose clocks are
tied low and which hold no state, are on no chain. A spare flop that a
metal-only ECO takes becomes functional and joins a chain (see Spare cells). The RTL carries the scan ports and ties scan_out
low. Shift runs at 100 MHz.

Floorplan
---------

The die is a rectangle 1.5 times as wide as it is tall, with samples entering on
the west and the decoder on the east. The ten SRAMs stand along the north and
east edges, and the logic fills the south.

::

                                  north
    +--------------------------------------------------------------+
    |ch|B0 B1|ch|B2 B3|ch|B4 B5|ch|B6 B7|ch|                         |
    |  |     |  |     |  |     |  |     |  |   despreader            |
    |  bank arbiter, read muxes, write muxes  |   canceller  soft RAM |
    |-----------------------------------------+              renc RAM |
   W|  rx, cfg  |  lag engine array,           |   sequencer, rank,   |E
    |           |  code delay line through it  |   output stream      |
    +--------------------------------------------------------------+
                    south: clk, rst_n, scan_en, scan_in, scan_out

The eight banks sit in one row along the north edge in back-to-back pairs (even
banks R0 with pins west, odd banks MY with pins east), so that two banks share
each pin channel. The arbiter and the read and write muxes sit under the row.
The lag engines fill the west and middle under the banks, in a grid whose rows
follow the code delay line. The despreader and canceller take the east half
under the banks. The soft and re-encoded SRAMs stand on the east edge with their
pins facing the logic.

Outline
~~~~~~~

The outline was fixed again at the release 1.1 RTL freeze (commit 2e55852)
from that netlist's scan-inserted cell area, which counts every flop at the
size of the scan flop that replaces it. The core must hold the cells and the
SRAMs at 56% utilization::

    (8,453.2 um2 of cells + 12,289.2 um2 of SRAMs) / 0.56 = 37,040 um2

The core is cut into rows of 0.270 um and sites of 0.054 um, with a margin of
six rows and thirty sites (1.62 um on every side) to the die edge. The die,
not the core, is 1.5 times as wide as it is tall. With 581 rows the core is
156.870 um tall and the die 160.110 um, so the die is 240.165 um wide and the
core 236.925 um, which rounds up to 4,388 sites (236.952 um). The core then
has 37,170.7 um2, and 580 rows would not hold the area. ``flow/outline.py``
makes this derivation from the cell area. Release 1.0 was fixed the same way
from 9,225.6 um2 of cells at 244.242 x 162.810 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 240.192 x 160.110 um (38,457 um2)
     - release 1.1 RTL freeze
   * - Core
     - 236.952 x 156.870 um, 581 rows of 4,388 sites (37,170.7 um2)
     - release 1.1 RTL freeze
   * - Utilization at freeze
     - 55.8% (8,453.2 um2 of cells)
     - RTL freeze synthesis

The placed utilization is higher than the synthesized one because of the clock
tree, the repair buffers and the hold buffers (see Clock tree).

SRAMs and channels
~~~~~~~~~~~~~~~~~~

The bank row is pushed against the top of the core. The width left beside the
eight banks and the soft RAM, 236.952 - 9 x 16.72 = 86.472 um, is shared by
four full pin channels and a west channel 60% as wide, because the west channel
serves bank 0 alone. That makes 86.472 / 4.6 = 18.798 um for a full channel and
11.279 um for the west one. Each even bank starts on a site, and each odd bank
abuts its even neighbour exactly, because a gap of a fraction of a site leaves
their M4 shapes closer than the spacing rule allows. The channel east of bank
7 also serves the soft RAM's pins.

The soft RAM stands in the north-east corner. The re-encoded queue RAM stands
below it on the east edge, on the first row boundary at least 8.64 um lower (8.88 um). Both face west.

.. list-table:: SRAM placement (routes 9 and 10, floorplan step)
   :header-rows: 1

   * - Instance
     - Macro
     - Origin (um)
     - Orientation
   * - u_bank0.u_mem
     - fakeram_256x128
     - 12.906, 74.496
     - R0
   * - u_bank1.u_mem
     - fakeram_256x128
     - 29.626, 74.496
     - MY
   * - u_bank2.u_mem
     - fakeram_256x128
     - 65.124, 74.496
     - R0
   * - u_bank3.u_mem
     - fakeram_256x128
     - 81.844, 74.496
     - MY
   * - u_bank4.u_mem
     - fakeram_256x128
     - 117.342, 74.496
     - R0
   * - u_bank5.u_mem
     - fakeram_256x128
     - 134.062, 74.496
     - MY
   * - u_bank6.u_mem
     - fakeram_256x128
     - 169.560, 74.496
     - R0
   * - u_bank7.u_mem
     - fakeram_256x128
     - 186.280, 74.496
     - MY
   * - u_soft_ram.u_mem
     - fakeram_256x64
     - 221.852, 116.496
     - R0
   * - u_renc_ram.u_mem
     - fakeram7_256x32
     - 230.212, 65.616
     - R0

As placed, the west channel is 11.286 um wide, the three inner channels
18.778 um and the channel between bank 7 and the soft RAM 18.852 um. The
halos leave 16.618 um of rows in an inner channel.

Keep-outs and pins
~~~~~~~~~~~~~~~~~~

Every SRAM has a halo of 1.08 um (four rows), which keeps cells off its pins
and supply stripes. The rows are cut at the halos, and tap cells stand every
25 um with end caps at every cut. The mouth of each channel gets a soft
placement blockage, from 8 um below the bank row to 4 um into it, so that global
placement leaves room there for the wires to the bank pins. A sixth blockage
of the same size stands at the west face of the re-encoded queue RAM. Signals
are routed on M2 to M7 and the clock on M4 to M7. Nothing but the power grid
uses M8 and M9.

Pins sit on M4 on the west and east edges and on M5 on the south edge, at
least two tracks apart and 4 um clear of the corners. The stream ports stay
below the SRAMs: the sample ports below the bank row and the decoder ports
below the re-encoded queue RAM, each at least 4 um clear of it. clk stands
within 2 um of the middle of the south edge, and the two ports of scan chain i
within 3 um of the middle of the i-th sixteenth of the core, counted from the
west. Each pin's position is in the integration notes (Huesca-SICD integration
notes, section Outline and pins).

Spare cells
~~~~~~~~~~~

From release 1.3 the block carries spare cells, so that a small fix found
after masks changes metal only. The spares stand in clusters of 20 cells on a
grid over the standard-cell area. A fix takes the nearest free spares of the
kinds it needs, cuts their inputs free of the cluster's tie cell and joins
them to the logic in metal.

The mix follows what a fix of this design is made of. ECO 1 (release 1.2,
design review R25) is the one fix on record. Its 456 built cells were 159
inverters, 82 AO32 (a register that keeps its value or takes a new one), 33
AOI21, 31 AND2, 21 OR2, 16 AO21, 13 XNOR2 (window-number compares) and 10
each of OR3 and NOR2, with 81 cells of 20 other kinds. A cluster holds these
kinds roughly in that order, four inverters and two AO32 first, with one
two-input NAND and NOR from which any missing function can be built, a 2:1
mux (AOI22), one strong buffer for a long net or a repair, a scan flop for a
fix that needs state, and a clock gate that no ECO stage takes yet. Every spare is LVT, since SLVT is
capped and a fix has the LVT cells' delays to spend.

.. list-table:: One spare cluster (``flow/spares.tcl``)
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - INVx1
     - 4
     - inversions, the most common cell of ECO 1
   * - AO32x1
     - 2
     - a register's hold-or-load term
   * - AOI21x1, OAI21x1, AO21x1
     - 1 each
     - set and clear terms
   * - AND2x2, OR2x2
     - 1 each
     - enables and flags
   * - NAND2x1, NOR2x1
     - 1 each
     - any other function
   * - AOI22x1
     - 1
     - 2:1 mux
   * - XNOR2x2
     - 1
     - compares and counters
   * - BUFx4
     - 1
     - a long net, a slew or hold repair
   * - SDFHx1
     - 1
     - a new state bit
   * - ICGx1
     - 1
     - none yet: a fix with new gated state is a functional ECO, and the gate
       stays tied low for a later ECO stage that can take it
   * - TIEHIx1
     - 1
     - a constant one for a fix
   * - TIELOx1
     - 1
     - holds every other input of the cluster, and its tie net gives a
       constant zero for a fix without the cell being taken

A cluster is 2.20 um2 in two rows of at most 4.21 um. Its cells abut in the
order of the rows in ``flow/spares.tcl``, so the tie net stays within the
cluster.

What a fix can use
^^^^^^^^^^^^^^^^^^

Within the reach of any point of the logic there are two to four clusters,
so a metal fix near one place has about 32 to 64 gates, 4 to 8 AO32 and two
to four flops to draw on. That covers a fix of a few state
bits and their next-state logic, such as a wrong compare, a missing enable or
an added flag. A fix of ECO 1's size (82 AO32 near the sequencer, with
resized cells to meet timing) cannot be made in metal. It is made as ECO 1
was, as a functional ECO with new cells placed in the base layers.

Reach
^^^^^

The clusters must stand close enough that a fix still meets 1.0 GHz. We allow
a fix 100 ps of a path: on route 9, 12,104 of the 12,682 register inputs
(95.4%) have at least that much setup slack at SS after the 30 ps uncertainty
and the 5% derates. ``doc/spare_reach.tcl`` times a fix cut into a net between
an INVx1 driver and an INVx1 load at SS, with 40 ps input slew and the 5% late
derate. The detour adds wire of the given length to the driver's net and to
the fix's output net, at the flow's 0.173 fF/um. The wire's resistance, at
32.3 ohm/um, adds under 2 ps a net at these lengths and is left out.

.. list-table:: Cost of a fix at SS (``doc/spare_reach.tcl``)
   :header-rows: 1

   * - Gate levels
     - 0 um
     - 10 um
     - 15 um
     - 20 um
     - 25 um
     - 30 um
   * - One (NAND2x1)
     - 16.1 ps
     - 42.4 ps
     - 54.1 ps
     - 65.2 ps
     - 76.4 ps
     - 87.7 ps
   * - Two (NAND2x1, AOI21x1)
     - 32.9 ps
     - 56.9 ps
     - 67.4 ps
     - 77.2 ps
     - 86.6 ps
     - 95.9 ps
   * - Three (NAND2x1, AOI21x1, INVx1)
     - 41.5 ps
     - 68.4 ps
     - 80.1 ps
     - 90.9 ps
     - 101.5 ps
     - 112.1 ps

The reach is the longest distance at which a fix of three gate levels stays
within 100 ps, which is 20 um. It is measured as the Manhattan distance
between a cell's centre and a cluster's centre.

Route 11 spends slack on leakage (see Power), so fewer paths keep the 100 ps.
Its sign-off at SS gives 10,942 of its 12,226 register inputs (89.5%) at least
100 ps, and 409 endpoints under 41.5 ps, the cost of a three-level fix at no
distance at all (design review R64). A fix in the cone of such an endpoint is
made as a functional ECO, and the metal-only stage's timing step says which
by failing. The grid and the reach stay as planned.

On a square grid of pitch p, the point farthest from every grid node is a
corner of the square, at a Manhattan distance of p from the nearest node. A
pitch of 18 um leaves 2 um of the reach for clusters that had to move off
their node. The floorplan check measures the farthest functional cell on the
layout, and route 10's figure is in its run record.

Placement
^^^^^^^^^

The spare stage runs after the first global placement and the scan stitch,
and before the last global placement. The clusters are then fixed when the
placer makes its final pass, so the logic is placed round them instead of
being pushed aside by the legalizer. The stitch, which takes every scan flop
of the database, has already run, so the spare flops join no chain, and the
clock tree and every repair step come later and find them fixed.

For every 18 um square of the core, the stage aims a cluster at the square's
middle. It finds the standard-cell area by query: the rows, which the
floorplan cut at the SRAM halos, less the tap cells and the soft blockages at
the channel mouths, which the wires to the bank pins need. A cluster whose
aim falls on an SRAM, a halo or a blockage takes the nearest place where both
of its rows are free, and a cluster that lands within 9 um of one already
placed is dropped. Squares over the bank row therefore put their clusters at
the two sides of each channel.

Electrical state
^^^^^^^^^^^^^^^^

Every input of a cluster, the flop's clock, data, scan input and scan enable
and the clock gate's clock, enable and test enable included, is tied to the
cluster's TIELO cell. No input floats, and none is on a rail, since a rail
cannot be cut free in metal. Every other output is open. The spare flop is
therefore on no chain and no clock net, and it holds no state that a test
could observe. The spare cells are named ``spare_<cluster>_<kind>`` (for
example ``spare_c07_nand2``), and the tie net ``spare_<cluster>_low``.
They are fixed and marked don't-touch, so repair, resizing, buffer removal
and the removal of cells without loads leave them alone, and the tie nets are
don't-touch as well. The spare stage records each cell's place, master and
orientation, and the floorplan check compares the routed layout with that
record.

Counting
^^^^^^^^

The flow reports placed functional cells and spare cells as separate
figures. The SLVT share is given over all cells, spares included, and over
the functional cells alone, and both must stay within the cap. The
utilization at the freeze counts the synthesized cells and the SRAMs, as the
outline was fixed, and the spares' area is given beside it as the share of
the core that they add.

Use by the next ECO
^^^^^^^^^^^^^^^^^^^

A metal-only ECO starts, as ECO 1 did, from the changed RTL synthesized as
the flow does and from the changed points found by function
(``flow/eco_cones.py``). The new cones are then mapped onto the spare kinds
only, within the spares that the reach offers. The edit keeps to these rules:

- Each new cell takes the nearest free spare of its kind to the mean of its
  loads and of the existing cells that drive its inputs. The edit clears the spare's don't-touch mark, cuts its inputs from the tie
  net, joins them to the logic and joins its output to its loads.
- A used spare keeps its name, because the sign-off's frozen figures count a
  renamed cell as one removed and one added. The ECO writes a list of used
  spares that names what each one became: the new register's RTL name for a
  flop, the cone cell's name for a gate. The floorplan check, the scan shift
  check and the layout targets read that list to count a used spare as a
  functional cell, and the floorplan check holds each used spare to the place
  that the spare stage recorded. Equivalence pairs the new register with the
  RTL by its function, so the spare name does not hinder it.
- The cone step counts the free spares of each kind within the reach of the
  changed points and of the cells that drive the cones. A kind that the
  mapping needs more of is left out and the cones are mapped again, so that
  NAND2 and NOR2 build the missing function.
- A constant zero joins the tie net of the cluster nearest the pin that
  reads it, and a constant one takes a spare TIEHIx1.
- A cell that the fix frees stays where it is, with its inputs tied to the
  nearest spare tie net. It is only tied off: a later ECO takes spares by
  their names alone and is not offered it. No cell is removed, resized or
  moved, and no repair runs beyond the spare buffers.
- A new state bit takes a spare flop. Its clock input is joined to the tree
  leaf of the flops beside it, and it goes on a chain behind a flop of the
  same leaf, on a chain no longer than the shortest one plus one, so that the
  chains stay within two flops of each other and the shift hold check sees
  the skew of one leaf.
- The ECO stage takes no spare clock gate. A fix that needs a new clock gate,
  or a new flop under a gate that the layout lacks, is made as a functional
  ECO, and the cone step stops on it. The clock gates of the clusters stay
  tied low, kept for a later stage that can join one between a leaf and a
  new flop.
- The ECO's sign-off configuration carries a ``[frozen]`` table that keeps
  ``base_layers``, ``placement``, pins, pin order and outline.

The stage scripts of ECO 1 count every scan flop as a chain flop, remove the
cells that a change leaves without loads and repair after routing. Those
steps must change as the rules above say before they serve a metal-only ECO
(``eco/README.rst``).

Power grid
----------

The rails of the rows run on M1 and M2. Vertical M5 straps carry them up to
a horizontal M8 mesh and a vertical M9 mesh, whose straps are the block's
supply pins. M6 and M7 appear only as landings inside the via stacks. Signals
use M1 to M7. The SRAMs bring their supplies as horizontal M4 stripes, and
denser M5 straps over each SRAM cross those stripes and rise to M8.

.. list-table:: Power grid (``flow/power_grid.tcl``, routes 7 to 9)
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - horizontal
     - row rails
     - 0.018
     - every row (0.270)
   * - M5
     - vertical
     - core straps, VDD and VSS 0.408 um apart
     - 0.12
     - 5.4, from 2.7
   * - M5
     - vertical
     - SRAM straps, over each SRAM
     - 0.12
     - 3.24, from 0.81
   * - M8
     - horizontal
     - mesh, VDD and VSS 1.6 um apart
     - 1.6
     - 16.2, from 4.0
   * - M9
     - vertical
     - mesh and supply pins, VDD and VSS 1.6 um apart
     - 1.6
     - 32.4, centred on the core (from 2.64 in route 9)

The M9 pairs are as many as the core width holds, centred on the core, so
that the outermost pair of each net lies over the east and west edge columns
whatever the outline. With the offset of 8.0 um that routes 7 and 8 used, the
1.1 outline lost its east VDD strap, and route 1 of 1.1 dropped 3.07% at the
re-encoded RAM in the east column. Route 9 has eight pairs, from 4.26 um to
235.86 um of the die.

The M5 to M8 vias are cut at a pitch of 0.078 um in at most eight rows, and
the M8 to M9 vias at 0.114 um. The default cut pitch breaks the deck's cut
spacing, and a full stack under a 1.6 um M8 strap would leave M6 landings
wider than that layer allows.

The pitch of the M5 core straps is set by the static drop, which must stay
within 2% of the supply on each rail with 3 mW for each window bank and
1.5 mW for each other SRAM (estimates). In the channels and beside the small
SRAMs the rows end at a halo, so their rails are fed from one side only, and
the worst drop sits at such a row end. It grows with the length of rail
between the row end and the first strap. With straps every 10.8 um, route 5
had 10.3 um of rail at the worst row end and dropped 2.95%. A trial at 5.4 um
put the first strap 4.9 um from that row end, by the strap offsets, and
dropped 1.22% (``runs/ir_channel_straps.rst``). Both give
about 0.25% to 0.29% for each micrometre of rail fed from one side. At the
higher figure a strap every 5.4 um keeps any row end under about 1.6%, which
still leaves about 0.4% of the 2% to the chip grid.

.. list-table:: Static drop (estimate, SRAM power from the limits)
   :header-rows: 1

   * - Run
     - M5 pitch
     - Rail at the worst row end
     - Worst drop
   * - Route 5
     - 10.8 um
     - 10.3 um
     - 2.95%
   * - Trial
     - 5.4 um
     - 4.9 um, by the strap offsets
     - 1.22%
   * - Route 7
     - 5.4 um
     - not recorded (a row end in the same channel)
     - 1.28%
   * - Route 8
     - 5.4 um
     - not recorded
     - 1.26%
   * - Route 1 of 1.1, M9 offset 8.0 um
     - 5.4 um
     - not recorded; seven VDD straps on M9
     - 3.07%, at the re-encoded RAM
   * - Route 9, M9 pairs centred
     - 5.4 um
     - not recorded
     - 1.06% (at SS)

The block and the chip grid share the 2%, because their drops add. How much
route 9 leaves to the chip is worked out in the integration notes (Huesca-SICD
integration notes, section Supplies and routing over the block).

Clock tree and scan chains
--------------------------

Clock tree
~~~~~~~~~~

The tree is built after detailed placement, from a BUFx16f root buffer with
BUFx4, BUFx8 and BUFx12f buffers, to a skew bound of 30 ps and a slew of
60 ps. Its wires run on M4 to M7 and are priced at M5's resistance, where the
trunks run, since the kit's default clock wire value would make the tree
deeper than it needs to be. The gated branches are balanced against the free
ones.

The SRAM clock pins are taken off before the tree is built, because the tree
builder would otherwise give them a tree of their own, balanced apart from the
registers. The SRAMs' own gates are taken off in the same way. Afterwards each
gate is sized to ICGx3 and placed in its SRAM's pin channel, beside the clock
pin, fed from the ungated tree net that brings the SRAM's edge closest to 30 ps
(FF) before the registers' mean, of the twelve nearest nets early enough and
the six earliest trunk nets. The path through the gate and up the channel
takes about 60 ps, so leaf nets near the bank row arrive too late. The stage
stops if an SRAM's edge comes after the registers' mean at FF. The launching
flop's clock-to-output then covers part of the SRAMs' 50 ps hold, and the
paths from the arbiter into the SRAMs can spare the setup that this costs.

Right after the tree is built, clock gates whose registers feed each other
directly are hung on one tree net where that helps. The stage lists the gate
pairs by the registers that one gate's flops feed directly or through one
cell. For each pair with 32 or more, it tries moving either gate's clock
input to the other's net, and keeps a move that cuts the hold TNS at FF while
the setup WNS at SS stays at 10 ps or above. A hold check between two groups
gets credit only for the tree that they share, and with the 5% derates each
side of an unshared 150 ps costs about 15 ps, so a shared net saves hold
buffers on every register of the pair.

Hold is repaired after the tree and again at global routing, with the kit's
hold buffers (HB1xp67 to HB4xp67), which no other step may use. Repair times
the Liberty tables alone, as sign-off does, without coupling or a share on
late data, and reads the SDCs again once the wires have parasitics, so that
the port budgets count from the register nearest the mean on those wires
(``runs/clock_structure.rst``). The post-route ECO stage mends what still
misses on the extracted wires (``runs/eco_stage.rst``).

.. list-table:: Clock tree (route 10)
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Flops
     - 12,250 functional flops (spare flops are not clocked)
     - route 10
   * - Clock tree buffers
     - 552 built by the tree, and one BUFx4 for each SRAM
     - route 10, clock tree stage
   * - Insertion delay at SS, clk to the registers' mean
     - 239.5 ps
     - route 10, sign-off
   * - Skew at SS, all registers and port registers
     - 50.2 ps and 25.2 ps
     - route 10, sign-off
   * - Hold buffers
     - 577 (576 behind the tree, one in the ECO stage)
     - route 10

The hold misses that remain behind the tree (210 endpoints before repair in
route 10, 166 in route 9) are led by the ``renc_tdata`` inputs, and in some
layouts by the arbiter's read word into the re-estimation's queue. After the shared branches, the step tries an
earlier tree net for each gate that launches one of the 20 worst setup paths
and keeps a move only if it raises the setup WNS by 1 ps without losing hold
TNS (``runs/clock_structure.rst``). No move was kept on the layouts of 1.1.

Scan chains
~~~~~~~~~~~

Each flop is swapped for its scan twin (SDFHx1 to SDFHx3, which like the
original flop has only an inverted output) right after the power grid. The
chains are stitched after a first global placement. The core is cut into 16
upright stripes holding equal numbers of flops. Chain i takes the i-th stripe
from the west, climbs its west half and comes down its east half, so that both
ends lie near the south edge where its ports are. The two flops of the reset
synchronizer stay together on one chain, first stage first.

After the clock tree the chains are stitched again within each chain, by
nearest neighbour from the scan input, where a step to another leaf of the tree
costs as much as 20 um of wire. Flops on one leaf then follow one another, and
the hold check on each scan input sees the skew of one leaf instead of that
between two branches (``runs/clock_tree_hold.rst``). scan_en reaches its loads
through a tree of BUFx4 buffers with 48 loads on each leaf buffer.

.. list-table:: Scan chains (route 10)
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 16
   * - Flops on chains
     - 12,250, every functional flop of the block (the free spare flops
       are on no chain)
   * - Chain length
     - 765 to 767 flops
   * - scan_en tree
     - 2 levels, 268 buffers
   * - Shift
     - 100 MHz, 767 cycles for one load

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Period
     - 1,000 ps at SS, 0.63 V, 100 C, with 30 ps setup uncertainty and 5% OCV;
       hold at FF with 8 ps uncertainty
   * - smp_*
     - 400 ps outside, min 0, against the mean clock arrival
   * - soft_*, renc_*
     - 500 ps outside, min 0
   * - Inputs and outputs
     - every output from a flop and every input to a flop first, except
       soft_tready, which steers the output register's load enable in the same
       cycle
   * - Vt
     - LVT unrestricted, SLVT at most 32% of cells, RVT where setup slack
       allows (see Power)
   * - Burst
     - at most 5,000 busy cycles (FIGURE burst_cycles)
   * - Window
     - all iterations of a window within 364,000 cycles from window-ready
       (FIGURE window_cycles)

Area recovery
-------------

Release 1.0 placed 56,220 cells (9,920 um2) against the estimate of about
50,000, with ENGINES already at 32. The release 1.1 aims at about 50,000 placed
cells, about 11% less cell area, with the function at the ports, the stall path
and every timing, power and test target held. The SRAMs, ENGINES and the
function are not touched. The savings below are planned from the area record
of release 1.0 (tables Cells by unit and Cells that layout added, by kind),
largest first.

.. list-table::
   :header-rows: 1

   * - Saving
     - What changes
     - Expected
   * - Flip-flops of the register queues
     - The despreader's prefetch queue holds 8 words of 128 bits (1,024
       flip-flops). With the bypass that the re-estimation already uses, an
       empty queue hands the arriving word to the core, and four entries keep
       up with one word a cycle. The subtraction's held write word and read
       queue (640 flip-flops) are checked the same way.
     - 512 to 768 flip-flops, 1,000 to 1,400 cells
   * - Placement buffers
     - The first global placement keeps the buffers of its own repair passes
       (2,017 cells). Placement runs with that repair virtual, and the repair
       after detailed placement, which times every net, buffers only what
       slew, capacitance and setup then need.
     - up to 1,500 cells
   * - Configuration sets
     - The preamble code is held twice (1,024 flip-flops), once as written and
       once as used. Two banks with a select bit that flips at window-ready,
       only after a complete packet, give the readers the same code at every
       cycle with one register less per bit.
     - 512 flip-flops, net 300 to 500 cells after the select muxes
   * - Widths and duplicates
     - Registers wider than the values that the arithmetic above lets them
       hold, copies of one word, and pipeline registers whose value is also
       held elsewhere, in the search, sequencer, arbiter, windows, gain store
       and streams.
     - a few hundred cells
   * - Synthesis effort
     - The synthesis runs at its highest effort but one, which takes about a
       minute more.
     - 855 cells
   * - Hold buffers
     - Fewer flip-flops on the tree need fewer hold buffers. Repair still stops
       at zero on the sign-off reading.
     - follows the flip-flops

Flip-flops that need no scan are not counted: every flip-flop stays on a
chain. A reset is kept wherever the four-state reset check needs it.

Route 9, the layout of release 1.1, places 49,821 cells with 8,798 um2 of
cell area, 11.4% and 11.3% below release 1.0 (Huesca-SICD area record of
release 1.1). The prefetch queue went altogether, since the despreader takes
one word a cycle and the queue never held more than one. The configuration
sets saved nothing: any exact scheme must hold the active set and a complete
packet that arrived after it. The widths were already at the minimum that the
arithmetic allows, and the savings of the search, sequencer, arbiter and
receiver came from copies of values held elsewhere and from the rank's list
comparison.

Power
-----

The block spends most of its time waiting for samples. A carrier of 7.5
Mchip/s brings one 64-bit beat of four samples every 266.67 cycles, so a
window advance lasts 364,266 cycles, and a window with the workload's bursts
is processed in about 92,000 of them. The workload run of the testbench
offers samples at the full input rate and measures the busiest case. The
real-rate case (``tests/cases/realrate``) fills window 0 at the full rate and
then paces every beat at the carrier's rate for window 1's whole advance and
450 beats beyond, with the workload's bursts in windows 0 and 1, so that the
block processes two windows in 491,386 cycles and waits for the rest. Both
runs give the sign-off's power on the final netlist, the workload through
``signoff/sicd.toml`` and the real rate through ``signoff/sicd_realrate.toml``.

Every figure below includes the limits' SRAM estimates, 3 mW for each window
bank and 1.5 mW for each other macro (27 mW), which the sign-off adds to the
SRAM views' own power. Both rest on typical-only SRAM views and are
estimates. The logic's power is the total less the macros'.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Route 10 (release 1.4), ``--only power`` runs on its final netlist. Parts
are split by ``runs/power_parts.py`` from the instance table. A combinational
cell counts for the unit whose registers its output reaches first.

.. list-table:: Route 10 power in mW
   :header-rows: 1

   * - Part
     - Workload, SS
     - Real rate, SS
     - Workload, TT
     - Real rate, TT
   * - Total
     - 69.05
     - 61.87
     - 71.09
     - 62.35
   * - SRAM estimates of the limits
     - 27.00
     - 27.00
     - 27.00
     - 27.00
   * - SRAM views (ten)
     - 28.43
     - 28.27
     - 28.44
     - 28.27
   * - Logic
     - 13.62
     - 6.60
     - 15.65
     - 7.08
   * - Clock tree buffers, SRAM clock buffers, clock gates
     - 2.04
     - 1.42
     - 2.54
     - 1.75
   * - Registers of the correlator engines
     - 2.77
     - 0.94
     - 3.27
     - 1.04
   * - Other registers
     - 3.10
     - 2.08
     - 3.53
     - 2.27
   * - Logic of the correlator engines
     - 3.96
     - 1.38
     - 4.55
     - 1.43
   * - Other combinational logic, hold buffers and spares
     - 1.75
     - 0.78
     - 1.76
     - 0.59
   * - Energy of the run
     - 14.52 uJ
     - 30.40 uJ
     - 14.95 uJ
     - 30.64 uJ

An SRAM view charges 1.345 pJ on every clock edge, enabled or not, so each
macro draws 2.69 mW at 1.0 GHz whatever it does. That is 26.9 mW, and it is
the one large part that the design can change. A window bank is enabled in
12.3% of the cycles of the workload run and 3.8% of the real-rate run's, the
two other macros in under 0.5%. At the real rate, 1,123 registers on the
free tree (509 of them in the arbiter) and the 116 buffers of the free tree
draw 2.2 mW of the logic's 6.6, because they see every edge while the block
waits. The registers behind the 89 clock gates are still while their unit
waits.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - What changes
     - Estimated saving, SS
     - Cost
   * - SRAM clock gates
     - Each SRAM wrapper clocks its macro through a gate enabled by the
       macro's own chip enable. For the banks that is the arbiter's
       registered ``bank_ce``, so a bank sees an edge only in a cycle that
       reads or writes it. The read word stays on the macro's output until
       the next access, where the model gave X. The gate takes the place of
       release 1.4's clock buffer beside the clock pin (see Clock tree).
     - 24.3 mW on the workload, 26.1 mW at the real rate, all of it in the
       SRAM views' clock power
     - The enable has the cycle less the gate's setup, as the chip enable
       pin has now. The gate's delay is taken in the choice of tree net,
       among the trunk nets too, and an SRAM clocked after the registers
       would need hold buffers on its inputs (design review R59). Ten cells.
   * - Arbiter registers off the free tree
     - The two read registers load only in the cycle after a read of their
       own. They loaded zero otherwise. The clients push a word only with its
       valid, but the despreader's and the re-estimation's windows also load
       the read register in their tail steps, past the burst's last sample,
       where they now take the held word instead of zero. The row addresses load only when a bank is enabled in
       the next cycle, and the write data only for a write.
     - 448 registers that see every edge at the real rate, about 0.4 mW
     - The enables of the address and write-data gates come from the
       grants, in the same cycle as ``bank_ce``. Four gates.
   * - Subtraction's held request
     - The held request of the subtraction loads only while a burst is
       active. It loaded in every cycle without a stall, so its 150 flops
       saw every edge while the canceller waited.
     - about 0.15 mW at the real rate
     - none
   * - Output register
     - The soft stream's output register loads only with a beat to send. It
       loaded a stale buffer entry under ``soft_tvalid`` low in every idle
       cycle, and now holds the last beat there instead.
     - 68 registers that saw every edge, under 0.1 mW at the real rate
     - none
   * - Threshold voltage by slack
     - After the repair at global routing, LVT cells with setup slack to
       spare take their RVT twins, which leak about 6.4 times less and have
       the same footprint. A round that leaves a path under 10 ps of setup
       at SS, loses hold or breaks a slew or load limit swaps the cells on
       it back for good. Clock cells, gates, spares, hold buffers, ties and
       the cells of the stall path (1,754 on route 11) keep their flavour, and so do XOR2
       and XNOR2, whose RVT view at FF has a timing arc that the flow does
       not read.
     - up to 0.5 mW of the logic's 0.9 mW of leakage
     - Setup slack where it is spare: route 11 signs off at +17.4 ps at SS,
       and fewer paths keep the 100 ps that a metal fix is planned with (see
       Spare cells, Reach). Hold gains.
   * - A gate for the whole search
     - Tried and set aside. The feed, the engines' gates and the rank took
       their clock from one gate, closed between searches, with an enable
       that held it open while any register of the feed or the rank still
       held part of a search. The testbench's runs passed bit-exact, but on
       the layout the free tree kept its trunk (0.97 mW at the real rate
       against 0.98 without the gate), because the other gates and free
       registers still span the die, and the search's registers and gates
       drew only 0.05 mW less. Against route 11, built the same way without
       it, the extra gate level made the insertion delay 298.6 ps at SS
       against 274.2, spread the registers' arrivals over 192 ps against
       171, and took the hold buffers from 685 to 2,035 and the flow's setup
       slack from +11.0 to +8.6 ps (``runs/power_route11.rst``).
     - 0.05 mW measured
     - one gate level more, 24 ps of insertion delay and 1,350 hold
       buffers
   * - Gates for the despreader and the canceller
     - The despreader's core already stands behind one gate while no burst
       runs. The canceller's 137 free registers are small counters and
       flags in five modules, each with its own end of activity, and would
       need a gate each. Set aside.
     - under 0.15 mW at the real rate
     - five gates and their enables
   * - Broadcast buses and operands
     - Already held. The broadcast words load on a pop, the far register
       and the code line on a step, and the engines' operands behind their
       own gate, so the buses are still while the search waits.
     - none left
     - none
   * - Port registers
     - Kept free. ``smp_tdata`` and ``renc_tdata`` load into their port
       registers every cycle, so that no port input reaches a gate enable
       within its 400 ps or 500 ps budget.
     - 96 registers, under 0.1 mW
     - none

The savings of the SRAM gates rest on the SRAM views' clock power. A real
memory's idle clock power differs, and so would the saving.

Not recovered: the limits' 27 mW of SRAM estimates, which belong to the
drop analysis and are added to every figure, the SRAM views' leakage (1.29
mW), the tree's trunk, which must reach every gate, and the processing of
each window, which the waits do not change.

Hold margin
~~~~~~~~~~~

A metal-only ECO can move the port-budget reference register and with it
the sample-port hold by about 1 ps (design review R52). The post-route ECO
stage therefore mends every end that reads under 2.5 ps on the extracted
wires, at every corner and in both modes, so that sign-off reads at least
+2 ps at FF. Route 10 had 15 such ends at FF in each mode, nine of them on
``smp_tdata``. Repair after the tree and at global routing still stops at
zero, because the estimated wires there read many more ends near zero than
the extracted ones do, and a 2.5 ps aim at those stages bought about 2,500
hold buffers on the first layout of this release (design review R60).

Known limitations
-----------------

These limits of the design were found by the model, the two reviews and the
runs. No test hides any of them.

- All bursts share one data code, so two bursts whose starts are within about
  two chips of a whole number of symbols apart despread into each other.
- One subtraction removes about 7 dB of a lone burst on average over the
  timing offsets (``model/residue.py``). The linear pulse of the channel model
  sets this limit.
- The de-rotated symbol never reaches its 13-bit saturation, since its largest
  value is 2,888.
- The tag epoch repeats after 32 iterations. Tags are issued at least 23,334
  cycles apart, so an epoch comes back only after the decoder's bound of
  700,000 cycles, but a decoder that returned a packet later than that could
  have it taken for a later burst. The interface description therefore makes
  that bound a rule for the decoder (Huesca-SICD interface, section Re-encoded
  stream). At 40 engines and more the spacing, not the search, sets the
  shortest time between two tag issues (23,334 cycles against a search of
  about 12,500 at 64 engines).
- The lags of a cancelled burst's residue still serve as neighbours in the
  rank. A weaker new burst within two samples of a stronger residue lag is
  therefore not a peak while that residue stays.
- With eight bursts in every iteration, eight iterations fit in the window
  budget (design review R26). An iteration limit of 9 or more can then
  overrun at the highest sample rate.
- One mutant of all modules and two of the control logic survive every run
  (mutants check of the corrected testbench on release 1.1's RTL, 29 of 30 and
  18 of 20 caught). None of them changes what the ports show (Huesca-SICD
  testbench, section Surviving mutants). The despread cycle count with bit 5
  inverted is caught only through one stalled despread of the decoder run.
- At power-up the ports are undefined up to and including edge F + 2, before
  the reset synchronizer has closed them (Huesca-SICD interface, section
  Reset). The chip must keep clk running from power-up, and the channelizer
  and the decoder must ignore the ports until then.
- The RTL assertions assume that the flops start from a known value or X.
  Started from random values, some of them fire on the first edge, before the
  reset has acted.
- The number of hold buffers moves with each layout of the same logic, from
  372 to 828 after the clock tree over the five layouts of release 1.3's
  work, because the tree builder balances the large gated branches against
  the free tree differently each time (``runs/signoff_route10.rst``). Route
  10 has 577 in all.
- The spares within the reach of one place carry a fix of a few state bits
  and their logic. A larger fix, such as ECO 1, needs new cells in the base
  layers (Spare cells).
- The port budgets count from the register nearest the mean clock arrival,
  so a metal ECO that adds a sink to a leaf or rewires a clock net can move
  that register and step the hold at every port by about a picosecond. ECO 2
  on route 10 moved the mean by 0.009 ps and the hold of ``smp_tdata[22]`` at
  SS from 4.1 to 3.0 ps (run record of the ECO 2 stage, section Timing). A
  step the other way can fail hold at the sample port, where a repair needs
  a spare BUFx4 for each failing bit and each cluster near the west edge
  holds one. The ECO's timing step therefore reports the reference register
  and the mean before and after.

From release 1.2, a window that becomes ready while an earlier one is still
waiting is reported as a skipped window (Window) instead of being lost, as it
was up to release 1.1 (design review R25).
