Reggiano-SIC interface
======================

Reggiano-SIC takes the chip's transmit samples on its north edge, the
receiver's symbol starts and tones on its west edge, and gives the corrected
tones on its east edge. You set it up and read its coupling through an
AXI4-Lite port on the south edge. This page gives what you see at the ports
and registers. The values of a cancelled tone and of an LMS step are defined
bit for bit in the specification (sections Tone path and LMS), and the
reference model computes them.

Ports
-----

====================  =====  ======  ================================================
Port                  Dir    Width   Meaning
====================  =====  ======  ================================================
clk                   in     1       core clock, 1.12 GHz
rst_n                 in     1       core reset, active low, synchronous to clk
aclk_en               in     1       high in the clk cycle that ends on a rising
                                     edge of the 560 MHz AXI clock
aresetn               in     1       AXI reset, active low, synchronous to the AXI clock
tx_valid              in     1       transmit sample valid, at most one in 7 cycles
tx_i, tx_q            in     12      transmit sample, signed
tx_time               in     16      its air time in 160 Msps samples, wrapping
rx_sym_valid          in     1       receive symbol start
rx_sym_tag            in     4       its tag
rx_sym_time           in     22      window start, 160 Msps units, 6 fractional bits
rx_sym_listen         in     1       listen-only symbol, adapt the coupling
rx_valid              in     1       receive tone valid, at most one in 4 cycles
rx_first, rx_last     in     1       first and last tone of a burst
rx_tag                in     4       tag of the burst's symbol
rx_index              in     10      FFT bin number, 0 to 1023
rx_i, rx_q            in     16      receive tone, signed
out_valid             out    1       corrected tone valid
out_first, out_last   out    1       as received
out_tag, out_index    out    4, 10   as received
out_i, out_q          out    16      corrected tone, signed
out_cancelled         out    1       the tone was cancelled
s_axi_awvalid         in     1       AXI4-Lite write address
s_axi_awready         out    1
s_axi_awaddr          in     12
s_axi_wvalid          in     1       write data
s_axi_wready          out    1
s_axi_wdata           in     32
s_axi_wstrb           in     4
s_axi_bvalid          out    1       write response
s_axi_bready          in     1
s_axi_bresp           out    2
s_axi_arvalid         in     1       read address
s_axi_arready         out    1
s_axi_araddr          in     12
s_axi_rvalid          out    1       read data
s_axi_rready          in     1
s_axi_rdata           out    32
s_axi_rresp           out    2
irq                   out    1       level interrupt, on the AXI clock
scan_en               in     1       scan shift enable
scan_in               in     8       scan chain inputs
scan_out              out    8       scan chain outputs
====================  =====  ======  ================================================

Every input is registered at the port except ``clk``, ``aclk_en``,
``scan_en``, ``s_axi_bready`` and ``s_axi_rready``. The two ready inputs feed
the next state of the registered response channels directly, because a
registered copy would make BVALID and RVALID fall one cycle late or early.
Every output comes from a register. The AXI signals, ``aresetn`` and ``irq``
are timed on the AXI clock, and every other port on ``clk``. The clocking
document gives the port budgets. An AXI handshake is counted in the second
of the two ``clk`` cycles in which its VALID and READY are both 1, the cycle
that ends on the AXI clock edge that takes it.

Tones
-----

A tone that is on ``rx_*`` in cycle c is on ``out_*`` in cycle c + 12,
whether it is cancelled or not. This latency L = 12 holds for every tone
except the tones that a core reset loses (see Core reset).

A cancelled tone leaves with ``out_cancelled`` = 1 and the corrected value.
An uncancelled tone leaves with ``out_i`` and ``out_q`` equal to ``rx_i`` and
``rx_q`` and ``out_cancelled`` = 0. ``out_index``, ``out_tag``, ``out_first``
and ``out_last`` always repeat the received values. The output fields are
undefined while ``out_valid`` is 0.

What the block expects
----------------------

The block does not check these rules at its inputs. A stimulus that breaks
one of them gives undefined results.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Bound
   * - Transmit samples
     - at least 7 cycles apart
   * - Transmit lead over air time
     - 12.5 to 22 us
   * - Receive tones
     - at least 4 cycles apart
   * - First tone of a burst
     - at least 5,000 cycles after its symbol start
   * - Newest ``tx_time[15:1]`` on ``tx_*`` before the start
     - at most w0 + 1,700 (modulo 2^15)
   * - Every window sample on ``tx_*``
     - at least 64 cycles before ``rx_sym_valid``
   * - Reset low
     - ``rst_n`` 2 cycles, ``aresetn`` 2 AXI cycles
   * - Stimulus around a reset edge
     - 8 cycles clear of it, where the result must not depend on the exact cycle

Here w0 is ``rx_sym_time[21:7]``, the window start as an 80 Msps index. The
window holds the 1,024 80 Msps samples from w0 on.

Registers
---------

Byte addresses on the AXI4-Lite port. Write strobes apply to every read-write
register, byte by byte. A write to a read-only register is ignored with OKAY.
An address that is not listed reads 0 with DECERR and ignores writes with
DECERR.

=======  ===================  ====  ==========  ==========================================
Offset   Name                 Kind  Default     Fields
=======  ===================  ====  ==========  ==========================================
0x000    ID                   RO    0x52534943  constant
0x004    CONTROL              RW    0           [0] cancel_enable, [1] lms_enable
0x008    STATUS               RO    none        [0] core_ready, [1] coupling_pending,
                                                [2] fft_busy, [5:3] TERMS,
                                                [7:6] half 0 state, [9:8] half 1 state
0x00C    IRQ_STATUS           W1C   0           [0] uncancelled burst, [1] lost burst,
                                                [2] dropped start
0x010    IRQ_ENABLE           RW    0           same bits
0x014    OFFSET_FREQ          RW    0           phase step per 160 Msps sample, 2^-32 turn
0x018    TERM_SHIFT           RW    0x000035AD  [5t+4:5t] expander shift of term t (13),
                                                for t = 0 to 2 whatever TERMS
0x01C    LMS_SHIFT            RW    0x00005294  [5t+4:5t] LMS shift of term t (20),
                                                for t = 0 to 2 whatever TERMS
0x020    UNCANCELLED_COUNT    RO    0           [15:0] bursts passed uncancelled
0x024    LOST_COUNT           RO    0           [15:0] bursts lost to reclaim or reused tag
0x028    DROPPED_COUNT        RO    0           [15:0] symbol starts dropped
0x02C    TERM_OFF             RW    0           [t] term t off, for t below TERMS
0x030    COUPLING_INDEX       RW    0           [9:0] tone index, [17:16] term
0x034    COUPLING_DATA        RW    none        [31:16] I, [15:0] Q of the selected lane
0x038    LMS_HOLD             RW    0           [t] hold the coupling of term t, for t below
                                                TERMS
=======  ===================  ====  ==========  ==========================================

=====  ========  =============================================================
Code   Response  Given for
=====  ========  =============================================================
0b00   OKAY      every listed register, and a coupling access that completes
0b10   SLVERR    a coupling access that is refused (see below)
0b11   DECERR    an address that is not listed
=====  ========  =============================================================

A write to COUPLING_DATA queues a lane write of the selected coefficient,
whatever the strobes, and its response follows when it is queued. A read of
COUPLING_DATA queues a lane read behind every entry already queued in that
bank, and RVALID rises when the bank answers. Both complete with SLVERR for a
term of TERMS or more, during the core reset and sweep, and after an AXI reset
until no AXI entry is pending. A refused read returns 0.

Only word-aligned addresses are listed, so an address with bits [1:0] other
than 0 is answered with DECERR. Bits that the table does not name read 0 and
ignore writes. With TERMS = 2, the field of term 2 in TERM_SHIFT and LMS_SHIFT
resets to its default and keeps what is written, but is not used. IRQ_STATUS
is cleared where a write with strobe 0 set has a 1.

The counters are in the core domain, count modulo 2^16 and return to zero with
the core reset. An IRQ_STATUS bit is set when its counter changes, and ``irq``
is 1 while any enabled bit is set. Let h be the cycle of the later handshake
of a write that clears a bit. A counter change whose tone or symbol start is
on the ports in cycle h - 2 or later leaves the bit set, and one whose tone or
start is on the ports in cycle h - 3 or earlier is cleared with the bit.

Half state codes: 0 free, 1 filling, 2 filled, 3 reading.

Symbols and bursts
------------------

Each symbol start gives the block a window to transform into one of two
spectrum halves. The start takes a half, which becomes filling, and the
transform fills it within 4,700 cycles. A tone burst runs from ``rx_first``
to ``rx_last``. At its first tone it looks for the filled half whose tag
equals ``rx_tag`` and reads it for every tone, and ``rx_last`` frees the half
again. The burst is cancelled when it finds its half and
``CONTROL.cancel_enable`` is 1. Tones outside a burst pass uncancelled and are
not counted.

On a cancelled burst, each tone also adapts the coupling by one LMS step per
term when its symbol was a listen symbol (``rx_sym_listen`` = 1), every window
sample of every term was present and unsaturated, and
``CONTROL.lms_enable`` is 1 in the cycle after the tone is on ``rx_*``.

Whether a burst is cancelled is decided from the lookup and
``CONTROL.cancel_enable`` in the cycle after its first tone is on ``rx_*``,
and the decision holds until ``rx_last``. A write to CONTROL, OFFSET_FREQ,
TERM_SHIFT or LMS_SHIFT applies to tones and transmit samples that reach the
ports after BVALID rises. For a tone up to 16 cycles before that, and for a
transmit sample up to 40 cycles before it, the old or the new value may apply.
Within those 40 cycles each part (I and Q) and each term of a transmit sample
takes the new value on its own, so after a TERM_SHIFT write the Q part of a
sample can take the new shift while its I part still takes the old one.

Term switch
-----------

Set bit t of TERM_OFF to take term t out of the cancellation, for example
while its coupling has not converged, or when its expansion carries more
noise than the leakage it models. A tone of a cancelled burst then leaves with
the estimate of the other terms alone, and the LMS step that it queues for
term t is zero, so term t's coupling lanes keep their values. The other terms
adapt on the error of the tone as it left. With every bit set, a cancelled
tone leaves with ``out_i`` and ``out_q`` equal to ``rx_i`` and ``rx_q`` and
``out_cancelled`` = 1. Term t's bank stays readable and writable through
COUPLING_DATA whatever its bit. Bits for a term of TERMS or more read 0 and
ignore writes. Software written for a block without TERM_OFF never writes
0x02C, so it sees every term on.

A tone that is on ``rx_*`` in cycle c uses TERM_OFF as it stands in cycle
c + 1, for its I and Q estimate and its LMS step alike. A write to TERM_OFF
takes effect at the clock edge at which BVALID rises. If BVALID is first high
in cycle b, tones that are on ``rx_*`` in cycle b - 1 or later use the new
value, and tones up to cycle b - 2 the old one.

The LMS step of a tone enters its bank's queue at the end of cycle c + 16, so
the steps of tones that used the old value still enter up to the end of cycle
b + 14, and add to the newest value of their lanes as every step does. After
a switch to off, a COUPLING_DATA write to term t whose later handshake is in
cycle b + 15 or later keeps its value for as long as the bit stays set, and a
COUPLING_DATA read sent after its BVALID returns that value. A write with an
earlier handshake can have the last steps of the old value added to it.

When you clear the bit again, term t adapts from its coefficients as they
stand, for tones from cycle b - 1 of that write on. A core reset sweeps every
bank to zero as before and leaves TERM_OFF as it is. An AXI reset returns
TERM_OFF to 0 with the other registers, so every term is on again for the
tones that follow, by the same rule.

LMS hold
--------

Set bit t of LMS_HOLD to hold the coupling of term t, for example once it has
converged. Term t then keeps cancelling with its coupling lanes as they stand:
every tone of a cancelled burst still uses term t in its estimate, but queues
no LMS step for it. The other terms adapt on the error of the tone as it left,
exactly as without the hold. An AXI write through COUPLING_DATA to a held
term's lane keeps its value for as long as the bit stays set, and the bank
stays readable and writable whatever the bit. With TERM_OFF[t] also set, term
t is out of the estimate and queues no step. Bits for a term of TERMS or more
read 0 and ignore writes. Software written for a block without LMS_HOLD never
writes 0x038, so it sees no change except that 0x038 answers OKAY instead of
DECERR.

The hold is taken later in the tone path than TERM_OFF. A tone that is on
``rx_*`` in cycle c queues its step for term t when LMS_HOLD[t] is 0 in cycle
c + 15 (and the conditions of the previous sections hold in cycle c + 1). A
write to LMS_HOLD takes effect at the clock edge at which BVALID rises. If
BVALID is first high in cycle b, tones that are on ``rx_*`` in cycle b - 15 or
later use the new value, and tones up to cycle b - 16 the old one.

After a hold is set, the last step of term t enters its bank's queue at the
end of cycle b, because a step enters at the end of cycle c + 16. A
COUPLING_DATA write to term t whose later handshake is in cycle b + 1 or later
therefore keeps its value for as long as the bit stays set, and a
COUPLING_DATA read sent after BVALID returns that value. When you clear the
bit again, term t adapts from its lanes as they stand, for tones from cycle
b - 15 of that write on.

An AXI reset returns LMS_HOLD to 0 with the other registers, in the same
cycle as ``CONTROL.lms_enable``. Because a tone takes ``lms_enable`` in cycle
c + 1 but the hold in cycle c + 15, the tones that took ``lms_enable`` = 1
before the reset and reach cycle c + 15 after it still queue steps for every
term, held terms included. Let a be the cycle that begins with the first AXI
clock edge at which ``aresetn`` is sampled low. The AXI reset register takes
the reset at that edge, and the registers take their defaults at the next AXI
edge, so they read them from cycle r = a + 2. The tones that still queue steps
for a held term are those of a cancelled burst that are on ``rx_*`` from
cycle r - 15 to cycle r - 2, at most four of them.

A core reset leaves LMS_HOLD as it is. The sweep zeroes every bank, so a held
term stays at zero coupling, and is out of the estimate in effect, until you
clear its bit or write its lanes through COUPLING_DATA.

Where requests meet
-------------------

Coupling lanes
~~~~~~~~~~~~~~

Coefficient k of term t is lane k[9:8] of word k[7:0] in coupling bank t, so
the four indices k, k + 256, k + 512 and k + 768 share one word. LMS steps
and AXI writes wait in one queue per bank as lane writes, and take effect in
queue order. An AXI write replaces the lane, and an LMS step adds to the
newest value of the lane with saturation to 16 bits per part. No lane write
is lost, whatever the order of the indices and whether or not two entries
fall on one word or one lane. Entries queued in the same cycle go LMS first.

A tone reads its coupling in the cycle after it is on ``rx_*``. That read sees
every lane write queued at least 64 cycles before it. Whether it sees one
queued later is free. Because a step is queued at the end of cycle c + 16 for
a tone in cycle c, a listen tone whose index repeats less than 79 cycles later
gets both steps, but the error of the second is undefined.

For an AXI write this means that a tone that is on ``rx_*`` 64 cycles or more
after BVALID rises is cancelled with the written value, and a tone that is on
``rx_*`` before the later of the address and data handshakes is cancelled
with the old one. A tone in between may be cancelled with either value.

AXI access against LMS on one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LMS step of a tone that is on ``rx_*`` in cycle c enters its bank's queue
at the end of cycle c + 16. An AXI write is queued after both its address and
its data have been taken and before BVALID rises. A write to a lane that a
listen burst is adapting therefore falls between two of its steps. Steps
queued before the write are overwritten, and steps queued after it add to the
written value.

The steps of tones that are on ``rx_*`` more than 64 cycles before the later
of the two handshakes come before the write, and those of tones that are on
``rx_*`` from the first cycle of BVALID on come after it. Between the two, the
order is free. A tone that is on ``rx_*`` less than 64 cycles after BVALID
may read the lane with or without the write, so the error and the step that
it gives are undefined.

A read is answered with the lane as it stands after every entry queued before
it, steps included. It returns every step of a burst when its ARVALID comes
64 cycles or more after the last tone of the burst is on ``out_*``.

AXI reads and writes of the coupling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port holds one write and one read at a time, and the two may overlap.
When a write and a read meet on one register, or both on COUPLING_DATA, the
order between them is free. A master that needs the read to see the write
must wait for the write response first. A read of COUPLING_DATA started after
BVALID of a write to the same lane returns the written value, plus any LMS
steps queued in between.

A coupling access starts in the cycle of its later handshake (address and
data, for a write). Each coupling access takes the term and index that
COUPLING_INDEX holds when the access starts. A write to COUPLING_INDEX that
overlaps a COUPLING_DATA access has a free order with it, so wait for its
response first.

Spectrum halves and tags
~~~~~~~~~~~~~~~~~~~~~~~~

The rules of a symbol start are applied in the cycle after ``rx_sym_valid`` is
1, in this order:

1. While a transform is running, the start is dropped and counted in
   DROPPED_COUNT. A transform runs from the cycle after its start is taken
   until its half is filled. For a window in which no sample is present, the
   transform runs its full length and its half then turns free.
2. A filled half whose tag equals the new tag is freed, and its burst is
   counted in LOST_COUNT. A reused tag therefore never finds an old spectrum.
3. The new symbol takes the lowest free half. If there is none, it reclaims
   the filled half that was filled first, whose burst has not begun, and
   counts that burst as lost. A reclaimed half loses its tag. If both halves
   are being read, the start is dropped and counted, but this cannot arise,
   since at most one burst holds a half.
4. The chosen half becomes filling, and the transform starts.

A window in which no sample is present leaves its half free instead of
filled, so its burst finds no half.

At ``rx_first`` a burst takes the filled half whose tag equals ``rx_tag``. A
burst that finds none, or any burst while cancelling is disabled, passes
uncancelled and is counted once in UNCANCELLED_COUNT. While cancelling is
disabled, a burst whose tag matches a filled half still frees that half at
``rx_first``, and it is counted as uncancelled, not as lost.

A burst of one tone (``rx_first`` and ``rx_last`` together) takes and frees
its half in the same cycle. An ``rx_first`` that arrives while an earlier
burst still holds a half ends that burst and frees its half before the
lookup. When ``rx_first`` and ``rx_sym_valid`` are on the ports in the same
cycle, the burst is taken first. Each counter takes its new value in the
third cycle after the tone or start that caused it is on the ports.

History spans
~~~~~~~~~~~~~

The history keeps the last 2,048 samples at 80 Msps (25.6 us) of every term,
and two spans record which of them are current. An accepted transmit sample
starts a new run when it is the first since the core reset or since a silence
clear, or when its ``tx_time`` is not the previous accepted time plus 1
(modulo 2^16). The newest span covers the current run, and the older span
keeps the run before it, so a window across the gap between two packets still
finds the end of the first one.

A window sample is present when it lies in either span and has not been
overwritten, that is when it is at most 2,047 samples behind the newest one
written. A missing sample reads as zero and withdraws the LMS permission of
the symbol. The newest span never reaches more than 2,047 samples back, and
the older span is dropped once all of it has been overwritten, so that a run
longer than the 16-bit ``tx_time`` wrap never looks shorter than it is.

A silence clear happens when 56,000 cycles (50 us) pass without an accepted
sample, exactly in the cycle in which that count reaches 56,000, and clears
both spans. A start in the cycle of the clear (cycle p + 56,001 for a last
sample on ``tx_*`` in cycle p) still finds the spans as they were before it.
A sample accepted in that cycle prevents the clear. The count runs only after
a first sample has been accepted. After a silence clear, a window whose
``tx_time`` aliases the old run finds no sample present, so its burst passes
uncancelled and the coupling is not changed.

The spans are taken as they stand in the cycle in which ``rx_sym_valid`` is
1, and serve the whole transform of that symbol.

Core reset
----------

``rst_n`` clears the signal path. A tone that is on ``rx_*`` in cycle c leaves
in cycle c + 12, unless ``rst_n`` is low in some cycle from c - 1 to c + 10,
in which case it is lost and ``out_valid`` stays 0 for it.

The block then zeroes the histories and the coupling banks in a sweep of
2,048 cycles. If ``rst_n`` is first high again in cycle r, the sweep takes
cycles r + 1 to r + 2,048. STATUS.core_ready is 0 while ``rst_n`` is low and
during the sweep. In that time:

- both spectrum halves are free, and tones pass uncancelled,
- each burst that begins during the sweep is counted as uncancelled,
- transmit samples and symbol starts are dropped without a count,
- a coupling access completes with SLVERR, and so does one that is
  outstanding when the core reset begins,
- a burst in progress when the core reset begins ends there, and its later
  tones pass uncancelled and are not counted,
- the three counters return to zero while ``rst_n`` is low.

A counter that was not zero sets its IRQ_STATUS bit when the core reset
clears it, because its value changes. The registers keep their values, so
cancelling resumes for symbols that start after the sweep when
``CONTROL.cancel_enable`` is 1. An access that starts in the last 8 cycles
of the sweep may be served or refused, and one that starts in the first cycle
after the sweep is served normally.

AXI reset
---------

``aresetn`` returns every register to its default, which disables cancelling
and LMS, and clears IRQ_STATUS and ``irq``. Because the reset is registered at
the port, the AXI outputs follow it one AXI cycle late at both of its edges.
While it is low the port accepts no transfer, and a transfer in flight is
abandoned without a response.

For tones and transmit samples, the return of CONTROL, OFFSET_FREQ,
TERM_SHIFT and LMS_SHIFT to their defaults acts as a write whose BVALID rises
in cycle r (see LMS hold). The rules of Symbols and bursts therefore give the
LMS_SHIFT that the last steps before the reset use, and the values that
transmit samples up to 40 cycles before r take.

The AXI reset cancels the AXI entries in the bank queues, so an abandoned read
is never answered. A COUPLING_DATA write whose BVALID rises less than 64
cycles before cycle a can be lost. After the reset, every coupling access
completes with SLVERR until the banks report no AXI entry pending
(STATUS.coupling_pending = 0). Register accesses are served at once. The
core keeps running through an AXI reset. A burst that is already cancelled
stays cancelled to its ``rx_last``, and its tones stop adapting the coupling
when ``lms_enable`` returns to 0. LMS steps already queued are not cancelled.
Counter changes while the AXI reset is low do not set IRQ_STATUS.
