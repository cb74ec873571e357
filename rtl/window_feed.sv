// Transform window feed

module window_feed #(
  parameter int TERMS = 3
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 start,
  input  logic [14:0]          window_start,
  input  logic                 newest_valid,
  input  logic [14:0]          newest_start,
  input  logic [14:0]          newest_end,
  input  logic                 previous_valid,
  input  logic [14:0]          previous_start,
  input  logic [14:0]          previous_end,
  output logic                 busy,
  output logic                 done,
  output logic                 window_clean,
  output logic                 window_empty,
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
  output logic                 guard_on,
  output logic [10:0]          guard_window_start,
  output logic [10:0]          drain_limit,
  input  logic                 guard_empty
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] FLUSH = 2'd2;
  localparam logic [1:0] SETTLE = 2'd3;

  logic [1:0]  state;
  logic [1:0]  term;
  logic [9:0]  position;
  logic [14:0] window_index;
  logic [3:0]  settle_count;

  logic        snap_newest_valid;
  logic [14:0] snap_newest_start;
  logic [14:0] snap_newest_end;
  logic [14:0] snap_newest_length;
  logic        snap_previous_valid;
  logic [14:0] snap_previous_start;
  logic [14:0] snap_previous_length;
  logic [14:0] snap_window_start;

  logic        issue_flush;
  logic        frame_end;
  logic        last_frame_end;

  logic        stage1_flush;
  logic [1:0]  stage1_term;
  logic [14:0] stage1_newest_offset;
  logic [14:0] stage1_previous_offset;
  logic [14:0] stage1_age;
  logic        stage1_present;

  logic        stage2_flush;
  logic [1:0]  stage2_term;
  logic        stage2_present;
  logic        stage2_saturated;
  logic [15:0] stage2_i;
  logic [15:0] stage2_q;
  logic        sample_valid;
  logic        sample_clean;
  logic        window_seen;

  assign busy = (state != IDLE);
  assign hist_rd_valid = (state == READ);
  assign hist_rd_addr = window_index[10:0];
  assign frame_end = fft_out_valid & (fft_out_pos == 10'd1023);
  assign last_frame_end = frame_end & spec_wr_term_sel[0];
  assign done = (state == SETTLE) & (settle_count == 4'd15);

  // Flush once the history guard is empty
  // Term 0's frame is written over the guard's stash, so the flush, which
  // brings that frame out, waits until every held write has left the stash.
  assign issue_flush = (state == FLUSH) & ~last_frame_end & guard_empty;

  // Tell the history guard which window addresses are still to be read
  assign guard_on = start | (state == READ);
  assign guard_window_start = start ? window_start[10:0] : snap_window_start[10:0];
  assign drain_limit = start ? 11'd0
                     : ((state != READ) ? 11'd1024
                     : ((term == '0) ? {1'b0, position} : 11'd0));

  // Sequence the terms, the flush and the settling wait
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      term <= '0;
      position <= '0;
      window_index <= '0;
      settle_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            term <= 2'(TERMS - 1);
            position <= '0;
            window_index <= window_start;
          end
        end
        READ: begin
          if (hist_rd_grant) begin
            position <= position + 10'd1;
            window_index <= window_index + 15'd1;
            if (position == 10'd1023) begin
              window_index <= snap_window_start;
              if (term == '0) begin
                state <= FLUSH;
              end else begin
                term <= term - 2'd1;
              end
            end
          end
        end
        FLUSH: begin
          if (last_frame_end) begin
            state <= SETTLE;
            settle_count <= '0;
          end
        end
        default: begin
          settle_count <= settle_count + 4'd1;
          if (done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Snapshot the spans at the symbol start
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snap_newest_valid <= 1'b0;
      snap_newest_start <= '0;
      snap_newest_end <= '0;
      snap_newest_length <= '0;
      snap_previous_valid <= 1'b0;
      snap_previous_start <= '0;
      snap_previous_length <= '0;
      snap_window_start <= '0;
    end else if (start) begin
      snap_newest_valid <= newest_valid;
      snap_newest_start <= newest_start;
      snap_newest_end <= newest_end;
      snap_newest_length <= newest_end - newest_start;
      snap_previous_valid <= previous_valid;
      snap_previous_start <= previous_start;
      snap_previous_length <= previous_end - previous_start;
      snap_window_start <= window_start;
    end
  end

  // Presence test, offsets then compares
  assign stage1_present = ~stage1_flush
                        & (stage1_age <= 15'd2047)
                        & ((snap_newest_valid & (stage1_newest_offset <= snap_newest_length))
                          | (snap_previous_valid & (stage1_previous_offset <= snap_previous_length)));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_flush <= 1'b0;
      stage1_term <= '0;
      stage1_newest_offset <= '0;
      stage1_previous_offset <= '0;
      stage1_age <= '0;
      stage2_flush <= 1'b0;
      stage2_term <= '0;
      stage2_present <= 1'b0;
    end else begin
      stage1_flush <= issue_flush;
      stage1_term <= term;
      stage1_newest_offset <= window_index - snap_newest_start;
      stage1_previous_offset <= window_index - snap_previous_start;
      stage1_age <= snap_newest_end - window_index;
      stage2_flush <= stage1_flush;
      stage2_term <= stage1_term;
      stage2_present <= stage1_present;
    end
  end

  // Select the term of the returning word
  always_comb begin
    stage2_saturated = hist_rd_data[38];
    stage2_i = hist_rd_data[37:22];
    stage2_q = hist_rd_data[18:3];
    for (int t = 1; t < TERMS; t++) begin
      if (stage2_term == 2'(t)) begin
        stage2_saturated = hist_rd_data[39*t + 38];
        stage2_i = hist_rd_data[39*t + 22 +: 16];
        stage2_q = hist_rd_data[39*t + 3 +: 16];
      end
    end
  end

  assign sample_valid = hist_rd_data_valid | stage2_flush;
  assign sample_clean = stage2_present & ~stage2_saturated;
  assign window_empty = ~window_seen;

  // Drive the transform input, zero where missing
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fft_start <= 1'b0;
      fft_in_valid <= 1'b0;
      fft_in_i <= '0;
      fft_in_q <= '0;
      window_clean <= 1'b0;
      window_seen <= 1'b0;
    end else begin
      fft_start <= start;
      fft_in_valid <= sample_valid;
      if (sample_valid) begin
        fft_in_i <= stage2_present ? stage2_i : 16'd0;
        fft_in_q <= stage2_present ? stage2_q : 16'd0;
      end
      if (start) begin
        window_clean <= 1'b1;
        window_seen <= 1'b0;
      end else if (hist_rd_data_valid) begin
        window_clean <= window_clean & sample_clean;
        window_seen <= window_seen | stage2_present;
      end
    end
  end

  // Steer each output frame to its term bank, the last term first
  // Term 0 goes last, so that the history guard can hold writes in its bank,
  // which lies beside the history banks, until term 0's frame comes.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spec_wr_term_sel <= '0;
    end else if (start) begin
      spec_wr_term_sel <= TERMS'(1) << (TERMS - 1);
    end else if (frame_end) begin
      spec_wr_term_sel <= spec_wr_term_sel >> 1;
    end
  end

endmodule
