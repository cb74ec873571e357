// Short delay line in flip-flops

module fft_delay_flops #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        advance,
  input  logic [31:0] push_data,
  output logic [31:0] pop_data
);

  logic [31:0] line [DEPTH];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line <= '{default: '0};
    end else if (advance) begin
      line[0] <= push_data;
      for (int k = 1; k < DEPTH; k++) begin
        line[k] <= line[k-1];
      end
    end
  end

  assign pop_data = line[DEPTH-1];

endmodule
