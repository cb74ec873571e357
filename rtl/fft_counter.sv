// Transform position counter

module fft_counter #(
  parameter int WIDTH = 10,
  parameter int START = 0
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             start,
  input  logic             advance,
  output logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] count;

  // Restart from the frame alignment
  assign value = start ? WIDTH'(START) : count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= WIDTH'(START);
    end else if (advance) begin
      count <= value + 1'b1;
    end else begin
      count <= value;
    end
  end

endmodule
