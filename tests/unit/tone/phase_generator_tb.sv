// Phase generator testbench

module phase_generator_tb;

  localparam int LATENCY = 6;

  logic        clk;
  logic        core_rst_n = 1'b0;
  logic        valid = 1'b0;
  logic [9:0]  index = '0;
  logic [6:0]  frac = '0;
  logic [15:0] cos_value;
  logic [15:0] sin_value;

  int checked = 0;
  int failed = 0;
  int cycle = 0;
  logic [31:0] expected_cos [0:LATENCY];
  logic [31:0] expected_sin [0:LATENCY];
  logic        expected_known [0:LATENCY];

  phase_generator dut (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .valid      (valid),
    .index      (index),
    .frac       (frac),
    .cos_value  (cos_value),
    .sin_value  (sin_value)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Round to the nearest integer, halves away from zero
  function automatic int round_real(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  // Compute the table step from the specification
  function automatic int table_step(logic [9:0] tone_index, logic [6:0] tone_frac);
    int signed_index;
    int theta;
    signed_index = tone_index >= 512 ? int'(tone_index) - 1024 : int'(tone_index);
    theta = (signed_index * int'(tone_frac)) & 32'h1FFFF;
    return ((theta + 64) >> 7) & 32'h3FF;
  endfunction

  function automatic logic [15:0] table_cos(int step);
    return 16'(round_real(16384.0 * $cos(2.0 * 3.14159265358979323846 * real'(step) / 1024.0)));
  endfunction

  function automatic logic [15:0] table_sin(int step);
    return 16'(round_real(16384.0 * $sin(2.0 * 3.14159265358979323846 * real'(step) / 1024.0)));
  endfunction

  // Check the output of the input presented LATENCY cycles ago
  task automatic check_output();
    if (expected_known[LATENCY]) begin
      checked++;
      if (cos_value !== expected_cos[LATENCY][15:0] || sin_value !== expected_sin[LATENCY][15:0]) begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL cycle %0d: cos %0d sin %0d, expected %0d %0d", cycle,
                   $signed(cos_value), $signed(sin_value),
                   $signed(expected_cos[LATENCY][15:0]), $signed(expected_sin[LATENCY][15:0]));
        end
      end
    end
  endtask

  // Advance one cycle, presenting the next input
  task automatic step_cycle(logic next_valid, logic [9:0] next_index, logic [6:0] next_frac);
    @(negedge clk);
    cycle++;
    check_output();
    for (int n = LATENCY; n > 0; n--) begin
      expected_cos[n] = expected_cos[n-1];
      expected_sin[n] = expected_sin[n-1];
      expected_known[n] = expected_known[n-1];
    end
    valid = next_valid;
    if (next_valid) begin
      index = next_index;
      frac = next_frac;
      expected_cos[1] = {16'd0, table_cos(table_step(next_index, next_frac))};
      expected_sin[1] = {16'd0, table_sin(table_step(next_index, next_frac))};
      expected_known[1] = 1'b1;
    end else begin
      index = 10'($urandom);
      frac = 7'($urandom);
      expected_cos[1] = expected_cos[2];
      expected_sin[1] = expected_sin[2];
      expected_known[1] = expected_known[2];
    end
  endtask

  initial begin
    for (int n = 0; n <= LATENCY; n++) begin
      expected_known[n] = 1'b0;
      expected_cos[n] = '0;
      expected_sin[n] = '0;
    end
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;

    // Sweep every index and fractional time
    $display("phase_generator: sweeping 1024 indices by 128 fractional times");
    for (int f = 0; f < 128; f++) begin
      for (int k = 0; k < 1024; k++) begin
        step_cycle(1'b1, 10'(k), 7'(f));
      end
    end

    // Hold the phase while valid is low
    $display("phase_generator: checking that the phase holds between tones");
    for (int n = 0; n < 2000; n++) begin
      step_cycle(($urandom % 3) == 0, 10'($urandom), 7'($urandom));
    end
    repeat (LATENCY + 1) step_cycle(1'b0, '0, '0);

    $display("phase_generator: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked == 0) begin
      $fatal(1, "phase_generator: FAIL");
    end
    $display("phase_generator: PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "phase_generator: watchdog expired");
  end

endmodule
