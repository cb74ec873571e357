Units and internal interfaces
=============================

Every unit is clocked by ``clk`` and uses the synchronous, active-low core
reset ``core_rst_n`` (the registered ``rst_n``), except ``axi_registers``,
which runs on the gated AXI clock ``aclk`` with ``axi_rst_n`` (the registered
``aresetn``). A unit registers the top-level ports that it reads. Arrays over
terms are packed, term 0 in the lowest bits. ``T`` is the parameter ``TERMS``.

Front end
---------

``transmit_input``

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Signal
     - Dir
     - Meaning
   * - tx_valid, tx_i[11:0], tx_q[11:0], tx_time[15:0]
     - in
     - top-level ports
   * - sweep_active
     - in
     - core reset or sweep in progress: drop samples
   * - s_valid
     - out
     - accepted sample (one cycle)
   * - s_i[11:0], s_q[11:0], s_time[15:0]
     - out
     - its data
   * - s_new_run
     - out
     - the sample starts a new run
   * - s_gap[31:0]
     - out
     - whole 7-cycle ticks since the previous accepted sample
   * - s_first
     - out
     - first accepted sample since core reset
   * - silence_clear
     - out
     - one-cycle pulse, 56,000 cycles without a sample

``s_gap`` is floor(c / 7) modulo 2^32 for the c cycles between the two
acceptances, which is the w of the offset oscillator, so the oscillator needs
no divider. For the first sample after a core reset it counts from the end of
the reset, and the oscillator ignores it.

``offset_oscillator``: inputs the s_* signals and ``freq[31:0]``; outputs
``r_valid``, ``r_i[15:0]``, ``r_q[15:0]``, ``r_time[15:0]``, ``r_new_run``,
after a fixed pipeline.

``term_expander``: inputs the r_* signals and ``term_shift[5*T-1:0]``; outputs
``e_valid``, ``e_i[19*T-1:0]``, ``e_q[19*T-1:0]``, ``e_sat[T-1:0]``,
``e_time[15:0]``, ``e_new_run``.

``halfband_decimator`` (one per term): inputs ``e_valid``, its term's
``e_i``, ``e_q``, ``e_sat``, and ``e_time``, ``e_new_run``; outputs
``d_valid``, ``d_i[18:0]``, ``d_q[18:0]``, ``d_sat``, ``d_index[14:0]``,
``d_new_run`` (first output of a run). All terms run in lockstep, so term 0's
``d_valid``, ``d_index`` and ``d_new_run`` stand for all.

The front end has a fixed latency, whatever the gaps between samples:

==================  =====================  ==================  ======
Unit                From                   To                  Cycles
==================  =====================  ==================  ======
transmit_input      ``tx_valid`` on port   ``s_valid``         2
offset_oscillator   ``s_valid``            ``r_valid``         23
term_expander       ``r_valid``            ``e_valid``         9
halfband_decimator  ``e_valid``, odd time  ``d_valid``         4
==================  =====================  ==================  ======

A sample that is on ``tx_*`` in cycle c is therefore written to the history
banks from ``d_valid`` in cycle c + 38. The oscillator reads ``freq`` two
cycles after ``s_valid``. The expander reads the shift of term 0 two and three
cycles after ``r_valid``, of term 1 five and six cycles after, and of term 2
eight cycles after. The data outputs of the expander are valid only in the
cycle of ``e_valid``.

The units are serial and hold each sample's values for exactly seven cycles,
so they rely on accepted samples being at least 7 cycles apart. A closer
sample corrupts its neighbours without any flag.

History and transform
---------------------

``history_bank`` (one per term) wraps a fakeram7_2048x39.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Signal
     - Dir
     - Meaning
   * - wr_valid
     - in
     - write from ``history_guard`` (always wins)
   * - wr_addr[10:0], wr_data[38:0]
     - in
     -
   * - sweep_active, sweep_addr[10:0]
     - in
     - zero the word at sweep_addr
   * - rd_valid
     - in
     - read request from the scheduler
   * - rd_addr[10:0]
     - in
     -
   * - rd_grant
     - out
     - combinational: the read is taken this cycle (low when a write or sweep takes the macro)
   * - rd_data_valid
     - out
     - two cycles after a granted read
   * - rd_data[38:0]
     - out
     - registered read word, held until the next
   * - scan_en
     - in
     - holds the chip enable off

``history_guard`` takes the front end's history writes (``in_valid``,
``in_addr[10:0]``, ``in_data[39*T-1:0]``, and ``in_new_run`` for the first
write of a run) a cycle late and passes them to every history bank
(``bank_wr_valid``, ``bank_wr_addr``, ``bank_wr_data``). A write is held back
while the guard holds an earlier one, or when it lands on a window address
that term 0, the last window fed, has still to read. ``guard_on``,
``guard_window_start[10:0]`` and ``drain_limit[10:0]`` come from the
scheduler: from the start to the end of the last window, window offsets at
or above ``drain_limit`` are still to be read. Held writes go to term 0's
spectrum bank in pairs (``stash_wr_valid``, ``stash_wr_addr[6:0]``,
``stash_wr_data[255:0]``, ``stash_wr_grant``), entry n in half n[0] of word
n[7:1], and come back one entry a read (``stash_rd_valid``,
``stash_rd_addr[6:0]``, ``stash_rd_grant``, and ``stash_rd_word[255:0]`` in
the next cycle). The oldest is written back once its offset is 1,024 or more
or below ``drain_limit``, a cycle late. Two counts follow the unread entries
of the newest and the previous run, and a write with ``in_new_run`` skips the
read pointer past the previous run's entries. ``empty`` tells the scheduler
that nothing is held, and the flush waits for it.

``symbol_scheduler`` keeps the spans, the per-half state, the sweep counter and
the event counters, and runs the transforms.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Signal
     - Dir
     - Meaning
   * - rx_sym_valid, rx_sym_tag[3:0], rx_sym_time[21:0], rx_sym_listen
     - in
     - ports
   * - wr_valid, wr_index[14:0], wr_new_run
     - in
     - history writes (term 0)
   * - silence_clear
     - in
     -
   * - sweep_active
     - out
     - core reset or sweep in progress
   * - sweep_addr[10:0]
     - out
     -
   * - hist_rd_valid, hist_rd_addr[10:0]
     - out
     - to every history bank
   * - hist_rd_grant
     - in
     - term 0's grant (all banks see the same writes)
   * - hist_rd_data[39*T-1:0], hist_rd_data_valid
     - in
     -
   * - fft_start
     - out
     - one-cycle pulse, three or more cycles before the first sample of a transform
   * - fft_in_valid, fft_in_i[15:0], fft_in_q[15:0]
     - out
     - the feed
   * - fft_out_valid, fft_out_pos[9:0]
     - in
     - from the FFT, to count frames
   * - spec_wr_term_sel[T-1:0]
     - out
     - which bank takes the current output frame
   * - spec_wr_half
     - out
     - half being filled
   * - burst_start
     - in
     - registered rx_valid & rx_first (edge 1)
   * - burst_tag[3:0]
     - in
     - its registered tag
   * - burst_end
     - in
     - registered rx_valid & rx_last
   * - cancel_enable
     - in
     - CONTROL.cancel_enable
   * - burst_hit
     - out
     - combinational, with burst_start: a filled half matched
   * - burst_half
     - out
     - the matched half
   * - burst_frac[6:0], burst_listen, burst_lms_ok
     - out
     - its state
   * - fft_busy, half_state[3:0]
     - out
     - for STATUS
   * - uncancelled_count[15:0], lost_count[15:0], dropped_count[15:0]
     - out
     -
   * - guard_on, guard_window_start[10:0], drain_limit[10:0], feed_done
     - out
     - to ``history_guard``
   * - guard_empty
     - in
     - from ``history_guard``, holds the flush

The spans take in a history write or a silence clear over two cycles, so two
such events must be at least two cycles apart. A history read granted in cycle
c returns its word in cycle c + 2, and the scheduler hands it to the FFT in
cycle c + 3. After its last frame ``spec_wr_term_sel`` is 0, so the outputs of
further flush samples are written nowhere.

``fft1024``: ``start`` (resets the frame counter), ``in_valid``, ``in_i``,
``in_q``; ``out_valid``, ``out_pos[9:0]``, ``out_i[15:0]``, ``out_q[15:0]``.
The pipeline advances only on cycles with ``in_valid``, so the scheduler
feeds zeros after the last frame to flush it. It contains the four SRAM
delays behind their wrappers. ``start`` is a one-cycle pulse in the cycle of
the first sample or in any cycle before it, and that sample becomes position
0 of a frame. Once the pipeline holds as many samples taken since ``start``
as its latency (see Transform in the specification), every ``in_valid``
gives one ``out_valid`` two cycles later. A transform of F frames therefore
needs exactly that many flush samples and shows F x 1,024 outputs, and any
further zero samples show outputs of a zero frame. A ``start`` or a core
reset drops every output still in the pipeline, and the core reset acts as a
``start``. ``out_pos``, ``out_i`` and ``out_q`` change only two cycles after an
``in_valid``.

Tone path
---------

``spectrum_bank`` (one per term) wraps a fakeram7_256x256: FFT side
``wr_valid`` (its term selected), ``wr_pos[9:0]``, ``wr_i``, ``wr_q``,
``wr_half``; tone side ``rd_valid``, ``rd_half``, ``rd_index[9:0]`` at edge 2,
``rd_lane[31:0]`` registered at edge 3; the history guard's ``stash_*`` ports,
used in term 0's bank only, in the half ``wr_half``. The macro serves
the tone read first, then the FFT side, then a stash read, then a stash
write.

``coupling_bank`` (one per term) wraps a fakeram_256x128: tone read
``rd_valid``, ``rd_index[9:0]`` at edge 2, ``rd_lane[31:0]`` at edge 3; LMS
``step_valid``, ``step_index[9:0]``, ``step_i[15:0]``, ``step_q[15:0]`` at edge
14; AXI ``axi_req`` (level, held until ``axi_ack``), ``axi_write``,
``axi_index[9:0]``, ``axi_wdata[31:0]``, ``axi_ack`` (one cycle),
``axi_rdata[31:0]``; ``axi_cancel`` (drop queued AXI entries);
``pending`` (an AXI entry queued or in flight); ``sweep_active``,
``sweep_addr[7:0]``; ``scan_en``. The bank never answers with an error,
because ``coupling_access`` refuses the accesses that fail. It ignores
``axi_req`` in the cycle that shows ``axi_ack``, and the requester must drop
``axi_req`` in the cycle after the acknowledge. A request is taken only in a
cycle without ``step_valid`` and while at least two of the four queue entries
are free, to keep room for LMS steps.

``phase_generator``: ``valid``, ``index[9:0]``, ``frac[6:0]`` at edge 1 out;
``cos_value[15:0]``, ``sin_value[15:0]`` ready at edge 7. The phase is taken
only with ``valid`` and held otherwise.

``tone_equalizer`` registers ``rx_*`` (edge 1), drives the bank reads, sums,
rotates and subtracts, drives ``out_*`` (edge 12) and the LMS steps (edge 16).
Its other signals:

====================================  ===  ==========================================
Signal                                Dir  Meaning
====================================  ===  ==========================================
cancel_enable, lms_enable             in   ``CONTROL`` fields
lms_shift[5*T-1:0]                    in   ``LMS_SHIFT``
burst_start, burst_tag, burst_end     out  to ``symbol_scheduler``
burst_hit to burst_lms_ok             in   from ``symbol_scheduler``, same cycle
rd_valid, rd_index[9:0], rd_half      out  tone read of every bank (edge 2)
spectrum_lane[32*T-1:0]               in   ``rd_lane`` of the spectrum banks (edge 3)
coupling_lane[32*T-1:0]               in   ``rd_lane`` of the coupling banks (edge 3)
phase_valid, phase_index, phase_frac  out  to ``phase_generator``
cos_value, sin_value                  in   from ``phase_generator`` (edge 7)
step_valid[T-1:0]                     out  one per coupling bank (edge 16)
step_index[10*T-1:0]                  out  one per coupling bank
step_i[16*T-1:0], step_q[16*T-1:0]    out  LMS steps per term
====================================  ===  ==========================================

The step registers are repeated per term so that each sits in its own slice.
``rd_valid`` and ``phase_valid`` are 1 only for tones that are cancelled.
The tone equalizer relies on tones at least four cycles apart: each term's
two complex multipliers form one product over two cycles with two real
multipliers, and three slots hold the spectrum lanes of LMS tones from edge 4
to edge 13.

AXI side
--------

``axi_registers``: the AXI4-Lite slave and the register file on ``aclk``, with
``CONTROL``, ``OFFSET_FREQ``, ``TERM_SHIFT`` and ``LMS_SHIFT`` as outputs to
the core, the counters and status as inputs, and one coupling access port to
``coupling_access``.

``coupling_access`` (on ``clk``) takes the coupling accesses from the AXI
domain by a four-phase handshake and routes each to the bank of its term. The
AXI side raises ``cpl_req`` with ``cpl_write``, ``cpl_term[1:0]``,
``cpl_index[9:0]`` and ``cpl_wdata[31:0]`` held, and waits for ``cpl_ack``,
which comes with ``cpl_rdata[31:0]`` and ``cpl_error`` held. The AXI side then
drops ``cpl_req``, and ``cpl_ack`` falls after it. Each phase lasts at least
one AXI clock cycle, so no edge is missed although the AXI logic only updates
every second core cycle. ``coupling_access`` answers with ``cpl_error`` at
once for a term of ``TERMS`` or more and while ``sweep_active`` is 1. When the
core reset begins with an access outstanding, ``cpl_ack`` is low, and the AXI
side completes the access with SLVERR on seeing ``core_ready`` (sweep over)
low. When ``cpl_req`` falls without an acknowledge (AXI reset), it raises
``axi_cancel`` to the banks. ``cpl_pending`` is 1 while any bank holds an AXI
entry or an access is in flight. Towards bank t it drives the level
``axi_req`` and takes the one-cycle ``axi_ack``.

The AXI side answers a coupling access with SLVERR at once, without raising
``cpl_req``, while ``core_ready`` is low and from an AXI reset until the first
AXI clock edge that sees ``cpl_pending`` low. A write and a read of
COUPLING_DATA share the one handshake and go in turn. When both are ready in
the same cycle, the write goes first.

Wrappers
--------

``clock_gate`` (an ICG cell with the test enable on ``scan_en``) and one
wrapper per SRAM type: ``sram_2048x39``, ``sram_256x256``, ``sram_256x128``,
``sram_256x64``, ``sram_128x64`` and ``regfile_64x64``. Each holds its chip
enable off while ``scan_en`` is high.
