// Delay-line stand-in for the transform

module transform_stand_in #(
  parameter int LATENCY = 1040
) (
  input  logic        clk,
  input  logic        start,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [9:0]  out_pos,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic [31:0] samples [$];
  int          count;

  // Pass every input through after LATENCY further inputs
  always_ff @(posedge clk) begin
    out_valid <= 1'b0;
    if (start) begin
      samples.delete();
      count <= 0;
    end else if (in_valid) begin
      samples.push_back({in_i, in_q});
      count <= count + 1;
      if (count >= LATENCY) begin
        out_valid <= 1'b1;
        out_pos <= 10'((count - LATENCY) % 1024);
        {out_i, out_q} <= samples.pop_front();
      end
    end
  end

endmodule
