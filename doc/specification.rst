Reggiano-SIC specification
==========================

Reggiano-SIC cancels the leakage of the chip's own transmitter into a
receiving link's 80 MHz channel. It keeps a history of the transmit samples,
expanded into linear, third-order and fifth-order terms, and at each receive
symbol start it transforms the window that lines up with that symbol. For
every tone that the receiver delivers, it subtracts the sum over terms of
coupling times spectrum, after a per-tone correction of fractional timing.
On listen-only symbols it adapts the coupling by LMS.

This document fixes the arithmetic and the timing of every unit exactly, so
that the reference model (``model/``) and the RTL give the same bits. What is
seen at the ports and registers is in ``interface.rst``.

Notation
--------

All arithmetic is two's complement. ``a >>> n`` is an arithmetic shift right
(the floor of a / 2^n). ``satN(v)`` clamps v to [-2^(N-1), 2^(N-1) - 1].
``round14(v)`` is ``(v + 8192) >>> 14``. A complex value x has parts x.i and
x.q. ``bitrevN(v)`` reverses the N bits of v. Cycles are core clock cycles of
892.857 ps. ``T`` is the size parameter ``TERMS`` (2 or 3), and term t = 0, 1,
2 is the linear, third-order and fifth-order term.

Time base
---------

``tx_time`` counts 160 Msps samples (6.25 ns) modulo 2^16, so it wraps every
409.6 us. A 160 Msps sample lasts exactly 7 cycles. The history runs at
80 Msps, and its time index m (15 bits) is ``tx_time[15:1]``. An 80 Msps sample
lasts 14 cycles.

``rx_sym_time`` has 16 integer bits in 160 Msps units and 6 fractional bits.
Its window start is ``w0 = rx_sym_time[21:7]`` (an 80 Msps index), and its
fractional time ``frac = rx_sym_time[6:0]`` is in units of 1/128 of an
80 Msps sample.

Transmit input
--------------

``transmit_input`` registers ``tx_valid``, ``tx_i``, ``tx_q`` and ``tx_time``
at the port. A sample is accepted when the registered ``tx_valid`` is 1 and the
core is neither in reset nor sweeping (see Core reset). Samples come at least
7 cycles apart. An accepted sample starts a new run when it is the first one
since the core reset or since a silence clear, or when its time is not the
previous accepted time plus 1 (modulo 2^16).

A silence clear happens when 56,000 cycles (50 us) pass without an accepted
sample: exactly in the cycle in which the count of cycles since the last
accepted sample reaches 56,000. It happens once per silence.
A sample accepted in the cycle in which the count reaches 56,000 prevents
the clear, because only 55,999 cycles passed without a sample. The count runs
only after a sample has been accepted, so a core reset is never followed by a
silence clear before the first sample.

Offset oscillator
-----------------

The rotation phase follows air time, so a coupling learned in one packet stays
right in the next. Each accepted sample gets a 32-bit extended time E:

* For the first sample after a core reset, E = tx_time (upper bits zero).
* Otherwise let d be ``(tx_time - previous tx_time) mod 2^16`` and w be the
  number of whole 7-cycle ticks since the previous accepted sample, that is
  ``floor(c / 7)`` where c is the number of cycles between the two acceptances.
  The elapsed time is D = w + ((d - w + 2^15) mod 2^16) - 2^15, the value that
  is congruent to d modulo 2^16 and nearest to w, and E = (E_prev + D) mod 2^32.

Because the lead of transmit samples over air time changes by at most 9.5 us
(1,520 samples) between packets, the true elapsed time always lies within 2^15
samples of w, so D is exact.

The phase is P = (FREQ * E) mod 2^32, with FREQ the ``OFFSET_FREQ`` register,
and the sample is rotated by exp(+j 2 pi P / 2^32) with a CORDIC:

1. x = tx_i * 16, y = tx_q * 16 (18-bit signed working width).
2. Quadrant by P[31:30]: 0 leaves (x, y); 1 gives (-y, x); 2 gives (-x, -y);
   3 gives (y, -x).
3. z = P[29:0] as a signed 32-bit value (0 to 2^30 - 1).
4. For i = 0 to 13: if z >= 0 then x, y, z = x - (y >>> i), y + (x >>> i),
   z - A[i], else x, y, z = x + (y >>> i), y - (x >>> i), z + A[i], with
   A[i] = round(atan(2^-i) / (2 pi) * 2^32), all updates from the old values.
5. The rotated sample is r.i = x >>> 2, r.q = y >>> 2 (16 bits).

The CORDIC gain (1.6468) is not compensated, because the coupling absorbs it.
The magnitudes stay below 2^17 in step 4 and below 2^15 at the output.

Term expander
-------------

From the rotated sample r (16-bit complex):

* p2 = r.i^2 + r.q^2 (unsigned, below 2^31), m = p2 >> 15 (16 bits),
  m2 = (m * m) >> 16 (16 bits).
* raw0 = r * 2^16, raw1 = r * m, raw2 = r * m2 (each part 33-bit signed).
* e_t = sat19(raw_t >>> s_t) for each part, with s_t the term's field of
  ``TERM_SHIFT`` (default 13). The term's saturation flag is 1 when either part
  was clamped.

Half-band decimator
-------------------

Each term has a complex half-band filter that decimates by 2. Its integer
coefficients h[0..N-1] (signed-power-of-two sums scaled by 2^F) and F are
given in the coefficient table below. The filter forms the exact sum
v[n] = sum over k of h[k] * e[n - k], on I and Q alike, where e[n] is the n-th
sample of the current run. Samples before the start of a run count as zero,
since a new run clears the delay line. An output is produced for every input
sample whose tx_time is odd: d = sat19((v + 2^(F-1)) >>> F), at history index
m = tx_time[15:1]. Its saturation flag is 1 when d was clamped, or when the
expander flagged either of the last two input samples of this run.

.. include:: halfband_coefficients.rst

History
-------

``history_bank`` t stores d at address m mod 2048 as a 39-bit word: bit 38
the saturation flag, bits 37:19 I, bits 18:0 Q.

One set of span registers serves all terms. A span is a pair (s, e) of 80 Msps
indices with a valid bit. The newest span N and the previous span O are
updated at every history write of index m:

* If the write belongs to a new run (the first output after a new run
  started), O takes N, and N becomes (m, m).
* Otherwise N.e = m.
* Then, if (N.e - N.s) mod 2^15 > 2047, N.s = N.e - 2047, so the newest span
  never reaches further back than the history holds.
* If O is valid and (N.e - O.e) mod 2^15 > 2047, O is cleared, because every
  sample in it has been overwritten.

A silence clear and a core reset clear both spans. A silence clear in the
same cycle as a history write acts before that write.

Window sample w of a symbol (w = w0 to w0 + 1023) is present when it lies in a
valid span, that is (w - s) mod 2^15 <= (e - s) mod 2^15 for N or O, and
(N.e - w) mod 2^15 <= 2047. A missing sample reads as zero. The spans are
taken as they stand after the history writes up to the cycle in which
``rx_sym_valid`` is 1, and are used for the whole transform of that symbol.

A symbol start must come after its whole window has been written, and no more
than 1,700 80 Msps samples (21.25 us) after its window start, so that the
whole window is still in the history when the start is taken. In terms of the
newest history index N written when ``rx_sym_valid`` is 1, the start needs
w0 + 1023 <= N <= w0 + 1700. History writes that come after the start never
change the window of that transform, however far the transmit lead moves (see
Transform). With transmit samples a lead of D us ahead of
air time, that is a start between 12.8 - D and 21.25 - D us after the
window's air time, for every D from 12.5 to 22 us. The tone burst follows at
least 5,000 cycles after the start.

Transform
---------

``symbol_scheduler`` feeds the FFT with the window of the last term first and
term 0 last (term 2, then term 1, then term 0, T windows of 1,024 samples,
back to back). A sample enters as
in.i = hist.i >>> 3, in.q = hist.q >>> 3 (16 bits), or zero when missing.
Window sample w is read at address w mod 2048 of each history bank. A
history write always wins the macro, so the feed pauses for that cycle.

``history_guard`` keeps the window as it stood at the start. From the cycle
of the start until term 0's feed, the last, has read an address of the
window, a front-end write to that address is held back. A write is also held
while the guard holds an earlier one, so that the history takes every write
in the front end's order. Held writes queue in pairs, an entry being the
address and every term's word (128 bits for three terms), in the half of
term 0's spectrum bank that the transform fills. That bank lies beside the
history banks, and the tone reads keep their slot in it. The oldest held
write is written to the history once its address is outside the window or
term 0's feed has read it.

Samples of odd time alone write one history word every 7 cycles, but only
the newest two runs can hold a present sample. When a run starts, the held
writes of the run before the previous one are dropped, because no later
window finds them present, and a later write to one of their indices is
queued behind them. The newest two runs write at most one word in 14 cycles
between them, plus one at the start of each, so at most 238 writes are held
at once in a transform of three terms (159 with two terms), of the half's
256 entries.

After term 0's last window read the scheduler waits until every held write
has left the queue, and then feeds zero samples until the FFT has delivered
T frames. Each frame is written to the spectrum bank of its term. At one
history write in 7 cycles the 3,072 reads of three terms take at most 3,585
cycles. The queue is long only when the newest two runs wrote most of the
held words, at one in 14 cycles, and then the reads end within 3,310 cycles
and the queue empties at three entries in 4 cycles. The reads and the
emptying take at most 3,630 cycles together, and the flush and the wait
for the last frame take 1,070, so the transform ends within 4,700 cycles of
the start.

``fft1024`` is a radix-2^2 single-path delay feedback pipeline. Its result is
defined by the following stage arithmetic, on a frame X of 1,024 values in
input order. For stage s = 0 to 4, with L = 1024 / 4^s, in every block of L
consecutive positions and for n = 0 to L/4 - 1, with x0..x3 at positions n,
n + L/4, n + L/2, n + 3L/4 of the block:

* a0 = (x0 + x2) >>> 1, a2 = (x0 - x2) >>> 1, a1 = (x1 + x3) >>> 1,
  a3 = (x1 - x3) >>> 1 (first butterfly, per part);
* b = -j * a3, that is b.i = a3.q and b.q = -a3.i;
* y0 = (a0 + a1) >>> 1, y1 = (a0 - a1) >>> 1, y2 = (a2 + b) >>> 1,
  y3 = (a2 - b) >>> 1 (second butterfly);
* for s < 4, y1, y2 and y3 are multiplied by the twiddles W(2n), W(n) and
  W(3n), with W(k) = exp(-j 2 pi k / L) quantised as
  c = round(16384 cos(2 pi k / L)), s = round(-16384 sin(2 pi k / L)):
  out.i = sat16(round14(y.i c - y.q s)), out.q = sat16(round14(y.i s + y.q c));
* y0..y3 go back to positions n, n + L/4, n + L/2, n + 3L/4.

After stage 4, position p holds bin k = bitrev10(p), scaled by 1/1024. The
pipeline delivers its outputs in position order p = 0 to 1023.
The output of the sample that enters with the n-th ``in_valid`` after
``start`` leaves two cycles after the (n + 1,044)-th ``in_valid``, a latency
of 1,044 valid cycles.

Spectrum banks
--------------

Each spectrum half holds one symbol: 128 words of 8 lanes. Bin k of term t
lies in bank t at word {h, k[6:0]}, lane k[9:7], with h the half. Lane l
occupies bits 32l + 31 to 32l, I in the upper 16 bits. Eight consecutive FFT
outputs p = 8a to 8a + 7 fill one word, since they share k[6:0] =
bitrev7(p[9:3]), in lane bitrev3(p[2:0]).

Symbol scheduling
-----------------

Each half has a state (free, filling, filled, reading), a tag, the fractional
time, the listen flag, and an LMS permission that is 0 when any window sample
of any term was missing or saturated. At a symbol start, in this order:

1. While a transform is running, the start is dropped and counted
   (``DROPPED_COUNT``). The transform runs from the cycle after its start is
   taken until its half is marked filled. For a window in which no sample is
   present, it runs its full length and its half then turns free. Starts come
   15,232 cycles apart in normal operation, and a transform takes under 4,700.
2. A filled half whose tag equals the new tag is freed and its burst counted
   as lost (``LOST_COUNT``), so that a reused tag never finds an old spectrum.
3. The new symbol takes the lowest free half. If there is none, it takes the
   filled half that was filled first, and counts that burst as lost. If both
   halves are being read, the start is dropped and counted. Because at most
   one burst holds a half, this last case does not arise.
4. The chosen half becomes filling, and the transform starts in the next cycle.
   The half becomes filled 17 cycles after the cycle in which the FFT
   delivers the last output of term 0, the last term fed, which leaves the
   spectrum bank time to write its last word.

The start rules are applied in the cycle after ``rx_sym_valid`` is 1. A
window in which no sample is present (in every term alike, since one set of
spans serves all) leaves its half free instead of filled. Its burst then finds
no half and passes uncancelled, as after a silence clear.

A tone burst runs from ``rx_first`` to ``rx_last``. At ``rx_first`` the burst
takes the filled half whose tag equals ``rx_tag`` (state reading). If there
is none, or cancelling is disabled, the burst passes uncancelled and is
counted (``UNCANCELLED_COUNT``). ``rx_last`` frees the half. A burst that takes
no half still counts once. Tones outside a burst pass uncancelled.

While cancelling is disabled, a burst whose tag matches a filled half frees
that half at ``rx_first`` and passes uncancelled. It is counted as uncancelled
and not as lost. A burst of one tone (``rx_first`` and ``rx_last`` together)
takes and frees its half in the same cycle. An ``rx_first`` that arrives while
an earlier burst still holds a half ends that burst and frees its half before
the lookup. When a burst event and a symbol start fall in the same cycle, the
burst is taken first. Each counter takes its new value in the third cycle
after the tone or start that caused it is on the ports.

Tone path
---------

The latency is L = 12: a tone that is on ``rx_*`` in cycle c is on ``out_*``
in cycle c + 12, whatever the state. The stages are:

=======  =====================================================================
Edge     Step
=======  =====================================================================
1        input registers
2        bank addresses into the SRAMs; tone into the phase generator;
         TERM_OFF registered beside each spectrum bank
3        lane select, registered beside each bank (zero for a term that is
         off); index times fractional time
4        first partial products (I times I, Q times Q) in each term's slice
5        second partial products; I product registered in each slice
6        Q product registered in each slice; I sum over terms, rounding,
         saturation
7        Q sum over terms, rounding, saturation; I estimate delayed to match;
         cosine and sine ready
8 to 10  rotation by the per-tone phase
11       subtraction from the delayed receive tone, saturation
12       output registers
=======  =====================================================================

For a tone of index k in a cancelled burst, with S_t and C_t the spectrum and
coupling lanes of term t:

* S_t is 0 for a term whose TERM_OFF bit is 1 in the cycle after the tone is
  on ``rx_*``, and the lane read from the spectrum bank otherwise.
* P = sum over t of C_t * S_t (complex products, exact).
* est = sat18(round14(P)) per part.
* Phase: ks is k as a signed 10-bit value (-512 to 511), theta =
  (ks * frac) mod 2^17, and i = ((theta + 64) >> 7) mod 1024. c = COS[i] and
  s = SIN[i], with COS[i] = round(16384 cos(2 pi i / 1024)) and
  SIN[i] = round(16384 sin(2 pi i / 1024)).
* rot.i = sat18(round14(est.i c - est.q s)), rot.q = sat18(round14(est.i s +
  est.q c)).
* out = sat16(rx - rot) per part, and ``out_cancelled`` = 1.

An uncancelled tone leaves with out = rx and ``out_cancelled`` = 0. Index,
tag, first and last pass through unchanged.

Whether a burst is cancelled is decided at its first tone, from the burst
lookup and ``CONTROL.cancel_enable`` in the cycle after that tone is on
``rx_*``, and holds until ``rx_last``. ``CONTROL.lms_enable`` and TERM_OFF are
taken for every tone in the cycle after it is on ``rx_*``. LMS_HOLD is taken
later, in cycle c + 15, when the term's step is registered (see LMS hold).

Term switch
-----------

Bit t of TERM_OFF takes term t out of the cancellation. It serves a term whose
coupling has not converged, or whose expansion carries more noise than the
leakage it models (at a low transmit power the fifth-order term is mostly
quantization noise). Writing the coupling bank to zero does not serve, because
LMS moves it again. The switch zeroes the term's spectrum lane at edge 3, so
the same zero enters the term's product and its LMS gradient, and every part
of the tone's result (I and Q estimate and step) uses the same value of the
bit. A switched-off term still queues its step, which is zero.

LMS
---

On a cancelled burst whose half has the listen flag and LMS permission, while
``CONTROL.lms_enable`` is 1, each tone adds a step to its coupling lanes:

* e = out (16 bits), erb.i = sat18(round14(e.i c + e.q s)), erb.q =
  sat18(round14(e.q c - e.i s)).
* g_t.i = erb.i S_t.i + erb.q S_t.q, g_t.q = erb.q S_t.i - erb.i S_t.q,
  with S_t as in the tone path (0 for a term that is off).
* step_t = sat16(g_t >>> mu_t) per part, with mu_t the term's field of
  ``LMS_SHIFT`` (default 20).
* The step leaves the tone path at edge 16 and is queued as a lane write at
  the next edge. It adds to the newest value of the lane when it issues:
  C = sat16(C + step) per part.

LMS hold
--------

Bit t of LMS_HOLD stops the adaptation of term t alone. A term whose coupling
has converged keeps cancelling with its lanes as they stand, while the other
terms go on adapting on the error of the tone as it left. TERM_OFF does not
serve here, because it takes the term out of the estimate as well, and
``CONTROL.lms_enable`` stops every term at once.

The hold is applied where term t's step is registered at edge 16:
the step's valid bit loads 0 while the bit is set, so no lane write of term t
enters the queue, and the bank's AXI arbitration, which yields to a valid
step, sees the same decision. The step is computed as before and discarded.
The bit is therefore sampled in cycle c + 15 for a tone that is on ``rx_*`` in
cycle c, and not in cycle c + 1 as TERM_OFF and ``CONTROL.lms_enable`` are.

Coupling banks
--------------

Coefficient k of term t lies in bank t at word k[7:0], lane k[9:8]. The
macro has no write mask, so each write stores a whole word. Lane writes (LMS
steps and AXI writes) and AXI reads wait in one queue per bank, and take
effect in queue order. An entry issues by taking the newest copy of its word
(from a bypass of the last writes, or a merge read in a free slot), merging
its lane and writing the word. A tone read has the fixed slot of edge 2 and
always wins. With tones at most one per 4 cycles, every slot of four holds a
tone read, a merge read and a write, and leaves one for an AXI read.

A tone's coupling read sees every lane write queued at least 64 cycles before
it. Whether it sees one queued later is not specified. A tone that is on
``rx_*`` in cycle c reads its coupling in cycle c + 1 and queues its step at
the end of cycle c + 16, so a tone index that repeats less than 79 cycles
later in a listen burst gets both steps but an undefined error for the
second. Entries queued in the same cycle go LMS first.

Core reset
----------

``rst_n`` is active low and synchronous to ``clk``, registered at the port.
It clears the signal path: a tone that is on ``rx_*`` in cycle c leaves in
cycle c + 12 unless ``rst_n`` is low in some cycle from c - 1 to c + 10, in
which case it is lost. The sweep follows. It takes the 2,048 cycles that
begin with the first cycle in which the registered ``rst_n`` is high again,
and zeroes the histories and coupling banks at one word a cycle, address 0
first. While ``rst_n`` is low and
during the sweep, both spectrum halves are invalid, tones pass uncancelled
(and each burst is counted), transmit samples and symbol starts are dropped
without a count, and AXI accesses to the coupling banks complete with SLVERR.
A coupling access that is outstanding when the core reset begins completes
with SLVERR. The counters return to zero. Stimulus that should not depend on
the exact boundary stays 8 cycles clear of it.

AXI reset
---------

``aresetn`` is active low and synchronous to the AXI clock, registered at the
port. It returns every register to its default, which disables cancelling and
LMS. While it is low the AXI port accepts no transfer. It cancels the AXI
entries in the bank queues, and after it any coupling access completes with
SLVERR until the banks report none pending.
