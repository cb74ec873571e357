// 1024-point transform

module fft1024 (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [9:0]  out_pos,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // Valid cycles from a sample to the output of its position
  localparam int LATENCY = 1044;

  logic               start_held;
  logic               advance;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] stage_i [6];
  logic signed [15:0] stage_q [6];
  logic [10:0]        filled;
  logic               primed;
  logic [9:0]         output_position;

  // Register the inputs
  // The registered valid advances every register and delay line, so a
  // cycle without in_valid holds the whole pipeline.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_held <= 1'b0;
      advance <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      start_held <= start;
      advance <= in_valid;
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  // Chain the five stages
  assign stage_i[0] = sample_i;
  assign stage_q[0] = sample_q;

  for (genvar s = 0; s < 5; s++) begin : stages
    fft_stage #(
      .STAGE        (s),
      .INPUT_OFFSET (stage_offset(s))
    ) u_stage (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .start      (start_held),
      .advance    (advance),
      .in_i       (stage_i[s]),
      .in_q       (stage_q[s]),
      .out_i      (stage_i[s+1]),
      .out_q      (stage_q[s+1])
    );
  end

  // Count the samples since start
  fft_counter #(
    .WIDTH (11),
    .START (0)
  ) u_fill_counter (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .start      (start_held),
    .advance    (advance & ~primed),
    .value      (filled)
  );

  assign primed = filled == 11'(LATENCY);

  fft_counter #(
    .WIDTH (10),
    .START (2048 - LATENCY)
  ) u_output_counter (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .start      (start_held),
    .advance    (advance),
    .value      (output_position)
  );

  // Flag the outputs of samples taken after start
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_pos <= '0;
    end else begin
      out_valid <= advance & primed;
      if (advance) begin
        out_pos <= output_position;
      end
    end
  end

  assign out_i = stage_i[5];
  assign out_q = stage_q[5];

  function automatic int stage_offset(input int stage);
    int total;
    total = 0;
    for (int j = 0; j < stage; j++) begin
      total += 3 * (256 >> (2 * j)) + 5;
    end
    return total;
  endfunction

endmodule
