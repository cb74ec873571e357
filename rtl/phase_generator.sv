// Tone phase generator

module phase_generator (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        valid,
  input  logic [9:0]  index,
  input  logic [6:0]  frac,
  output logic [15:0] cos_value,
  output logic [15:0] sin_value
);

  logic        tone_valid;
  logic [9:0]  tone_index;
  logic [6:0]  tone_frac;
  logic [16:6] theta;
  logic [9:0]  step;
  logic [8:0]  cos_address;
  logic [8:0]  sin_address;
  logic        cos_negative;
  logic        sin_negative;
  logic [14:0] cos_lookup;
  logic [14:0] sin_lookup;
  logic [14:0] cos_magnitude;
  logic [14:0] sin_magnitude;
  logic        cos_negative_late;
  logic        sin_negative_late;

  // Register the tone (edge 2)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tone_valid <= 1'b0;
      tone_index <= '0;
      tone_frac <= '0;
    end else begin
      tone_valid <= valid;
      if (valid) begin
        tone_index <= index;
        tone_frac <= frac;
      end
    end
  end

  // Multiply index by fractional time (edge 3)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      theta <= '0;
    end else if (tone_valid) begin
      theta <= 11'(({{7{tone_index[9]}}, tone_index} * {10'd0, tone_frac}) >> 6);
    end
  end

  // Round to a table step (edge 4)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      step <= '0;
    end else begin
      step <= theta[16:7] + {9'd0, theta[6]};
    end
  end

  // Fold into the first quadrant (edge 5)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cos_address <= '0;
      sin_address <= '0;
      cos_negative <= 1'b0;
      sin_negative <= 1'b0;
    end else begin
      cos_address <= step[8] ? 9'd256 - {1'b0, step[7:0]} : {1'b0, step[7:0]};
      sin_address <= step[8] ? {1'b0, step[7:0]} : 9'd256 - {1'b0, step[7:0]};
      cos_negative <= step[9] ^ step[8];
      sin_negative <= step[9];
    end
  end

  // Look up the magnitudes (edge 6)
  cosine_table u_cos_table (
    .address   (cos_address),
    .magnitude (cos_lookup)
  );

  cosine_table u_sin_table (
    .address   (sin_address),
    .magnitude (sin_lookup)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cos_magnitude <= '0;
      sin_magnitude <= '0;
      cos_negative_late <= 1'b0;
      sin_negative_late <= 1'b0;
    end else begin
      cos_magnitude <= cos_lookup;
      sin_magnitude <= sin_lookup;
      cos_negative_late <= cos_negative;
      sin_negative_late <= sin_negative;
    end
  end

  // Apply the signs (edge 7)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cos_value <= '0;
      sin_value <= '0;
    end else begin
      cos_value <= cos_negative_late ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
      sin_value <= sin_negative_late ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    end
  end

endmodule
