// Transmit sample input

module transmit_input (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        tx_valid,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic [15:0] tx_time,
  input  logic        sweep_active,
  output logic        s_valid,
  output logic [11:0] s_i,
  output logic [11:0] s_q,
  output logic [15:0] s_time,
  output logic        s_new_run,
  output logic [31:0] s_gap,
  output logic        s_first,
  output logic        silence_clear
);

  // 56,000 cycles are exactly 8,000 ticks of 7 cycles
  localparam logic [31:0] SILENCE_TICKS = 32'd8000;

  logic        port_valid;
  logic [11:0] port_i;
  logic [11:0] port_q;
  logic [15:0] port_time;

  logic        accept;
  logic        silence_now;
  logic        consecutive;
  logic        seen;
  logic        run_open;
  logic [15:0] previous_time;
  logic [2:0]  elapsed_phase;
  logic [31:0] elapsed_ticks;

  // Port registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
      port_i <= '0;
      port_q <= '0;
      port_time <= '0;
    end else begin
      port_valid <= tx_valid;
      port_i <= tx_i;
      port_q <= tx_q;
      port_time <= tx_time;
    end
  end

  // Acceptance and run detection
  assign accept = port_valid & ~sweep_active;
  assign silence_now = run_open && !accept && elapsed_ticks == SILENCE_TICKS && elapsed_phase == 3'd0;
  assign consecutive = port_time == previous_time + 16'd1;

  // Cycles since the last accepted sample, as ticks and phase
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      elapsed_phase <= 3'd0;
      elapsed_ticks <= '0;
    end else if (accept) begin
      elapsed_phase <= 3'd1;
      elapsed_ticks <= '0;
    end else if (elapsed_phase == 3'd6) begin
      elapsed_phase <= 3'd0;
      elapsed_ticks <= elapsed_ticks + 32'd1;
    end else begin
      elapsed_phase <= elapsed_phase + 3'd1;
    end
  end

  // Run state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seen <= 1'b0;
      run_open <= 1'b0;
      previous_time <= '0;
    end else begin
      if (accept) begin
        seen <= 1'b1;
        run_open <= 1'b1;
        previous_time <= port_time;
      end else if (silence_now) begin
        run_open <= 1'b0;
      end
    end
  end

  // Accepted sample
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s_valid <= 1'b0;
      s_i <= '0;
      s_q <= '0;
      s_time <= '0;
      s_new_run <= 1'b0;
      s_gap <= '0;
      s_first <= 1'b0;
      silence_clear <= 1'b0;
    end else begin
      s_valid <= accept;
      silence_clear <= silence_now;
      if (accept) begin
        s_i <= port_i;
        s_q <= port_q;
        s_time <= port_time;
        s_new_run <= ~run_open | ~consecutive;
        s_gap <= elapsed_ticks;
        s_first <= ~seen;
      end
    end
  end

endmodule
