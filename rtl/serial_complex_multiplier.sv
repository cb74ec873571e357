// Two-cycle complex multiplier

module serial_complex_multiplier #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic                             first,
  input  logic signed [A_WIDTH-1:0]        a_i,
  input  logic signed [A_WIDTH-1:0]        a_q,
  input  logic signed [B_WIDTH-1:0]        b_i,
  input  logic signed [B_WIDTH-1:0]        b_q,
  output logic signed [A_WIDTH+B_WIDTH:0]  product_i,
  output logic signed [A_WIDTH+B_WIDTH:0]  product_q
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int LOW_WIDTH = A_WIDTH + 9;
  localparam int HIGH_WIDTH = WIDTH - 8;

  // Tones come at most one in four cycles, so two real multipliers serve
  // a complex product: a_i b_i and a_q b_q in the cycle with first, a_q b_i
  // and a_i b_q in the next. product_i is valid in the cycle after the
  // first, product_q in the cycle after the second, and a and b must hold
  // for both. Only a is switched, beside the recoding of b, and each
  // instance keeps its own copy of the cycle flag to keep its fan-out low.
  logic                         second;
  logic signed [A_WIDTH-1:0]    x_operand;
  logic signed [A_WIDTH-1:0]    y_operand;
  logic signed [LOW_WIDTH-1:0]  x_low;
  logic signed [LOW_WIDTH-1:0]  y_low;
  logic signed [HIGH_WIDTH-1:0] x_high;
  logic signed [HIGH_WIDTH-1:0] y_high;
  logic signed [WIDTH:0]        x;
  logic signed [WIDTH:0]        y;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      second <= 1'b0;
    end else begin
      second <= first;
    end
  end

  assign x_operand = second ? a_q : a_i;
  assign y_operand = second ? a_i : a_q;

  // Register the partial products, split at bit 8 of b
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      x_low <= '0;
      y_low <= '0;
      x_high <= '0;
      y_high <= '0;
    end else begin
      x_low <= x_operand * $signed({1'b0, b_i[7:0]});
      y_low <= y_operand * $signed({1'b0, b_q[7:0]});
      x_high <= x_operand * $signed(b_i[B_WIDTH-1:8]);
      y_high <= y_operand * $signed(b_q[B_WIDTH-1:8]);
    end
  end

  // Add them in the next cycle
  assign x = (WIDTH+1)'($signed({x_high, 8'd0})) + (WIDTH+1)'(x_low);
  assign y = (WIDTH+1)'($signed({y_high, 8'd0})) + (WIDTH+1)'(y_low);

  if (CONJUGATE) begin : g_conjugate
    assign product_i = x + y;
    assign product_q = x - y;
  end else begin : g_plain
    assign product_i = x - y;
    assign product_q = x + y;
  end

endmodule
