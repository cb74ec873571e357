// Radix-2^2 delay feedback stage

module fft_stage #(
  parameter int STAGE = 0,
  parameter int INPUT_OFFSET = 0
) (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               advance,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int BLOCK = 1024 >> (2 * STAGE);
  localparam int WIDTH = 10 - 2 * STAGE;
  localparam int HALF = BLOCK / 2;
  localparam int QUARTER = BLOCK / 4;

  // Align the counters to the input stream
  // A lag is the number of advances from the transform input to the sample
  // that a step sees, so a counter that starts at minus its lag gives that
  // sample's position within the block. The twiddle counter runs two samples
  // ahead to cover the angle and table registers.
  localparam int FIRST_LAG = INPUT_OFFSET;
  localparam int SECOND_LAG = FIRST_LAG + HALF + 1;
  localparam int TWIDDLE_LAG = SECOND_LAG + QUARTER - 2;

  logic [WIDTH-1:0]   first_position;
  logic [WIDTH-1:0]   second_position;
  logic               first_store;
  logic [31:0]        first_delayed;
  logic signed [15:0] first_delayed_i;
  logic signed [15:0] first_delayed_q;
  logic signed [15:0] first_sum_i;
  logic signed [15:0] first_sum_q;
  logic signed [15:0] first_difference_i;
  logic signed [15:0] first_difference_q;
  logic [31:0]        first_push;
  logic signed [15:0] middle_i;
  logic signed [15:0] middle_q;
  logic               second_store;
  logic               second_rotate;
  logic [31:0]        second_delayed;
  logic signed [15:0] second_delayed_i;
  logic signed [15:0] second_delayed_q;
  logic signed [15:0] second_sum_i;
  logic signed [15:0] second_sum_q;
  logic signed [15:0] second_difference_i;
  logic signed [15:0] second_difference_q;
  logic [31:0]        second_push;
  logic signed [15:0] butterfly_i;
  logic signed [15:0] butterfly_q;

  fft_counter #(
    .WIDTH (WIDTH),
    .START ((BLOCK - FIRST_LAG % BLOCK) % BLOCK)
  ) u_first_counter (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .start      (start),
    .advance    (advance),
    .value      (first_position)
  );

  fft_counter #(
    .WIDTH (WIDTH),
    .START ((BLOCK - SECOND_LAG % BLOCK) % BLOCK)
  ) u_second_counter (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .start      (start),
    .advance    (advance),
    .value      (second_position)
  );

  // First butterfly, span of half a block
  assign first_store = ~first_position[WIDTH-1];
  assign first_delayed_i = first_delayed[31:16];
  assign first_delayed_q = first_delayed[15:0];
  assign first_sum_i = half_sum(first_delayed_i, in_i);
  assign first_sum_q = half_sum(first_delayed_q, in_q);
  assign first_difference_i = half_difference(first_delayed_i, in_i);
  assign first_difference_q = half_difference(first_delayed_q, in_q);
  assign first_push = first_store ? {in_i, in_q} : {first_difference_i, first_difference_q};

  fft_delay #(
    .DEPTH (HALF)
  ) u_first_delay (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .push_data  (first_push),
    .pop_data   (first_delayed)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      middle_i <= '0;
      middle_q <= '0;
    end else if (advance) begin
      middle_i <= first_store ? first_delayed_i : first_sum_i;
      middle_q <= first_store ? first_delayed_q : first_sum_q;
    end
  end

  // Second butterfly, span of a quarter
  // The last quarter enters multiplied by -j, so its real and imaginary parts
  // swap and the new imaginary part is negated inside the adders.
  assign second_store = ~second_position[WIDTH-2];
  assign second_rotate = second_position[WIDTH-1] & second_position[WIDTH-2];
  assign second_delayed_i = second_delayed[31:16];
  assign second_delayed_q = second_delayed[15:0];
  assign second_sum_i = half_sum(second_delayed_i, second_rotate ? middle_q : middle_i);
  assign second_sum_q = second_rotate ? half_difference(second_delayed_q, middle_i) : half_sum(second_delayed_q, middle_q);
  assign second_difference_i = half_difference(second_delayed_i, second_rotate ? middle_q : middle_i);
  assign second_difference_q = second_rotate ? half_sum(second_delayed_q, middle_i) : half_difference(second_delayed_q, middle_q);
  assign second_push = second_store ? {middle_i, middle_q} : {second_difference_i, second_difference_q};

  fft_delay #(
    .DEPTH (QUARTER)
  ) u_second_delay (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .push_data  (second_push),
    .pop_data   (second_delayed)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      butterfly_i <= '0;
      butterfly_q <= '0;
    end else if (advance) begin
      butterfly_i <= second_store ? second_delayed_i : second_sum_i;
      butterfly_q <= second_store ? second_delayed_q : second_sum_q;
    end
  end

  if (STAGE < 4) begin : rotation
    logic [WIDTH-1:0]   twiddle_position;
    logic [1:0]         twiddle_quarter;
    logic [WIDTH-3:0]   twiddle_step;
    logic [9:0]         step_multiple;
    logic [9:0]         angle;
    logic signed [15:0] cos_value;
    logic signed [15:0] sin_value;

    fft_counter #(
      .WIDTH (WIDTH),
      .START ((BLOCK - TWIDDLE_LAG % BLOCK) % BLOCK)
    ) u_twiddle_counter (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .start      (start),
      .advance    (advance),
      .value      (twiddle_position)
    );

    // Form the angle of W(k) in steps of 1/1024 turn
    assign twiddle_quarter = twiddle_position[WIDTH-1:WIDTH-2];
    assign twiddle_step = twiddle_position[WIDTH-3:0];

    always_comb begin
      case (twiddle_quarter)
        2'd0: step_multiple = 10'd0;
        2'd1: step_multiple = 10'(twiddle_step) << 1;
        2'd2: step_multiple = 10'(twiddle_step);
        default: step_multiple = (10'(twiddle_step) << 1) + 10'(twiddle_step);
      endcase
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        angle <= '0;
      end else if (advance) begin
        angle <= step_multiple << (2 * STAGE);
      end
    end

    fft_twiddle u_twiddle (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .advance    (advance),
      .angle      (angle),
      .cos_value  (cos_value),
      .sin_value  (sin_value)
    );

    fft_multiply u_multiply (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .advance    (advance),
      .data_i     (butterfly_i),
      .data_q     (butterfly_q),
      .cos_value  (cos_value),
      .sin_value  (sin_value),
      .result_i   (out_i),
      .result_q   (out_q)
    );
  end else begin : last
    assign out_i = butterfly_i;
    assign out_q = butterfly_q;
  end

  function automatic logic signed [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    return 16'((17'(a) + 17'(b)) >>> 1);
  endfunction

  function automatic logic signed [15:0] half_difference(input logic signed [15:0] a, input logic signed [15:0] b);
    return 16'((17'(a) - 17'(b)) >>> 1);
  endfunction

endmodule
