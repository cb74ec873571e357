// Twiddle multiplier

module fft_multiply (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               advance,
  input  logic signed [15:0] data_i,
  input  logic signed [15:0] data_q,
  input  logic signed [15:0] cos_value,
  input  logic signed [15:0] sin_value,
  output logic signed [15:0] result_i,
  output logic signed [15:0] result_q
);

  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_low;
  logic signed [7:0]  cos_high;
  logic signed [7:0]  sin_high;
  logic signed [24:0] product_ic_low;
  logic signed [24:0] product_qs_low;
  logic signed [24:0] product_is_low;
  logic signed [24:0] product_qc_low;
  logic signed [23:0] product_ic_high;
  logic signed [23:0] product_qs_high;
  logic signed [23:0] product_is_high;
  logic signed [23:0] product_qc_high;
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;

  // Split the twiddle into byte halves
  // A full 16 by 16 product does not fit one cycle at the slow corner, so
  // each product is formed as two 16 by 8 partial products.
  assign cos_low = {1'b0, cos_value[7:0]};
  assign sin_low = {1'b0, sin_value[7:0]};
  assign cos_high = cos_value[15:8];
  assign sin_high = sin_value[15:8];

  // Register the partial products
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      product_ic_low <= '0;
      product_qs_low <= '0;
      product_is_low <= '0;
      product_qc_low <= '0;
      product_ic_high <= '0;
      product_qs_high <= '0;
      product_is_high <= '0;
      product_qc_high <= '0;
    end else if (advance) begin
      product_ic_low <= data_i * cos_low;
      product_qs_low <= data_q * sin_low;
      product_is_low <= data_i * sin_low;
      product_qc_low <= data_q * cos_low;
      product_ic_high <= data_i * cos_high;
      product_qs_high <= data_q * sin_high;
      product_is_high <= data_i * sin_high;
      product_qc_high <= data_q * cos_high;
    end
  end

  // Sum and round
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rounded_i <= '0;
      rounded_q <= '0;
    end else if (advance) begin
      rounded_i <= 19'((((33'(product_ic_high) - 33'(product_qs_high)) <<< 8) + 33'(product_ic_low) - 33'(product_qs_low) + 33'sd8192) >>> 14);
      rounded_q <= 19'((((33'(product_is_high) + 33'(product_qc_high)) <<< 8) + 33'(product_is_low) + 33'(product_qc_low) + 33'sd8192) >>> 14);
    end
  end

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (advance) begin
      result_i <= saturate(rounded_i);
      result_q <= saturate(rounded_q);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
