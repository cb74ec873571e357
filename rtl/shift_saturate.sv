// Arithmetic shift and 19-bit saturation

module shift_saturate (
  input  logic [32:0] value,
  input  logic [4:0]  shift,
  output logic [18:0] result,
  output logic        clamped
);

  logic [32:0] shifted;
  logic        too_high;
  logic        too_low;

  assign shifted = $signed(value) >>> shift;
  assign too_high = ~shifted[32] & (|shifted[31:18]);
  assign too_low = shifted[32] & ~(&shifted[31:18]);
  assign clamped = too_high | too_low;

  always_comb begin
    if (too_high) begin
      result = 19'h3FFFF;
    end else if (too_low) begin
      result = 19'h40000;
    end else begin
      result = shifted[18:0];
    end
  end

endmodule
