// Reset port register

module reset_register (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // Register the synchronous reset at the port; it needs no reset of its own
  always_ff @(posedge clk) begin
    reset_out <= reset_in;
  end

endmodule
