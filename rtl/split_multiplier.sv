// Two-cycle signed multiplier

module split_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 17
) (
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       enable,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+8:0]         product_low,
  output logic [A_WIDTH+B_WIDTH-9:0] product_high
);

  // Partial products of the low byte and the signed upper part of b
  logic signed [A_WIDTH+8:0]         low;
  logic signed [A_WIDTH+B_WIDTH-9:0] high;

  assign low = $signed(a) * $signed({1'b0, b[7:0]});
  assign high = $signed(a) * $signed(b[B_WIDTH-1:8]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else if (enable) begin
      product_low <= low;
      product_high <= high;
    end
  end

endmodule
