// Half-band decimator

module halfband_decimator (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        e_valid,
  input  logic [18:0] e_i,
  input  logic [18:0] e_q,
  input  logic        e_sat,
  input  logic [15:0] e_time,
  input  logic        e_new_run,
  output logic        d_valid,
  output logic [18:0] d_i,
  output logic [18:0] d_q,
  output logic        d_sat,
  output logic [14:0] d_index,
  output logic        d_new_run
);

  // Taps h[2j] act on odd-time samples and pair up as h[2j] = h[18 - 2j], pairs 0 to 4
  // holding 7, -20, 42, -94 and 320 as signed powers of two
  localparam int WIDTH = 30;
  localparam int STATES = 9;
  localparam int PAIRS = 5;
  localparam int CENTER_STATE = 4;
  localparam int SCALE_BITS = 10;

  function automatic int pair_count(int pair);
    case (pair)
      2, 3:    return 3;
      default: return 2;
    endcase
  endfunction

  function automatic logic [2:0] pair_negative(int pair);
    case (pair)
      0:       return 3'b010;
      1:       return 3'b011;
      3:       return 3'b001;
      default: return 3'b000;
    endcase
  endfunction

  function automatic logic [14:0] pair_power(int pair);
    case (pair)
      0:       return {5'd0, 5'd0, 5'd3};
      1:       return {5'd0, 5'd2, 5'd4};
      2:       return {5'd1, 5'd3, 5'd5};
      3:       return {5'd1, 5'd5, 5'd7};
      default: return {5'd0, 5'd6, 5'd8};
    endcase
  endfunction

  // Negated terms whose +1 the product row had no room for
  function automatic int pair_deficit(int pair);
    logic [2:0] negative;
    negative = pair_negative(pair);
    case (pair_count(pair))
      1:       return int'(negative[0]);
      2:       return int'(negative[0]) + int'(negative[1]);
      default: return int'(negative[1]) + int'(negative[2]);
    endcase
  endfunction

  logic        odd_sample;
  logic [3:1]  update_step;
  logic        chain_clear;
  logic [18:0] sample_i;
  logic [18:0] sample_q;
  logic        sample_sat;
  logic [14:0] sample_index;
  logic        sample_new_run;
  logic [18:0] even_i;
  logic [18:0] even_q;
  logic        even_sat;
  logic        even_valid;
  logic        center_use;
  logic        pending_new_run;

  logic [18:0] chain_sample;
  logic [18:0] center_sample;
  logic [WIDTH-1:0] lead_sum [1:STATES];
  logic [WIDTH-1:0] lead_carry [1:STATES];
  logic [WIDTH-1:0] lag_sum [1:STATES];
  logic [WIDTH-1:0] lag_carry [1:STATES];
  logic [WIDTH-1:0] chain_sum [1:STATES+1];
  logic [WIDTH-1:0] chain_carry [1:STATES+1];
  logic [WIDTH-1:0] next_sum [0:STATES];
  logic [WIDTH-1:0] next_carry [0:STATES];
  logic [WIDTH-1:0] product_sum [PAIRS];
  logic [WIDTH-1:0] product_carry [PAIRS];
  logic [WIDTH-1:0] center_sum;
  logic [WIDTH-1:0] center_carry;
  logic [WIDTH-1:0] round_sum;
  logic [WIDTH-1:0] round_carry;
  logic [WIDTH-1:0] output_sum;
  logic [WIDTH-1:0] output_carry;

  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0] merged;
  // verilator lint_on UNUSEDSIGNAL
  logic [WIDTH-SCALE_BITS-1:0] scaled;
  logic        too_high;
  logic        too_low;
  logic [18:0] saturated;
  logic        clamped_i;

  // Input sample by time parity
  assign odd_sample = e_time[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      update_step <= '0;
      sample_i <= '0;
      sample_q <= '0;
      sample_sat <= 1'b0;
      sample_index <= '0;
      sample_new_run <= 1'b0;
      even_i <= '0;
      even_q <= '0;
      even_sat <= 1'b0;
      even_valid <= 1'b0;
      center_use <= 1'b0;
      pending_new_run <= 1'b0;
    end else begin
      update_step <= {update_step[2:1], e_valid & odd_sample};
      if (e_valid && odd_sample) begin
        sample_i <= e_i;
        sample_q <= e_q;
        sample_sat <= e_sat;
        sample_index <= e_time[15:1];
        sample_new_run <= e_new_run | pending_new_run;
        center_use <= even_valid & ~e_new_run;
        pending_new_run <= 1'b0;
      end
      if (e_valid && !odd_sample) begin
        even_i <= e_i;
        even_q <= e_q;
        even_sat <= e_sat;
        even_valid <= 1'b1;
        pending_new_run <= e_new_run;
      end
    end
  end

  // A new run clears the chain before its first update
  assign chain_clear = e_valid & e_new_run;

  // I in the first update cycle, Q in the second
  assign chain_sample = update_step[1] ? sample_i : sample_q;
  assign center_sample = !center_use ? 19'd0 : update_step[1] ? even_i : even_q;

  // Chain inputs
  for (genvar state = 1; state <= STATES; state++) begin : g_chain
    assign chain_sum[state] = lag_sum[state];
    assign chain_carry[state] = lag_carry[state];
  end

  assign chain_sum[STATES+1] = '0;
  assign chain_carry[STATES+1] = '0;

  // One product per symmetric pair of taps
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    spt_product #(
      .WIDTH    (WIDTH),
      .COUNT    (pair_count(pair)),
      .NEGATIVE (pair_negative(pair)),
      .POWER    (pair_power(pair))
    ) u_product (
      .sample        (chain_sample),
      .product_sum   (product_sum[pair]),
      .product_carry (product_carry[pair])
    );
  end

  // Transposed taps
  for (genvar tap = 0; tap <= STATES; tap++) begin : g_tap
    localparam int PAIR = tap < PAIRS ? tap : STATES - tap;

    spt_tap #(
      .WIDTH   (WIDTH),
      .SINGLE  (pair_count(PAIR) == 1),
      .DEFICIT (pair_deficit(PAIR))
    ) u_tap (
      .in_sum        (chain_sum[tap+1]),
      .in_carry      (chain_carry[tap+1]),
      .product_sum   (product_sum[PAIR]),
      .product_carry (product_carry[PAIR]),
      .out_sum       (next_sum[tap]),
      .out_carry     (next_carry[tap])
    );
  end

  // Centre tap h[9] on the even sample, four output periods deep
  carry_save_adder #(
    .WIDTH (WIDTH)
  ) u_center (
    .a        (next_sum[CENTER_STATE]),
    .b        (next_carry[CENTER_STATE]),
    .c        ({{(WIDTH-19-SCALE_BITS+1){center_sample[18]}}, center_sample, {(SCALE_BITS-1){1'b0}}}),
    .carry_in (1'b0),
    .sum      (center_sum),
    .carry    (center_carry)
  );

  // Rounding constant for the output
  carry_save_adder #(
    .WIDTH (WIDTH)
  ) u_round (
    .a        (next_sum[0]),
    .b        (next_carry[0]),
    .c        (WIDTH'(1) << (SCALE_BITS - 1)),
    .carry_in (1'b0),
    .sum      (round_sum),
    .carry    (round_carry)
  );

  // Lead takes the part being updated and lag keeps the other, so that I and Q share the taps
  always_ff @(posedge clk) begin
    for (int state = 1; state <= STATES; state++) begin
      if (!core_rst_n || chain_clear) begin
        lead_sum[state] <= '0;
        lead_carry[state] <= '0;
        lag_sum[state] <= '0;
        lag_carry[state] <= '0;
      end else if (update_step[1] || update_step[2]) begin
        if (state == CENTER_STATE) begin
          lead_sum[state] <= center_sum;
          lead_carry[state] <= center_carry;
        end else begin
          lead_sum[state] <= next_sum[state];
          lead_carry[state] <= next_carry[state];
        end
        lag_sum[state] <= lead_sum[state];
        lag_carry[state] <= lead_carry[state];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      output_sum <= '0;
      output_carry <= '0;
    end else if (update_step[1] || update_step[2]) begin
      output_sum <= round_sum;
      output_carry <= round_carry;
    end
  end

  // Vector merge, scaling and saturation, I then Q
  assign merged = output_sum + output_carry;
  assign scaled = merged[WIDTH-1:SCALE_BITS];
  assign too_high = ~scaled[WIDTH-SCALE_BITS-1] & scaled[WIDTH-SCALE_BITS-2];
  assign too_low = scaled[WIDTH-SCALE_BITS-1] & ~scaled[WIDTH-SCALE_BITS-2];

  always_comb begin
    if (too_high) begin
      saturated = 19'h3FFFF;
    end else if (too_low) begin
      saturated = 19'h40000;
    end else begin
      saturated = scaled[18:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      d_valid <= 1'b0;
      d_i <= '0;
      d_q <= '0;
      d_sat <= 1'b0;
      d_index <= '0;
      d_new_run <= 1'b0;
      clamped_i <= 1'b0;
    end else begin
      d_valid <= update_step[3];
      if (update_step[2]) begin
        d_i <= saturated;
        clamped_i <= too_high | too_low;
      end
      if (update_step[3]) begin
        d_q <= saturated;
        d_sat <= clamped_i | too_high | too_low | sample_sat | (center_use & even_sat);
        d_index <= sample_index;
        d_new_run <= sample_new_run;
      end
    end
  end

endmodule
