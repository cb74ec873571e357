// Tone equalizer

module tone_equalizer #(
  parameter int TERMS = 3
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  rx_valid,
  input  logic                  rx_first,
  input  logic                  rx_last,
  input  logic [3:0]            rx_tag,
  input  logic [9:0]            rx_index,
  input  logic [15:0]           rx_i,
  input  logic [15:0]           rx_q,
  input  logic                  cancel_enable,
  input  logic                  lms_enable,
  input  logic [TERMS-1:0]      lms_hold,
  input  logic [5*TERMS-1:0]    lms_shift,
  output logic                  burst_start,
  output logic [3:0]            burst_tag,
  output logic                  burst_end,
  input  logic                  burst_hit,
  input  logic                  burst_half,
  input  logic [6:0]            burst_frac,
  input  logic                  burst_listen,
  input  logic                  burst_lms_ok,
  output logic                  rd_valid,
  output logic [9:0]            rd_index,
  output logic                  rd_half,
  input  logic [32*TERMS-1:0]   spectrum_lane,
  input  logic [32*TERMS-1:0]   coupling_lane,
  output logic                  phase_valid,
  output logic [9:0]            phase_index,
  output logic [6:0]            phase_frac,
  input  logic [15:0]           cos_value,
  input  logic [15:0]           sin_value,
  output logic                  out_valid,
  output logic                  out_first,
  output logic                  out_last,
  output logic [3:0]            out_tag,
  output logic [9:0]            out_index,
  output logic [15:0]           out_i,
  output logic [15:0]           out_q,
  output logic                  out_cancelled,
  output logic [TERMS-1:0]      step_valid,
  output logic [10*TERMS-1:0]   step_index,
  output logic [16*TERMS-1:0]   step_i,
  output logic [16*TERMS-1:0]   step_q
);

  // Round by 2^14 and clamp to 18 bits
  function automatic logic signed [17:0] round_saturate18(input logic signed [35:0] value);
    logic signed [21:0] rounded;
    rounded = 22'((value + 36'sd8192) >>> 14);
    if (rounded > 22'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -22'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

  // Clamp to 16 bits
  function automatic logic signed [15:0] saturate16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sd32767;
    end else if (value < -36'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Tone pipeline, indexed by the edge that loads it
  logic        valid_pipe   [1:11];
  logic [5:0]  frame_pipe   [1:11];
  logic [9:0]  index_pipe   [1:15];
  logic [31:0] receive_pipe [1:10];
  logic        cancel_pipe  [2:11];
  logic        lms_pipe     [2:15];
  logic [1:0]  slot_pipe    [4:12];
  logic [31:0] phase_pipe   [8:11];

  logic        held_cancel;
  logic        held_half;
  logic [6:0]  held_frac;
  logic        held_listen;
  logic        start_cancel;
  logic        tone_cancel;
  logic        tone_lms;

  // Register the receive tone at the port (edge 1)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_pipe[1] <= 1'b0;
      frame_pipe[1] <= '0;
      index_pipe[1] <= '0;
      receive_pipe[1] <= '0;
    end else begin
      valid_pipe[1] <= rx_valid;
      frame_pipe[1] <= {rx_first, rx_last, rx_tag};
      index_pipe[1] <= rx_index;
      receive_pipe[1] <= {rx_i, rx_q};
    end
  end

  // Look up the burst at its first tone
  assign burst_start = valid_pipe[1] && frame_pipe[1][5];
  assign burst_end = valid_pipe[1] && frame_pipe[1][4];
  assign burst_tag = frame_pipe[1][3:0];
  assign start_cancel = burst_hit && cancel_enable;

  always_comb begin
    if (burst_start) begin
      tone_cancel = start_cancel;
      tone_lms = start_cancel && burst_listen && burst_lms_ok && lms_enable;
      rd_half = burst_half;
      phase_frac = burst_frac;
    end else begin
      tone_cancel = valid_pipe[1] && held_cancel;
      tone_lms = valid_pipe[1] && held_cancel && held_listen && lms_enable;
      rd_half = held_half;
      phase_frac = held_frac;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_cancel <= 1'b0;
      held_half <= 1'b0;
      held_frac <= '0;
      held_listen <= 1'b0;
    end else if (burst_start) begin
      held_cancel <= start_cancel && !burst_end;
      held_half <= burst_half;
      held_frac <= burst_frac;
      held_listen <= burst_listen && burst_lms_ok;
    end else if (burst_end) begin
      held_cancel <= 1'b0;
    end
  end

  // Read the banks and start the phase (edge 2)
  assign rd_valid = tone_cancel;
  assign rd_index = index_pipe[1];
  assign phase_valid = tone_cancel;
  assign phase_index = index_pipe[1];

  // Delay the tone beside the arithmetic
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int n = 2; n <= 11; n++) begin
        valid_pipe[n] <= 1'b0;
        frame_pipe[n] <= '0;
        cancel_pipe[n] <= 1'b0;
      end
      for (int n = 2; n <= 10; n++) begin
        receive_pipe[n] <= '0;
      end
      for (int n = 2; n <= 15; n++) begin
        index_pipe[n] <= '0;
        lms_pipe[n] <= 1'b0;
      end
      for (int n = 5; n <= 12; n++) begin
        slot_pipe[n] <= '0;
      end
      for (int n = 9; n <= 11; n++) begin
        phase_pipe[n] <= '0;
      end
    end else begin
      for (int n = 2; n <= 11; n++) begin
        valid_pipe[n] <= valid_pipe[n-1];
        frame_pipe[n] <= frame_pipe[n-1];
      end
      cancel_pipe[2] <= tone_cancel;
      for (int n = 3; n <= 11; n++) begin
        cancel_pipe[n] <= cancel_pipe[n-1];
      end
      for (int n = 2; n <= 10; n++) begin
        receive_pipe[n] <= receive_pipe[n-1];
      end
      for (int n = 2; n <= 15; n++) begin
        index_pipe[n] <= index_pipe[n-1];
      end
      lms_pipe[2] <= tone_lms;
      for (int n = 3; n <= 15; n++) begin
        lms_pipe[n] <= lms_pipe[n-1];
      end
      for (int n = 5; n <= 12; n++) begin
        slot_pipe[n] <= slot_pipe[n-1];
      end
      for (int n = 9; n <= 11; n++) begin
        phase_pipe[n] <= phase_pipe[n-1];
      end
    end
  end

  // Multiply coupling by spectrum per term (edges 4 and 5)
  logic signed [32:0] term_product_i [0:TERMS-1];
  logic signed [32:0] term_product_q [0:TERMS-1];
  logic signed [32:0] term_sum_i     [0:TERMS-1];
  logic signed [32:0] term_sum_q     [0:TERMS-1];

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    serial_complex_multiplier #(
      .A_WIDTH   (16),
      .B_WIDTH   (16),
      .CONJUGATE (1'b0)
    ) u_coupling_multiplier (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .first      (valid_pipe[3]),
      .a_i        (coupling_lane[32*t+16 +: 16]),
      .a_q        (coupling_lane[32*t +: 16]),
      .b_i        (spectrum_lane[32*t+16 +: 16]),
      .b_q        (spectrum_lane[32*t +: 16]),
      .product_i  (term_product_i[t]),
      .product_q  (term_product_q[t])
    );

    // Register each part in its own slice (edges 5 and 6)
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        term_sum_i[t] <= '0;
        term_sum_q[t] <= '0;
      end else begin
        term_sum_i[t] <= term_product_i[t];
        term_sum_q[t] <= term_product_q[t];
      end
    end
  end

  // Sum over terms and round the estimate (edges 6 and 7)
  logic signed [35:0] total_i;
  logic signed [35:0] total_q;
  logic signed [17:0] early_estimate_i;
  logic signed [17:0] estimate_i;
  logic signed [17:0] estimate_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int t = 0; t < TERMS; t++) begin
      total_i = total_i + 36'(term_sum_i[t]);
      total_q = total_q + 36'(term_sum_q[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      early_estimate_i <= '0;
      estimate_i <= '0;
      estimate_q <= '0;
    end else begin
      early_estimate_i <= round_saturate18(total_i);
      estimate_i <= early_estimate_i;
      estimate_q <= round_saturate18(total_q);
    end
  end

  // Rotate by the tone phase (edges 8 to 10)
  logic signed [34:0] rotation_product_i;
  logic signed [34:0] rotation_product_q;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  complex_multiplier #(
    .A_WIDTH   (18),
    .B_WIDTH   (16),
    .CONJUGATE (1'b0),
    .STAGES    (2)
  ) u_rotation (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .a_i        (estimate_i),
    .a_q        (estimate_q),
    .b_i        (cos_value),
    .b_q        (sin_value),
    .product_i  (rotation_product_i),
    .product_q  (rotation_product_q)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
      phase_pipe[8] <= '0;
    end else begin
      rotated_i <= round_saturate18(36'(rotation_product_i));
      rotated_q <= round_saturate18(36'(rotation_product_q));
      phase_pipe[8] <= {cos_value, sin_value};
    end
  end

  // Subtract from the receive tone (edge 11)
  logic signed [15:0] receive_i;
  logic signed [15:0] receive_q;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;

  assign receive_i = receive_pipe[10][31:16];
  assign receive_q = receive_pipe[10][15:0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_i <= '0;
      error_q <= '0;
    end else if (cancel_pipe[10]) begin
      error_i <= saturate16(36'(receive_i) - 36'(rotated_i));
      error_q <= saturate16(36'(receive_q) - 36'(rotated_q));
    end else begin
      error_i <= receive_i;
      error_q <= receive_q;
    end
  end

  // Drive the output registers (edge 12)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_tag <= '0;
      out_index <= '0;
      out_i <= '0;
      out_q <= '0;
      out_cancelled <= 1'b0;
    end else begin
      out_valid <= valid_pipe[11];
      out_first <= frame_pipe[11][5];
      out_last <= frame_pipe[11][4];
      out_tag <= frame_pipe[11][3:0];
      out_index <= index_pipe[11];
      out_i <= error_i;
      out_q <= error_q;
      out_cancelled <= cancel_pipe[11];
    end
  end

  // Rotate the error back (edges 12 and 13)
  logic signed [32:0] back_product_i;
  logic signed [32:0] back_product_q;
  logic signed [17:0] back_i;
  logic signed [17:0] back_q;

  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .CONJUGATE (1'b1)
  ) u_back_rotation (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .a_i        (error_i),
    .a_q        (error_q),
    .b_i        (phase_pipe[11][31:16]),
    .b_q        (phase_pipe[11][15:0]),
    .product_i  (back_product_i),
    .product_q  (back_product_q)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      back_i <= '0;
      back_q <= '0;
    end else if (lms_pipe[12]) begin
      back_i <= round_saturate18(36'(back_product_i));
      back_q <= round_saturate18(36'(back_product_q));
    end
  end

  // Hold the spectrum lanes of LMS tones until edge 13. Three slots are
  // enough, because LMS tones come at least four cycles apart and each slot
  // is read nine cycles after it is written.
  logic [1:0]  write_slot;
  logic [31:0] spectrum_hold [0:2][0:TERMS-1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_slot <= '0;
      slot_pipe[4] <= '0;
      for (int s = 0; s < 3; s++) begin
        for (int t = 0; t < TERMS; t++) begin
          spectrum_hold[s][t] <= '0;
        end
      end
    end else if (lms_pipe[3]) begin
      write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      slot_pipe[4] <= write_slot;
      for (int t = 0; t < TERMS; t++) begin
        spectrum_hold[write_slot][t] <= spectrum_lane[32*t +: 32];
      end
    end
  end

  // Correlate with the conjugate spectrum and scale (edges 14 to 16)
  logic signed [34:0] gradient_product_i [0:TERMS-1];
  logic signed [34:0] gradient_product_q [0:TERMS-1];
  logic signed [34:0] gradient_i         [0:TERMS-1];
  logic signed [15:0] term_step_i        [0:TERMS-1];
  logic signed [15:0] term_step_q        [0:TERMS-1];
  logic               term_step_valid    [0:TERMS-1];
  logic [9:0]         term_step_index    [0:TERMS-1];

  for (genvar t = 0; t < TERMS; t++) begin : g_gradient
    logic [31:0] held_lane;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        held_lane <= '0;
      end else if (lms_pipe[12]) begin
        held_lane <= slot_pipe[12][1] ? spectrum_hold[2][t] : spectrum_hold[{1'b0, slot_pipe[12][0]}][t];
      end
    end

    serial_complex_multiplier #(
      .A_WIDTH   (18),
      .B_WIDTH   (16),
      .CONJUGATE (1'b1)
    ) u_gradient_multiplier (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .first      (lms_pipe[13]),
      .a_i        (back_i),
      .a_q        (back_q),
      .b_i        (held_lane[31:16]),
      .b_q        (held_lane[15:0]),
      .product_i  (gradient_product_i[t]),
      .product_q  (gradient_product_q[t])
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        gradient_i[t] <= '0;
        term_step_i[t] <= '0;
        term_step_q[t] <= '0;
        term_step_valid[t] <= 1'b0;
        term_step_index[t] <= '0;
      end else begin
        gradient_i[t] <= gradient_product_i[t];
        term_step_i[t] <= saturate16(36'(gradient_i[t]) >>> lms_shift[5*t +: 5]);
        term_step_q[t] <= saturate16(36'(gradient_product_q[t]) >>> lms_shift[5*t +: 5]);
        term_step_valid[t] <= lms_pipe[15] && !lms_hold[t];
        term_step_index[t] <= index_pipe[15];
      end
    end

    assign step_i[16*t +: 16] = term_step_i[t];
    assign step_q[16*t +: 16] = term_step_q[t];
    assign step_valid[t] = term_step_valid[t];
    assign step_index[10*t +: 10] = term_step_index[t];
  end

endmodule
