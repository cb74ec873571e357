// Reggiano-SIC leakage canceller

module reggiano #(
  parameter int TERMS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk_en,
  input  logic        aresetn,

  input  logic        tx_valid,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic [15:0] tx_time,

  input  logic        rx_sym_valid,
  input  logic [3:0]  rx_sym_tag,
  input  logic [21:0] rx_sym_time,
  input  logic        rx_sym_listen,

  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic [3:0]  rx_tag,
  input  logic [9:0]  rx_index,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [3:0]  out_tag,
  output logic [9:0]  out_index,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_cancelled,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Core reset register
  logic core_rst_n;

  reset_register u_core_reset (
    .clk       (clk),
    .reset_in  (rst_n),
    .reset_out (core_rst_n)
  );

  // AXI clock gate, enabled straight from the pin
  logic aclk;

  clock_gate u_axi_clock_gate (
    .clk       (clk),
    .enable    (aclk_en),
    .scan_en   (scan_en),
    .gated_clk (aclk)
  );

  // Register file outputs
  logic                 cancel_enable;
  logic                 lms_enable;
  logic [31:0]          offset_freq;
  logic [5*TERMS-1:0]   term_shift;
  logic [5*TERMS-1:0]   lms_shift;
  logic [TERMS-1:0]     term_off;
  logic [TERMS-1:0]     lms_hold;

  // Scheduler state
  logic                 sweep_active;
  logic [10:0]          sweep_addr;
  logic                 fft_busy;
  logic [3:0]           half_state;
  logic [15:0]          uncancelled_count;
  logic [15:0]          lost_count;
  logic [15:0]          dropped_count;

  // Transmit input
  logic                 s_valid;
  logic [11:0]          s_i;
  logic [11:0]          s_q;
  logic [15:0]          s_time;
  logic                 s_new_run;
  logic [31:0]          s_gap;
  logic                 s_first;
  logic                 silence_clear;

  transmit_input u_transmit_input (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .tx_valid      (tx_valid),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_time       (tx_time),
    .sweep_active  (sweep_active),
    .s_valid       (s_valid),
    .s_i           (s_i),
    .s_q           (s_q),
    .s_time        (s_time),
    .s_new_run     (s_new_run),
    .s_gap         (s_gap),
    .s_first       (s_first),
    .silence_clear (silence_clear)
  );

  // Offset rotation
  logic                 r_valid;
  logic [15:0]          r_i;
  logic [15:0]          r_q;
  logic [15:0]          r_time;
  logic                 r_new_run;

  offset_oscillator u_offset_oscillator (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .s_valid    (s_valid),
    .s_i        (s_i),
    .s_q        (s_q),
    .s_time     (s_time),
    .s_new_run  (s_new_run),
    .s_gap      (s_gap),
    .s_first    (s_first),
    .freq       (offset_freq),
    .r_valid    (r_valid),
    .r_i        (r_i),
    .r_q        (r_q),
    .r_time     (r_time),
    .r_new_run  (r_new_run)
  );

  // Nonlinear terms
  logic                 e_valid;
  logic [19*TERMS-1:0]  e_i;
  logic [19*TERMS-1:0]  e_q;
  logic [TERMS-1:0]     e_sat;
  logic [15:0]          e_time;
  logic                 e_new_run;

  term_expander #(
    .TERMS (TERMS)
  ) u_term_expander (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .r_valid    (r_valid),
    .r_i        (r_i),
    .r_q        (r_q),
    .r_time     (r_time),
    .r_new_run  (r_new_run),
    .term_shift (term_shift),
    .e_valid    (e_valid),
    .e_i        (e_i),
    .e_q        (e_q),
    .e_sat      (e_sat),
    .e_time     (e_time),
    .e_new_run  (e_new_run)
  );

  // Decimators and histories, one per term
  logic [TERMS-1:0]     d_valid;
  logic [19*TERMS-1:0]  d_i;
  logic [19*TERMS-1:0]  d_q;
  logic [TERMS-1:0]     d_sat;
  logic [15*TERMS-1:0]  d_index;
  logic [TERMS-1:0]     d_new_run;

  logic                 hist_rd_valid;
  logic [10:0]          hist_rd_addr;
  logic [TERMS-1:0]     hist_rd_grant;
  logic [TERMS-1:0]     hist_rd_data_valid;
  logic [39*TERMS-1:0]  hist_rd_data;

  logic [39*TERMS-1:0]  hist_in_data;
  logic                 hist_wr_valid;
  logic [10:0]          hist_wr_addr;
  logic [39*TERMS-1:0]  hist_wr_data;

  for (genvar term = 0; term < TERMS; term++) begin : g_history

    halfband_decimator u_decimator (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .e_valid    (e_valid),
      .e_i        (e_i[19*term +: 19]),
      .e_q        (e_q[19*term +: 19]),
      .e_sat      (e_sat[term]),
      .e_time     (e_time),
      .e_new_run  (e_new_run),
      .d_valid    (d_valid[term]),
      .d_i        (d_i[19*term +: 19]),
      .d_q        (d_q[19*term +: 19]),
      .d_sat      (d_sat[term]),
      .d_index    (d_index[15*term +: 15]),
      .d_new_run  (d_new_run[term])
    );

    assign hist_in_data[39*term +: 39] = {d_sat[term], d_i[19*term +: 19], d_q[19*term +: 19]};

    history_bank u_history (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .wr_valid      (hist_wr_valid),
      .wr_addr       (hist_wr_addr),
      .wr_data       (hist_wr_data[39*term +: 39]),
      .sweep_active  (sweep_active),
      .sweep_addr    (sweep_addr),
      .rd_valid      (hist_rd_valid),
      .rd_addr       (hist_rd_addr),
      .rd_grant      (hist_rd_grant[term]),
      .rd_data_valid (hist_rd_data_valid[term]),
      .rd_data       (hist_rd_data[39*term +: 39])
    );

  end

  // History write guard
  logic                 guard_on;
  logic [10:0]          guard_window_start;
  logic [10:0]          drain_limit;
  logic                 feed_done;
  logic                 guard_empty;
  logic                 stash_wr_valid;
  logic [6:0]           stash_wr_addr;
  logic [255:0]         stash_wr_data;
  logic                 stash_wr_grant;
  logic                 stash_rd_valid;
  logic [6:0]           stash_rd_addr;
  logic                 stash_rd_grant;
  logic [255:0]         stash_rd_word;

  history_guard #(
    .TERMS (TERMS)
  ) u_history_guard (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .in_valid           (d_valid[0]),
    .in_addr            (d_index[10:0]),
    .in_data            (hist_in_data),
    .in_new_run         (d_new_run[0]),
    .guard_on           (guard_on),
    .guard_window_start (guard_window_start),
    .drain_limit        (drain_limit),
    .feed_done          (feed_done),
    .empty              (guard_empty),
    .bank_wr_valid      (hist_wr_valid),
    .bank_wr_addr       (hist_wr_addr),
    .bank_wr_data       (hist_wr_data),
    .stash_wr_valid     (stash_wr_valid),
    .stash_wr_addr      (stash_wr_addr),
    .stash_wr_data      (stash_wr_data),
    .stash_wr_grant     (stash_wr_grant),
    .stash_rd_valid     (stash_rd_valid),
    .stash_rd_addr      (stash_rd_addr),
    .stash_rd_grant     (stash_rd_grant),
    .stash_rd_word      (stash_rd_word)
  );

  // Transform
  logic                 fft_start;
  logic                 fft_in_valid;
  logic [15:0]          fft_in_i;
  logic [15:0]          fft_in_q;
  logic                 fft_out_valid;
  logic [9:0]           fft_out_pos;
  logic [15:0]          fft_out_i;
  logic [15:0]          fft_out_q;
  logic [TERMS-1:0]     spec_wr_term_sel;
  logic                 spec_wr_half;

  // Burst lookup between the tone path and the scheduler
  logic                 burst_start;
  logic [3:0]           burst_tag;
  logic                 burst_end;
  logic                 burst_hit;
  logic                 burst_half;
  logic [6:0]           burst_frac;
  logic                 burst_listen;
  logic                 burst_lms_ok;

  symbol_scheduler #(
    .TERMS (TERMS)
  ) u_symbol_scheduler (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .rx_sym_valid       (rx_sym_valid),
    .rx_sym_tag         (rx_sym_tag),
    .rx_sym_time        (rx_sym_time),
    .rx_sym_listen      (rx_sym_listen),
    .wr_valid           (d_valid[0]),
    .wr_index           (d_index[14:0]),
    .wr_new_run         (d_new_run[0]),
    .silence_clear      (silence_clear),
    .sweep_active       (sweep_active),
    .sweep_addr         (sweep_addr),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_addr       (hist_rd_addr),
    .hist_rd_grant      (hist_rd_grant[0]),
    .hist_rd_data_valid (hist_rd_data_valid[0]),
    .hist_rd_data       (hist_rd_data),
    .fft_start          (fft_start),
    .fft_in_valid       (fft_in_valid),
    .fft_in_i           (fft_in_i),
    .fft_in_q           (fft_in_q),
    .fft_out_valid      (fft_out_valid),
    .fft_out_pos        (fft_out_pos),
    .spec_wr_term_sel   (spec_wr_term_sel),
    .spec_wr_half       (spec_wr_half),
    .burst_start        (burst_start),
    .burst_tag          (burst_tag),
    .burst_end          (burst_end),
    .cancel_enable      (cancel_enable),
    .burst_hit          (burst_hit),
    .burst_half         (burst_half),
    .burst_frac         (burst_frac),
    .burst_listen       (burst_listen),
    .burst_lms_ok       (burst_lms_ok),
    .fft_busy           (fft_busy),
    .half_state         (half_state),
    .uncancelled_count  (uncancelled_count),
    .lost_count         (lost_count),
    .dropped_count      (dropped_count),
    .guard_on           (guard_on),
    .guard_window_start (guard_window_start),
    .drain_limit        (drain_limit),
    .feed_done          (feed_done),
    .guard_empty        (guard_empty)
  );

  fft1024 u_fft (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .start      (fft_start),
    .in_valid   (fft_in_valid),
    .in_i       (fft_in_i),
    .in_q       (fft_in_q),
    .out_valid  (fft_out_valid),
    .out_pos    (fft_out_pos),
    .out_i      (fft_out_i),
    .out_q      (fft_out_q)
  );

  // Tone path
  logic                 tone_rd_valid;
  logic                 tone_rd_half;
  logic [9:0]           tone_rd_index;
  logic [32*TERMS-1:0]  spectrum_lane;
  logic [32*TERMS-1:0]  coupling_lane;
  logic                 phase_valid;
  logic [9:0]           phase_index;
  logic [6:0]           phase_frac;
  logic [15:0]          cos_value;
  logic [15:0]          sin_value;
  logic [TERMS-1:0]     step_valid;
  logic [10*TERMS-1:0]  step_index;
  logic [16*TERMS-1:0]  step_i;
  logic [16*TERMS-1:0]  step_q;

  tone_equalizer #(
    .TERMS (TERMS)
  ) u_tone_equalizer (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_last       (rx_last),
    .rx_tag        (rx_tag),
    .rx_index      (rx_index),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .cancel_enable (cancel_enable),
    .lms_enable    (lms_enable),
    .lms_hold      (lms_hold),
    .lms_shift     (lms_shift),
    .burst_start   (burst_start),
    .burst_tag     (burst_tag),
    .burst_end     (burst_end),
    .burst_hit     (burst_hit),
    .burst_half    (burst_half),
    .burst_frac    (burst_frac),
    .burst_listen  (burst_listen),
    .burst_lms_ok  (burst_lms_ok),
    .rd_valid      (tone_rd_valid),
    .rd_half       (tone_rd_half),
    .rd_index      (tone_rd_index),
    .spectrum_lane (spectrum_lane),
    .coupling_lane (coupling_lane),
    .phase_valid   (phase_valid),
    .phase_index   (phase_index),
    .phase_frac    (phase_frac),
    .cos_value     (cos_value),
    .sin_value     (sin_value),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .out_index     (out_index),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_cancelled (out_cancelled),
    .step_valid    (step_valid),
    .step_index    (step_index),
    .step_i        (step_i),
    .step_q        (step_q)
  );

  phase_generator u_phase_generator (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .valid      (phase_valid),
    .index      (phase_index),
    .frac       (phase_frac),
    .cos_value  (cos_value),
    .sin_value  (sin_value)
  );

  // Coupling access from the AXI side
  logic                 cpl_req;
  logic                 cpl_write;
  logic [1:0]           cpl_term;
  logic [9:0]           cpl_index;
  logic [31:0]          cpl_wdata;
  logic                 cpl_ack;
  logic [31:0]          cpl_rdata;
  logic                 cpl_error;
  logic                 cpl_pending;
  logic [TERMS-1:0]     bank_axi_req;
  logic                 bank_axi_write;
  logic [9:0]           bank_axi_index;
  logic [31:0]          bank_axi_wdata;
  logic [TERMS-1:0]     bank_axi_ack;
  logic [32*TERMS-1:0]  bank_axi_rdata;
  logic                 bank_axi_cancel;
  logic [TERMS-1:0]     bank_pending;

  coupling_access #(
    .TERMS (TERMS)
  ) u_coupling_access (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .sweep_active   (sweep_active),
    .cpl_req        (cpl_req),
    .cpl_write      (cpl_write),
    .cpl_term       (cpl_term),
    .cpl_index      (cpl_index),
    .cpl_wdata      (cpl_wdata),
    .cpl_ack        (cpl_ack),
    .cpl_rdata      (cpl_rdata),
    .cpl_error      (cpl_error),
    .cpl_pending    (cpl_pending),
    .bank_req       (bank_axi_req),
    .bank_write     (bank_axi_write),
    .bank_index     (bank_axi_index),
    .bank_wdata     (bank_axi_wdata),
    .bank_ack       (bank_axi_ack),
    .bank_rdata     (bank_axi_rdata),
    .bank_cancel    (bank_axi_cancel),
    .bank_pending   (bank_pending)
  );

  // Spectrum and coupling banks, one slice per term
  // Term 0's spectrum bank also holds the history stash.
  logic [2*TERMS-1:0]   stash_grants;
  logic [256*TERMS-1:0] stash_words;

  assign stash_wr_grant = stash_grants[0];
  assign stash_rd_grant = stash_grants[1];
  assign stash_rd_word = stash_words[255:0];

  for (genvar term = 0; term < TERMS; term++) begin : g_slice

    spectrum_bank u_spectrum (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .wr_valid   (fft_out_valid & spec_wr_term_sel[term]),
      .wr_pos     (fft_out_pos),
      .wr_i       (fft_out_i),
      .wr_q       (fft_out_q),
      .wr_half    (spec_wr_half),
      .rd_valid   (tone_rd_valid),
      .rd_half    (tone_rd_half),
      .rd_index   (tone_rd_index),
      .term_off   (term_off[term]),
      .rd_lane    (spectrum_lane[32*term +: 32]),
      .stash_wr_valid (term == 0 ? stash_wr_valid : 1'b0),
      .stash_wr_addr  (stash_wr_addr),
      .stash_wr_data  (stash_wr_data),
      .stash_wr_grant (stash_grants[2*term]),
      .stash_rd_valid (term == 0 ? stash_rd_valid : 1'b0),
      .stash_rd_addr  (stash_rd_addr),
      .stash_rd_grant (stash_grants[2*term+1]),
      .stash_rd_word  (stash_words[256*term +: 256])
    );

    coupling_bank u_coupling (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .rd_valid     (tone_rd_valid),
      .rd_index     (tone_rd_index),
      .rd_lane      (coupling_lane[32*term +: 32]),
      .step_valid   (step_valid[term]),
      .step_index   (step_index[10*term +: 10]),
      .step_i       (step_i[16*term +: 16]),
      .step_q       (step_q[16*term +: 16]),
      .axi_req      (bank_axi_req[term]),
      .axi_write    (bank_axi_write),
      .axi_index    (bank_axi_index),
      .axi_wdata    (bank_axi_wdata),
      .axi_ack      (bank_axi_ack[term]),
      .axi_rdata    (bank_axi_rdata[32*term +: 32]),
      .axi_cancel   (bank_axi_cancel),
      .pending      (bank_pending[term]),
      .sweep_active (sweep_active),
      .sweep_addr   (sweep_addr[7:0])
    );

  end

  // AXI4-Lite slave and registers
  axi_registers #(
    .TERMS (TERMS)
  ) u_axi_registers (
    .aclk              (aclk),
    .aresetn           (aresetn),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .cancel_enable     (cancel_enable),
    .lms_enable        (lms_enable),
    .offset_freq       (offset_freq),
    .term_shift        (term_shift),
    .lms_shift         (lms_shift),
    .term_off          (term_off),
    .lms_hold          (lms_hold),
    .core_ready        (~sweep_active),
    .coupling_pending  (cpl_pending),
    .fft_busy          (fft_busy),
    .half_state        (half_state),
    .uncancelled_count (uncancelled_count),
    .lost_count        (lost_count),
    .dropped_count     (dropped_count),
    .cpl_req           (cpl_req),
    .cpl_write         (cpl_write),
    .cpl_term          (cpl_term),
    .cpl_index         (cpl_index),
    .cpl_wdata         (cpl_wdata),
    .cpl_ack           (cpl_ack),
    .cpl_rdata         (cpl_rdata),
    .cpl_error         (cpl_error)
  );

endmodule
