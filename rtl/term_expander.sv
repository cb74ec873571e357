// Nonlinear term expander

module term_expander #(
  parameter int TERMS = 3
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  r_valid,
  input  logic [15:0]           r_i,
  input  logic [15:0]           r_q,
  input  logic [15:0]           r_time,
  input  logic                  r_new_run,
  input  logic [5*TERMS-1:0]    term_shift,
  output logic                  e_valid,
  output logic [19*TERMS-1:0]   e_i,
  output logic [19*TERMS-1:0]   e_q,
  output logic [TERMS-1:0]      e_sat,
  output logic [15:0]           e_time,
  output logic                  e_new_run
);

  // Two multipliers take every product in fixed steps after r_valid: i * i and q * q in step 1,
  // m * m and i * m in 3, q * m in 4, i * m2 and q * m2 in 6. A held value must be read within
  // seven cycles, because the next sample can replace it after that.
  logic [8:1]  step_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [15:0] sample_time;
  logic        sample_new_run;

  logic [16:0] first_a;
  logic [16:0] first_b;
  logic [16:0] second_a;
  logic [16:0] second_b;
  logic        first_issue;
  logic        second_issue;
  logic [25:0] first_low;
  logic [25:0] first_high;
  logic [25:0] second_low;
  logic [25:0] second_high;
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] first_sum;
  logic [33:0] second_sum;
  logic [31:0] power;
  // verilator lint_on UNUSEDSIGNAL
  logic [32:0] first_product;
  logic [32:0] second_product;
  logic [15:0] magnitude;
  logic [15:0] magnitude_fourth;

  logic [32:0] first_scale_in;
  logic [4:0]  first_shift;
  logic [18:0] first_result;
  logic        first_clamped;
  logic [4:0]  second_shift;
  logic [18:0] second_result;
  logic        second_clamped;

  logic [18:0] term_i [TERMS];
  logic [18:0] term_q [TERMS];
  logic [TERMS-1:0] clamped_i;
  logic [TERMS-1:0] clamped_q;

  // Step control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[7:1], r_valid};
    end
  end

  // Rotated sample
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_time <= '0;
      sample_new_run <= 1'b0;
    end else if (r_valid) begin
      sample_i <= r_i;
      sample_q <= r_q;
      sample_time <= r_time;
      sample_new_run <= r_new_run;
    end
  end

  // Operands by step
  always_comb begin
    first_a = {sample_i[15], sample_i};
    first_b = {sample_i[15], sample_i};
    second_a = {sample_q[15], sample_q};
    second_b = {sample_q[15], sample_q};
    if (step_valid[3]) begin
      first_a = {1'b0, magnitude};
      first_b = {1'b0, magnitude};
      second_a = {sample_i[15], sample_i};
      second_b = {1'b0, magnitude};
    end else if (step_valid[4]) begin
      second_a = {sample_q[15], sample_q};
      second_b = {1'b0, magnitude};
    end else if (step_valid[6]) begin
      first_a = {sample_i[15], sample_i};
      first_b = {1'b0, magnitude_fourth};
      second_a = {sample_q[15], sample_q};
      second_b = {1'b0, magnitude_fourth};
    end
  end

  assign first_issue = step_valid[1] | step_valid[3] | (TERMS > 2 && step_valid[6]);
  assign second_issue = step_valid[1] | step_valid[3] | step_valid[4] | (TERMS > 2 && step_valid[6]);

  // Multipliers
  split_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_first (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .enable       (first_issue),
    .a            (first_a),
    .b            (first_b),
    .product_low  (first_low),
    .product_high (first_high)
  );

  split_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_second (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .enable       (second_issue),
    .a            (second_a),
    .b            (second_b),
    .product_low  (second_low),
    .product_high (second_high)
  );

  assign first_sum = {{8{first_low[25]}}, first_low} + {first_high, 8'd0};
  assign second_sum = {{8{second_low[25]}}, second_low} + {second_high, 8'd0};
  assign power = first_sum[31:0] + second_sum[31:0];

  // Power, magnitude and products
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      magnitude <= '0;
      magnitude_fourth <= '0;
      first_product <= '0;
      second_product <= '0;
    end else begin
      if (step_valid[2]) begin
        magnitude <= power[30:15];
      end
      if (step_valid[4] || step_valid[7]) begin
        first_product <= first_sum[32:0];
      end
      if (step_valid[4] || step_valid[5] || step_valid[7]) begin
        second_product <= second_sum[32:0];
      end
      if (step_valid[5]) begin
        magnitude_fourth <= first_product[31:16];
      end
    end
  end

  // Scaling, the first path also taking the linear term in steps 2 and 3
  always_comb begin
    first_scale_in = first_product;
    first_shift = term_shift[4:0];
    if (step_valid[2]) begin
      first_scale_in = {sample_i[15], sample_i, 16'd0};
    end else if (step_valid[3]) begin
      first_scale_in = {sample_q[15], sample_q, 16'd0};
    end else if (TERMS > 2) begin
      first_shift = term_shift[5*TERMS-1 -: 5];
    end
  end

  assign second_shift = step_valid[8] && TERMS > 2 ? term_shift[5*TERMS-1 -: 5] : term_shift[9:5];

  shift_saturate u_first_scale (
    .value   (first_scale_in),
    .shift   (first_shift),
    .result  (first_result),
    .clamped (first_clamped)
  );

  shift_saturate u_second_scale (
    .value   (second_product),
    .shift   (second_shift),
    .result  (second_result),
    .clamped (second_clamped)
  );

  // Terms as they are scaled
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int term = 0; term < 2; term++) begin
        term_i[term] <= '0;
        term_q[term] <= '0;
        clamped_i[term] <= 1'b0;
        clamped_q[term] <= 1'b0;
      end
    end else begin
      if (step_valid[2]) begin
        term_i[0] <= first_result;
        clamped_i[0] <= first_clamped;
      end
      if (step_valid[3]) begin
        term_q[0] <= first_result;
        clamped_q[0] <= first_clamped;
      end
      if (step_valid[5]) begin
        term_i[1] <= second_result;
        clamped_i[1] <= second_clamped;
      end
      if (step_valid[6]) begin
        term_q[1] <= second_result;
        clamped_q[1] <= second_clamped;
      end
    end
  end

  if (TERMS > 2) begin : g_fifth
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        term_i[2] <= '0;
        term_q[2] <= '0;
        clamped_i[2] <= 1'b0;
        clamped_q[2] <= 1'b0;
      end else if (step_valid[8]) begin
        term_i[2] <= first_result;
        clamped_i[2] <= first_clamped;
        term_q[2] <= second_result;
        clamped_q[2] <= second_clamped;
      end
    end
  end

  // Expanded sample
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      e_valid <= 1'b0;
      e_time <= '0;
      e_new_run <= 1'b0;
    end else begin
      e_valid <= step_valid[8];
      if (step_valid[7]) begin
        e_time <= sample_time;
        e_new_run <= sample_new_run;
      end
    end
  end

  for (genvar term = 0; term < TERMS; term++) begin : g_output
    assign e_i[19*term +: 19] = term_i[term];
    assign e_q[19*term +: 19] = term_q[term];
    assign e_sat[term] = clamped_i[term] | clamped_q[term];
  end

endmodule
