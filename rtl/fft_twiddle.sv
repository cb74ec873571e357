// Twiddle factor lookup

module fft_twiddle (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               advance,
  input  logic [9:0]         angle,
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic        upper;
  logic [7:0]  index;
  logic [14:0] cos_magnitude;
  logic [14:0] sin_magnitude;
  logic [1:0]  quadrant_held;
  logic [14:0] cos_part;
  logic [14:0] sin_part;
  logic signed [15:0] cos_positive;
  logic signed [15:0] sin_positive;

  // Fold the angle into the first octant
  assign quadrant = angle[9:8];
  assign offset = angle[7:0];
  assign upper = offset > 8'd128;
  assign index = upper ? 8'd0 - offset : offset;

  fft_twiddle_table u_table (
    .index         (index),
    .cos_magnitude (cos_magnitude),
    .sin_magnitude (sin_magnitude)
  );

  // Register the quarter-wave values
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quadrant_held <= '0;
      cos_part <= '0;
      sin_part <= '0;
    end else if (advance) begin
      quadrant_held <= quadrant;
      cos_part <= upper ? sin_magnitude : cos_magnitude;
      sin_part <= upper ? cos_magnitude : sin_magnitude;
    end
  end

  // Unfold by quadrant
  // The outputs are c = cos and s = -sin of the angle.
  assign cos_positive = {1'b0, cos_part};
  assign sin_positive = {1'b0, sin_part};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cos_value <= '0;
      sin_value <= '0;
    end else if (advance) begin
      case (quadrant_held)
        2'd0: begin
          cos_value <= cos_positive;
          sin_value <= -sin_positive;
        end
        2'd1: begin
          cos_value <= -sin_positive;
          sin_value <= -cos_positive;
        end
        2'd2: begin
          cos_value <= -cos_positive;
          sin_value <= sin_positive;
        end
        default: begin
          cos_value <= sin_positive;
          sin_value <= cos_positive;
        end
      endcase
    end
  end

endmodule
