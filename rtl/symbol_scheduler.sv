// Receive symbol scheduler

module symbol_scheduler #(
  parameter int TERMS = 3
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 rx_sym_valid,
  input  logic [3:0]           rx_sym_tag,
  input  logic [21:0]          rx_sym_time,
  input  logic                 rx_sym_listen,
  input  logic                 wr_valid,
  input  logic [14:0]          wr_index,
  input  logic                 wr_new_run,
  input  logic                 silence_clear,
  output logic                 sweep_active,
  output logic [10:0]          sweep_addr,
  output logic                 hist_rd_valid,
  output logic [10:0]          hist_rd_addr,
  input  logic                 hist_rd_grant,
  input  logic [39*TERMS-1:0]  hist_rd_data,
  input  logic                 hist_rd_data_valid,
  output logic                 fft_start,
  output logic                 fft_in_valid,
  output logic [15:0]          fft_in_i,
  output logic [15:0]          fft_in_q,
  input  logic                 fft_out_valid,
  input  logic [9:0]           fft_out_pos,
  output logic [TERMS-1:0]     spec_wr_term_sel,
  output logic                 spec_wr_half,
  input  logic                 burst_start,
  input  logic [3:0]           burst_tag,
  input  logic                 burst_end,
  input  logic                 cancel_enable,
  output logic                 burst_hit,
  output logic                 burst_half,
  output logic [6:0]           burst_frac,
  output logic                 burst_listen,
  output logic                 burst_lms_ok,
  output logic                 fft_busy,
  output logic [3:0]           half_state,
  output logic [15:0]          uncancelled_count,
  output logic [15:0]          lost_count,
  output logic [15:0]          dropped_count,
  output logic                 guard_on,
  output logic [10:0]          guard_window_start,
  output logic [10:0]          drain_limit,
  output logic                 feed_done,
  input  logic                 guard_empty
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FILLED = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  // Symbol start port registers
  logic        symbol_valid;
  logic [3:0]  symbol_tag;
  logic [21:0] symbol_time;
  logic        symbol_listen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      symbol_valid <= 1'b0;
      symbol_tag <= '0;
      symbol_time <= '0;
      symbol_listen <= 1'b0;
    end else begin
      symbol_valid <= rx_sym_valid;
      symbol_tag <= rx_sym_tag;
      symbol_time <= rx_sym_time;
      symbol_listen <= rx_sym_listen;
    end
  end

  // Sweep after core reset
  logic sweep_running;

  assign sweep_active = sweep_running | ~core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_running <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_running) begin
      sweep_addr <= sweep_addr + 11'd1;
      if (sweep_addr == 11'd2047) begin
        sweep_running <= 1'b0;
      end
    end
  end

  // History spans
  logic        newest_valid;
  logic [14:0] newest_start;
  logic [14:0] newest_end;
  logic        previous_valid;
  logic [14:0] previous_start;
  logic [14:0] previous_end;

  history_spans u_spans (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .write_valid    (wr_valid),
    .write_index    (wr_index),
    .write_new_run  (wr_new_run),
    .silence_clear  (silence_clear),
    .newest_valid   (newest_valid),
    .newest_start   (newest_start),
    .newest_end     (newest_end),
    .previous_valid (previous_valid),
    .previous_start (previous_start),
    .previous_end   (previous_end)
  );

  // Transform feed
  logic        feed_start;
  logic        feed_pending;
  logic        feed_busy;
  logic        window_clean;
  logic        window_empty;
  logic        chosen_half;
  logic        accepted_half;
  logic [3:0]  accepted_tag;
  logic [21:0] accepted_time;
  logic        accepted_listen;

  // The accepted start is recorded a cycle late, to keep the start rules off
  // the wide register enables.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      feed_pending <= 1'b0;
      accepted_half <= 1'b0;
      accepted_tag <= '0;
      accepted_time <= '0;
      accepted_listen <= 1'b0;
    end else begin
      feed_pending <= feed_start;
      accepted_half <= chosen_half;
      accepted_tag <= symbol_tag;
      accepted_time <= symbol_time;
      accepted_listen <= symbol_listen;
    end
  end

  assign fft_busy = feed_busy | feed_pending;

  window_feed #(
    .TERMS (TERMS)
  ) u_feed (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .start              (feed_pending),
    .window_start       (accepted_time[21:7]),
    .newest_valid       (newest_valid),
    .newest_start       (newest_start),
    .newest_end         (newest_end),
    .previous_valid     (previous_valid),
    .previous_start     (previous_start),
    .previous_end       (previous_end),
    .busy               (feed_busy),
    .done               (feed_done),
    .window_clean       (window_clean),
    .window_empty       (window_empty),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_addr       (hist_rd_addr),
    .hist_rd_grant      (hist_rd_grant),
    .hist_rd_data       (hist_rd_data),
    .hist_rd_data_valid (hist_rd_data_valid),
    .fft_start          (fft_start),
    .fft_in_valid       (fft_in_valid),
    .fft_in_i           (fft_in_i),
    .fft_in_q           (fft_in_q),
    .fft_out_valid      (fft_out_valid),
    .fft_out_pos        (fft_out_pos),
    .spec_wr_term_sel   (spec_wr_term_sel),
    .guard_on           (guard_on),
    .guard_window_start (guard_window_start),
    .drain_limit        (drain_limit),
    .guard_empty        (guard_empty)
  );

  // Half state
  logic [1:0] state [2];
  logic [3:0] tag [2];
  logic [6:0] frac [2];
  logic       listen [2];
  logic       lms_ok [2];
  logic       last_filled;
  logic       holding;
  logic       held_half;

  logic [1:0] next_state [2];
  logic       next_holding;
  logic       next_held_half;
  logic [1:0] burst_match;
  logic [1:0] tag_reuse;
  logic [1:0] free;
  logic [1:0] filled;
  logic       symbol_event;
  logic       reclaim;
  logic       drop;

  assign half_state = {state[1], state[0]};

  // Burst lookup
  assign burst_match[0] = (state[0] == FILLED) & (tag[0] == burst_tag);
  assign burst_match[1] = (state[1] == FILLED) & (tag[1] == burst_tag);
  assign burst_half = ~burst_match[0];
  assign burst_hit = burst_start & cancel_enable & (|burst_match);
  assign burst_frac = frac[burst_half];
  assign burst_listen = listen[burst_half];
  assign burst_lms_ok = lms_ok[burst_half];

  assign symbol_event = symbol_valid & ~sweep_active;

  // Bursts first, then the symbol start, then the transform end
  always_comb begin
    next_state[0] = state[0];
    next_state[1] = state[1];
    next_holding = holding;
    next_held_half = held_half;
    tag_reuse = '0;
    free = '0;
    filled = '0;
    chosen_half = 1'b0;
    reclaim = 1'b0;
    drop = 1'b0;
    feed_start = 1'b0;

    // Release the held half at the end of its burst
    if (holding & (burst_end | burst_start)) begin
      next_state[held_half] = FREE;
      next_holding = 1'b0;
    end

    // Take the matching half, or free it when not cancelling
    if (burst_start & (|burst_match)) begin
      if (cancel_enable & ~burst_end) begin
        next_state[burst_half] = READING;
        next_holding = 1'b1;
        next_held_half = burst_half;
      end else begin
        next_state[burst_half] = FREE;
      end
    end

    // Apply the start rules in order
    if (symbol_event & fft_busy) begin
      drop = 1'b1;
    end else if (symbol_event) begin
      for (int h = 0; h < 2; h++) begin
        if ((next_state[h] == FILLED) & (tag[h] == symbol_tag)) begin
          tag_reuse[h] = 1'b1;
          next_state[h] = FREE;
        end
        free[h] = (next_state[h] == FREE);
        filled[h] = (next_state[h] == FILLED);
      end
      if (free[0]) begin
        chosen_half = 1'b0;
      end else if (free[1]) begin
        chosen_half = 1'b1;
      end else if (filled[0] & filled[1]) begin
        chosen_half = ~last_filled;
        reclaim = 1'b1;
      end else begin
        chosen_half = filled[1];
        reclaim = |filled;
      end
      drop = ~(|free) & ~(|filled);
      feed_start = ~drop;
      if (!drop) begin
        next_state[chosen_half] = FILLING;
      end
    end

    // Mark the half filled after the last spectrum write
    if (feed_done) begin
      next_state[spec_wr_half] = window_empty ? FREE : FILLED;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int h = 0; h < 2; h++) begin
        state[h] <= FREE;
        tag[h] <= '0;
        frac[h] <= '0;
        listen[h] <= 1'b0;
        lms_ok[h] <= 1'b0;
      end
      last_filled <= 1'b0;
      holding <= 1'b0;
      held_half <= 1'b0;
      spec_wr_half <= 1'b0;
    end else begin
      state[0] <= next_state[0];
      state[1] <= next_state[1];
      holding <= next_holding;
      held_half <= next_held_half;
      if (feed_pending) begin
        tag[accepted_half] <= accepted_tag;
        frac[accepted_half] <= accepted_time[6:0];
        listen[accepted_half] <= accepted_listen;
        spec_wr_half <= accepted_half;
      end
      if (feed_done) begin
        lms_ok[spec_wr_half] <= window_clean;
        last_filled <= spec_wr_half;
      end
    end
  end

  // Event counters
  logic uncancelled_event;
  logic lost_event;
  logic dropped_event;

  // Events are registered before counting, to keep the start rules off the
  // incrementers.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      uncancelled_event <= 1'b0;
      lost_event <= 1'b0;
      dropped_event <= 1'b0;
      uncancelled_count <= '0;
      lost_count <= '0;
      dropped_count <= '0;
    end else begin
      uncancelled_event <= burst_start & ~burst_hit;
      lost_event <= (|tag_reuse) | reclaim;
      dropped_event <= drop;
      if (uncancelled_event) begin
        uncancelled_count <= uncancelled_count + 16'd1;
      end
      if (lost_event) begin
        lost_count <= lost_count + 16'd1;
      end
      if (dropped_event) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

endmodule
