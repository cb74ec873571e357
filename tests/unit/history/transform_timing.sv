// Transform timing stand-in

module transform_timing #(
  parameter int LATENCY = 1044
) (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       start,
  input  logic       in_valid,
  output logic       out_valid,
  output logic [9:0] out_pos
);

  logic        start_held;
  logic        advance;
  logic [10:0] fill_count;
  logic [10:0] filled;
  logic        primed;
  logic [9:0]  output_count;
  logic [9:0]  output_position;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_held <= 1'b0;
      advance <= 1'b0;
    end else begin
      start_held <= start;
      advance <= in_valid;
    end
  end

  // Count the samples since start as the transform's counters do
  assign filled = start_held ? '0 : fill_count;
  assign output_position = start_held ? 10'(2048 - LATENCY) : output_count;
  assign primed = filled == 11'(LATENCY);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_count <= '0;
      output_count <= 10'(2048 - LATENCY);
    end else begin
      fill_count <= (advance & ~primed) ? filled + 11'd1 : filled;
      output_count <= advance ? output_position + 10'd1 : output_position;
    end
  end

  // Flag the outputs of primed samples
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_pos <= '0;
    end else begin
      out_valid <= advance & primed;
      if (advance) begin
        out_pos <= output_position;
      end
    end
  end

endmodule
