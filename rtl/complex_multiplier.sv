// Pipelined complex multiplier

module complex_multiplier #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter bit CONJUGATE = 1'b0,
  parameter int STAGES    = 1
) (
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic signed [A_WIDTH-1:0]        a_i,
  input  logic signed [A_WIDTH-1:0]        a_q,
  input  logic signed [B_WIDTH-1:0]        b_i,
  input  logic signed [B_WIDTH-1:0]        b_q,
  output logic signed [A_WIDTH+B_WIDTH:0]  product_i,
  output logic signed [A_WIDTH+B_WIDTH:0]  product_q
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  if (STAGES == 1) begin : g_two_parts
    localparam int LOW_WIDTH = A_WIDTH + 9;
    localparam int HIGH_WIDTH = WIDTH - 8;

    // Each real product is split at bit 8 of b, so that one stage forms the
    // partial products and the next adds them with the complex sum.
    logic signed [LOW_WIDTH-1:0]  ii_low;
    logic signed [LOW_WIDTH-1:0]  qq_low;
    logic signed [LOW_WIDTH-1:0]  iq_low;
    logic signed [LOW_WIDTH-1:0]  qi_low;
    logic signed [HIGH_WIDTH-1:0] ii_high;
    logic signed [HIGH_WIDTH-1:0] qq_high;
    logic signed [HIGH_WIDTH-1:0] iq_high;
    logic signed [HIGH_WIDTH-1:0] qi_high;
    logic signed [WIDTH-1:0]      ii;
    logic signed [WIDTH-1:0]      qq;
    logic signed [WIDTH-1:0]      iq;
    logic signed [WIDTH-1:0]      qi;

    // Register the partial products
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        ii_low <= '0;
        qq_low <= '0;
        iq_low <= '0;
        qi_low <= '0;
        ii_high <= '0;
        qq_high <= '0;
        iq_high <= '0;
        qi_high <= '0;
      end else begin
        ii_low <= a_i * $signed({1'b0, b_i[7:0]});
        qq_low <= a_q * $signed({1'b0, b_q[7:0]});
        iq_low <= a_i * $signed({1'b0, b_q[7:0]});
        qi_low <= a_q * $signed({1'b0, b_i[7:0]});
        ii_high <= a_i * $signed(b_i[B_WIDTH-1:8]);
        qq_high <= a_q * $signed(b_q[B_WIDTH-1:8]);
        iq_high <= a_i * $signed(b_q[B_WIDTH-1:8]);
        qi_high <= a_q * $signed(b_i[B_WIDTH-1:8]);
      end
    end

    // Add them in the next stage
    assign ii = WIDTH'({ii_high, 8'd0}) + WIDTH'(ii_low);
    assign qq = WIDTH'({qq_high, 8'd0}) + WIDTH'(qq_low);
    assign iq = WIDTH'({iq_high, 8'd0}) + WIDTH'(iq_low);
    assign qi = WIDTH'({qi_high, 8'd0}) + WIDTH'(qi_low);

    if (CONJUGATE) begin : g_conjugate
      assign product_i = (WIDTH+1)'(ii) + (WIDTH+1)'(qq);
      assign product_q = (WIDTH+1)'(qi) - (WIDTH+1)'(iq);
    end else begin : g_plain
      assign product_i = (WIDTH+1)'(ii) - (WIDTH+1)'(qq);
      assign product_q = (WIDTH+1)'(iq) + (WIDTH+1)'(qi);
    end

  end else begin : g_three_parts
    localparam int PART_WIDTH = A_WIDTH + 6;
    localparam int TOP_WIDTH = A_WIDTH + B_WIDTH - 10;

    // The deeper form splits b at bits 5 and 10 for shallower partial
    // products and registers the complex sum, so it takes one cycle more.
    logic signed [PART_WIDTH-1:0] ii_part [0:1];
    logic signed [PART_WIDTH-1:0] qq_part [0:1];
    logic signed [PART_WIDTH-1:0] iq_part [0:1];
    logic signed [PART_WIDTH-1:0] qi_part [0:1];
    logic signed [TOP_WIDTH-1:0]  ii_top;
    logic signed [TOP_WIDTH-1:0]  qq_top;
    logic signed [TOP_WIDTH-1:0]  iq_top;
    logic signed [TOP_WIDTH-1:0]  qi_top;
    logic signed [WIDTH-1:0]      ii;
    logic signed [WIDTH-1:0]      qq;
    logic signed [WIDTH-1:0]      iq;
    logic signed [WIDTH-1:0]      qi;
    logic signed [WIDTH:0]        sum_i;
    logic signed [WIDTH:0]        sum_q;

    // Register the partial products
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        for (int p = 0; p < 2; p++) begin
          ii_part[p] <= '0;
          qq_part[p] <= '0;
          iq_part[p] <= '0;
          qi_part[p] <= '0;
        end
        ii_top <= '0;
        qq_top <= '0;
        iq_top <= '0;
        qi_top <= '0;
      end else begin
        ii_part[0] <= a_i * $signed({1'b0, b_i[4:0]});
        qq_part[0] <= a_q * $signed({1'b0, b_q[4:0]});
        iq_part[0] <= a_i * $signed({1'b0, b_q[4:0]});
        qi_part[0] <= a_q * $signed({1'b0, b_i[4:0]});
        ii_part[1] <= a_i * $signed({1'b0, b_i[9:5]});
        qq_part[1] <= a_q * $signed({1'b0, b_q[9:5]});
        iq_part[1] <= a_i * $signed({1'b0, b_q[9:5]});
        qi_part[1] <= a_q * $signed({1'b0, b_i[9:5]});
        ii_top <= a_i * $signed(b_i[B_WIDTH-1:10]);
        qq_top <= a_q * $signed(b_q[B_WIDTH-1:10]);
        iq_top <= a_i * $signed(b_q[B_WIDTH-1:10]);
        qi_top <= a_q * $signed(b_i[B_WIDTH-1:10]);
      end
    end

    // Add them and form the complex sum
    assign ii = WIDTH'({ii_top, 10'd0}) + WIDTH'($signed({ii_part[1], 5'd0})) + WIDTH'(ii_part[0]);
    assign qq = WIDTH'({qq_top, 10'd0}) + WIDTH'($signed({qq_part[1], 5'd0})) + WIDTH'(qq_part[0]);
    assign iq = WIDTH'({iq_top, 10'd0}) + WIDTH'($signed({iq_part[1], 5'd0})) + WIDTH'(iq_part[0]);
    assign qi = WIDTH'({qi_top, 10'd0}) + WIDTH'($signed({qi_part[1], 5'd0})) + WIDTH'(qi_part[0]);

    if (CONJUGATE) begin : g_conjugate
      assign sum_i = (WIDTH+1)'(ii) + (WIDTH+1)'(qq);
      assign sum_q = (WIDTH+1)'(qi) - (WIDTH+1)'(iq);
    end else begin : g_plain
      assign sum_i = (WIDTH+1)'(ii) - (WIDTH+1)'(qq);
      assign sum_q = (WIDTH+1)'(iq) + (WIDTH+1)'(qi);
    end

    // Register the products
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        product_i <= '0;
        product_q <= '0;
      end else begin
        product_i <= sum_i;
        product_q <= sum_q;
      end
    end
  end

endmodule
