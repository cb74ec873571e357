// Unit testbench for fft1024

`timescale 1ns / 1ps

module fft_tb;

  localparam int LATENCY = 1044;
  localparam int MAXIMUM_FRAMES = 16;
  localparam int MAXIMUM_SAMPLES = MAXIMUM_FRAMES * 1024 + LATENCY;
  localparam int ABORT_SAMPLES = 1500;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        start = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        out_valid;
  logic [9:0]  out_pos;
  logic [15:0] out_i;
  logic [15:0] out_q;

  fft1024 dut (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .out_valid  (out_valid),
    .out_pos    (out_pos),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  string       vectors;
  int          frames;
  int          split;
  int          stall_mode;
  int          abort_mode;
  int          seed;
  real         period_ns;
  logic [31:0] input_words [MAXIMUM_FRAMES * 1024];
  logic [31:0] expected_words [MAXIMUM_FRAMES * 1024];
  longint      cycle = 0;
  longint      valid_cycles [2][MAXIMUM_SAMPLES];
  int          taken [2];
  int          transform = 0;
  int          first_frame [2];
  int          frame_count [2];
  int          outputs [2];
  int          expected_outputs [2];
  int          source_transform [2];
  int          errors = 0;
  int          stalls = 0;
  bit          finished = 1'b0;

  // Read the options and vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/unit_fft/vectors";
    if (!$value$plusargs("frames=%d", frames)) frames = 8;
    if (!$value$plusargs("split=%d", split)) split = 3;
    if (!$value$plusargs("stall=%d", stall_mode)) stall_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("abort=%d", abort_mode)) abort_mode = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.892857;
    $readmemh({vectors, "/input.hex"}, input_words);
    $readmemh({vectors, "/expected.hex"}, expected_words);
    first_frame[0] = 0;
    frame_count[0] = split;
    first_frame[1] = split;
    frame_count[1] = frames - split;
    expected_outputs[0] = abort_mode == 0 ? split * 1024 : ABORT_SAMPLES - LATENCY;
    expected_outputs[1] = frame_count[1] * 1024;
    void'($urandom(seed));
    $display("fft_tb: %0d frames in two transforms of %0d and %0d, stall mode %0d, abort mode %0d, seed %0d",
             frames, frame_count[0], frame_count[1], stall_mode, abort_mode, seed);
  end

  // Run the clock
  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Decide whether the feed pauses in this cycle
  function automatic bit pause(input int position, input bit flushing);
    case (stall_mode)
      1: return $urandom_range(99) < 30;
      2: return position % 14 == 13 || (flushing && $urandom_range(99) < 10);
      3: return $urandom_range(99) < 3;
      default: return 1'b0;
    endcase
  endfunction

  // Feed one transform and its flush
  // Start mode 0 raises start with the first sample, 1 raises it alone
  // before, and 2 relies on the core reset instead.
  task automatic feed(input int number, input int start_mode, input int samples);
    int word;
    bit flushing;
    int position;
    position = 0;
    if (start_mode == 1) begin
      @(posedge clk);
      start <= 1'b1;
      transform <= number;
      @(posedge clk);
      start <= 1'b0;
      repeat (3) @(posedge clk);
    end
    for (int k = 0; k < samples; k++) begin
      flushing = k >= frame_count[number] * 1024;
      @(posedge clk);
      start <= 1'b0;
      while (pause(position, flushing) && !(k == 0 && start_mode == 0)) begin
        in_valid <= 1'b0;
        in_i <= 16'($urandom);
        in_q <= 16'($urandom);
        stalls++;
        position++;
        @(posedge clk);
      end
      word = first_frame[number] * 1024 + k;
      in_valid <= 1'b1;
      in_i <= flushing ? 16'd0 : input_words[word][31:16];
      in_q <= flushing ? 16'd0 : input_words[word][15:0];
      if (k == 0 && start_mode == 0) begin
        start <= 1'b1;
      end
      transform <= number;
      position++;
    end
    @(posedge clk);
    in_valid <= 1'b0;
    start <= 1'b0;
  endtask

  // Record the cycle of every sample
  // An output belongs to the transform of the sample two cycles before it.
  always @(posedge clk) begin
    source_transform[0] <= transform;
    source_transform[1] <= source_transform[0];
    if (in_valid) begin
      valid_cycles[transform][taken[transform]] <= cycle;
      taken[transform] <= taken[transform] + 1;
    end
  end

  // Compare every output with the golden model
  // Outputs are judged only once the reset has acted.
  always @(posedge clk) begin
    int index;
    int frame;
    int position;
    logic [31:0] expected;
    longint due;
    int number;
    if (core_rst_n && out_valid) begin
      number = source_transform[1];
      index = outputs[number];
      frame = first_frame[number] + index / 1024;
      position = index % 1024;
      expected = expected_words[frame * 1024 + position];
      due = valid_cycles[number][index + LATENCY] + 2;
      if (index >= expected_outputs[number]) begin
        report("output beyond the last frame", index, position, expected);
      end else if (out_pos != 10'(position)) begin
        report("wrong position", index, position, expected);
      end else if ({out_i, out_q} !== expected) begin
        report("wrong value", index, position, expected);
      end else if (index + LATENCY >= taken[number] || cycle != due) begin
        report("wrong latency", index, position, expected);
      end
      outputs[number] <= index + 1;
      if (position == 1023) begin
        $display("fft_tb: transform %0d frame %0d checked at cycle %0d", number, frame, cycle);
      end
    end
  end

  function automatic void report(input string problem, input int index, input int position,
                                 input logic [31:0] expected);
    errors++;
    if (errors <= 10) begin
      $display("fft_tb: ERROR %s: output %0d of transform %0d at cycle %0d, out_pos %0d, got %h, expected position %0d value %h",
               problem, index, transform, cycle, out_pos, {out_i, out_q}, position, expected);
    end
  endfunction

  // Run both transforms
  // Abort mode 1 cuts the first transform short and starts the second at
  // once, and mode 2 does so through a core reset.
  initial begin
    repeat (5) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (7) @(posedge clk);
    case (abort_mode)
      1: begin
        feed(0, 0, ABORT_SAMPLES);
        repeat (3) @(posedge clk);
        feed(1, 0, frame_count[1] * 1024 + LATENCY);
      end
      2: begin
        feed(0, 0, ABORT_SAMPLES);
        repeat (3) @(posedge clk);
        core_rst_n <= 1'b0;
        repeat (2) @(posedge clk);
        core_rst_n <= 1'b1;
        feed(1, 2, frame_count[1] * 1024 + LATENCY);
      end
      default: begin
        feed(0, 0, frame_count[0] * 1024 + LATENCY);
        repeat (40) @(posedge clk);
        feed(1, 1, frame_count[1] * 1024 + LATENCY);
      end
    endcase
    repeat (40) @(posedge clk);
    for (int t = 0; t < 2; t++) begin
      if (outputs[t] != expected_outputs[t]) begin
        errors++;
        $display("fft_tb: ERROR transform %0d gave %0d outputs, expected %0d", t, outputs[t], expected_outputs[t]);
      end
    end
    $display("fft_tb: %0d stall cycles, %0d errors", stalls, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(period_ns * 200000.0);
    if (!finished) begin
      $display("fft_tb: ERROR watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
