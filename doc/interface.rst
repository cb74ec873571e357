Reggiano-SIC interface
======================

Ports
-----

==================  =====  ======  ================================================
Port                Dir    Width   Meaning
==================  =====  ======  ================================================
clk                 in     1       core clock, 1.12 GHz
rst_n               in     1       core reset, active low, synchronous to clk
aclk_en             in     1       high in the clk cycle that ends on a rising
                                   edge of the 560 MHz AXI clock
aresetn             in     1       AXI reset, active low, synchronous to the AXI clock
tx_valid            in     1       transmit sample valid, at most one in 7 cycles
tx_i, tx_q          in     12      transmit sample, signed
tx_time             in     16      its air time in 160 Msps samples, wrapping
rx_sym_valid        in     1       receive symbol start
rx_sym_tag          in     4       its tag
rx_sym_time         in     22      window start, 160 Msps units, 6 fractional bits
rx_sym_listen       in     1       listen-only symbol: adapt the coupling
rx_valid            in     1       receive tone valid, at most one in 4 cycles
rx_first, rx_last   in     1       first and last tone of a burst
rx_tag              in     4       tag of the burst's symbol
rx_index            in     10      FFT bin number, 0 to 1023
rx_i, rx_q          in     16      receive tone, signed
out_valid           out    1       corrected tone valid, 10 cycles after rx_valid
out_first, out_last out    1       as received
out_tag, out_index  out    4, 10   as received
out_i, out_q        out    16      corrected tone
out_cancelled       out    1       the tone was cancelled
s_axi_awvalid       in     1       AXI4-Lite write address
s_axi_awready       out    1
s_axi_awaddr        in     12
s_axi_wvalid        in     1       write data
s_axi_wready        out    1
s_axi_wdata         in     32
s_axi_wstrb         in     4
s_axi_bvalid        out    1       write response
s_axi_bready        in     1
s_axi_bresp         out    2
s_axi_arvalid       in     1       read address
s_axi_arready       out    1
s_axi_araddr        in     12
s_axi_rvalid        out    1       read data
s_axi_rready        in     1
s_axi_rdata         out    32
s_axi_rresp         out    2
irq                 out    1       level interrupt, on the AXI clock
scan_en             in     1       scan shift enable
scan_in             in     8       scan chain inputs
scan_out            out    8       scan chain outputs
==================  =====  ======  ================================================

Every input is registered at the port except ``clk``, ``aclk_en``,
``scan_en``, ``s_axi_bready`` and ``s_axi_rready``. The two ready inputs feed
the next state of the registered response channels directly, because a
registered copy would make BVALID and RVALID fall one cycle late or early.
Every output comes from a register.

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
0x008    STATUS               RO    --          [0] core_ready, [1] coupling_pending,
                                                [2] fft_busy, [5:3] TERMS,
                                                [7:6] half 0 state, [9:8] half 1 state
0x00C    IRQ_STATUS           W1C   0           [0] uncancelled burst, [1] lost burst,
                                                [2] dropped start
0x010    IRQ_ENABLE           RW    0           same bits
0x014    OFFSET_FREQ          RW    0           phase step per 160 Msps sample, 2^-32 turn
0x018    TERM_SHIFT           RW    0x000035AD  [5t+4:5t] expander shift of term t (13)
0x01C    LMS_SHIFT            RW    0x00005294  [5t+4:5t] LMS shift of term t (20)
0x020    UNCANCELLED_COUNT    RO    0           [15:0] bursts passed uncancelled
0x024    LOST_COUNT           RO    0           [15:0] bursts lost to reclaim or reused tag
0x028    DROPPED_COUNT        RO    0           [15:0] symbol starts dropped
0x030    COUPLING_INDEX       RW    0           [9:0] tone index, [17:16] term
0x034    COUPLING_DATA        RW    --          [31:16] I, [15:0] Q of the selected lane
=======  ===================  ====  ==========  ==========================================

A write to COUPLING_DATA queues a lane write of the selected coefficient,
whatever the strobes, and its response follows when it is queued. A read of
COUPLING_DATA queues a lane read behind every entry already queued in that
bank, and RVALID rises when the bank answers. Both complete with SLVERR for a
term of TERMS or more, during the core reset and sweep, and after an AXI reset
until no AXI entry is pending.

Only word-aligned addresses are listed, so an address with bits [1:0] other
than 0 is answered with DECERR. Bits that the table does not name read 0 and
ignore writes. The port holds one write and one read at a time, and the two
may overlap. When a write and a read meet on one register, or both on
COUPLING_DATA, the order between them is free. A master that needs the read to
see the write must wait for the write response first.

The counters are in the core domain, count modulo 2^16 and return to zero with
the core reset. An IRQ_STATUS bit is set when its counter changes, and ``irq``
is 1 while any enabled bit is set. A change in the AXI clock cycle of a write
that clears its bit leaves the bit set.

Half state codes: 0 free, 1 filling, 2 filled, 3 reading.
