// Front end unit testbench

`timescale 1ns/1ps

module front_end_tb;

  parameter int TERMS = 3;
  localparam int DEPTH = 8192;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_valid = 1'b0;
  logic [11:0] tx_i = '0;
  logic [11:0] tx_q = '0;
  logic [15:0] tx_time = '0;
  logic sweep_active = 1'b0;
  logic [31:0] freq = '0;
  logic [5*TERMS-1:0] term_shift = '0;

  logic s_valid;
  logic [11:0] s_i;
  logic [11:0] s_q;
  logic [15:0] s_time;
  logic s_new_run;
  logic [31:0] s_gap;
  logic s_first;
  logic silence_clear;

  logic r_valid;
  logic [15:0] r_i;
  logic [15:0] r_q;
  logic [15:0] r_time;
  logic r_new_run;

  logic e_valid;
  logic [19*TERMS-1:0] e_i;
  logic [19*TERMS-1:0] e_q;
  logic [TERMS-1:0] e_sat;
  logic [15:0] e_time;
  logic e_new_run;

  logic [TERMS-1:0] d_valid;
  logic [19*TERMS-1:0] d_i;
  logic [19*TERMS-1:0] d_q;
  logic [TERMS-1:0] d_sat;
  logic [15*TERMS-1:0] d_index;
  logic [TERMS-1:0] d_new_run;

  always #0.5 clk = ~clk;

  // Units under test
  transmit_input u_transmit_input (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .tx_valid      (tx_valid),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_time       (tx_time),
    .sweep_active  (sweep_active),
    .s_valid       (s_valid),
    .s_i           (s_i),
    .s_q           (s_q),
    .s_time        (s_time),
    .s_new_run     (s_new_run),
    .s_gap         (s_gap),
    .s_first       (s_first),
    .silence_clear (silence_clear)
  );

  offset_oscillator u_offset_oscillator (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .s_valid    (s_valid),
    .s_i        (s_i),
    .s_q        (s_q),
    .s_time     (s_time),
    .s_new_run  (s_new_run),
    .s_gap      (s_gap),
    .s_first    (s_first),
    .freq       (freq),
    .r_valid    (r_valid),
    .r_i        (r_i),
    .r_q        (r_q),
    .r_time     (r_time),
    .r_new_run  (r_new_run)
  );

  term_expander #(
    .TERMS (TERMS)
  ) u_term_expander (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .r_valid    (r_valid),
    .r_i        (r_i),
    .r_q        (r_q),
    .r_time     (r_time),
    .r_new_run  (r_new_run),
    .term_shift (term_shift),
    .e_valid    (e_valid),
    .e_i        (e_i),
    .e_q        (e_q),
    .e_sat      (e_sat),
    .e_time     (e_time),
    .e_new_run  (e_new_run)
  );

  for (genvar term = 0; term < TERMS; term++) begin : g_decimator
    halfband_decimator u_decimator (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .e_valid    (e_valid),
      .e_i        (e_i[19*term +: 19]),
      .e_q        (e_q[19*term +: 19]),
      .e_sat      (e_sat[term]),
      .e_time     (e_time),
      .e_new_run  (e_new_run),
      .d_valid    (d_valid[term]),
      .d_i        (d_i[19*term +: 19]),
      .d_q        (d_q[19*term +: 19]),
      .d_sat      (d_sat[term]),
      .d_index    (d_index[15*term +: 15]),
      .d_new_run  (d_new_run[term])
    );
  end

  // Case files
  logic [255:0] stimulus [DEPTH];
  logic [255:0] expect_s [DEPTH];
  logic [255:0] expect_r [DEPTH];
  logic [255:0] expect_e [DEPTH];
  logic [255:0] expect_d [DEPTH];
  logic [255:0] expect_silence [DEPTH];

  int cycle;
  int errors;
  int index_s;
  int index_r;
  int index_e;
  int index_d;
  int index_silence;

  // Compare one output event with the next expected line of its stream
  task automatic compare(input string name, input logic [255:0] expected, input logic [223:0] got,
                         inout int index);
    if (expected[255:224] == 32'hFFFFFFFF) begin
      errors++;
      if (errors < 20) $display("FAIL %s: unexpected output in cycle %0d", name, cycle);
    end else if (expected[255:224] != cycle || expected[223:0] != got) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s %0d: cycle %0d, expected cycle %0d", name, index, cycle, expected[255:224]);
        $display("  expected %h", expected[223:0]);
        $display("  got      %h", got);
      end
      index++;
    end else begin
      index++;
    end
  endtask

  function automatic logic [223:0] pack_terms(input logic [19*TERMS-1:0] part_i,
                                              input logic [19*TERMS-1:0] part_q,
                                              input logic [TERMS-1:0] sat);
    logic [223:0] packed_terms = '0;
    for (int term = 0; term < TERMS; term++) begin
      packed_terms[39*term +: 39] = {sat[term], part_q[19*term +: 19], part_i[19*term +: 19]};
    end
    return packed_terms;
  endfunction

  task automatic check_outputs();
    logic [223:0] got;
    if (s_valid) begin
      got = '0;
      got[73:0] = {s_first, s_gap, s_new_run, s_time, s_q, s_i};
      compare("s", expect_s[index_s], got, index_s);
    end
    if (silence_clear) begin
      compare("silence", expect_silence[index_silence], '0, index_silence);
    end
    if (r_valid) begin
      got = '0;
      got[48:0] = {r_new_run, r_time, r_q, r_i};
      compare("r", expect_r[index_r], got, index_r);
    end
    if (e_valid) begin
      got = pack_terms(e_i, e_q, e_sat);
      got[133:117] = {e_new_run, e_time};
      compare("e", expect_e[index_e], got, index_e);
    end
    if (d_valid[0]) begin
      got = pack_terms(d_i, d_q, d_sat);
      got[132:117] = {d_new_run[0], d_index[14:0]};
      compare("d", expect_d[index_d], got, index_d);
    end
    for (int term = 1; term < TERMS; term++) begin
      if (d_valid[term] != d_valid[0] || d_index[15*term +: 15] != d_index[14:0]
          || d_new_run[term] != d_new_run[0]) begin
        errors++;
        if (errors < 20) $display("FAIL d: term %0d out of step in cycle %0d", term, cycle);
      end
    end
  endtask

  task automatic check_finished(input string name, input logic [255:0] expected, input int index);
    if (expected[255:224] != 32'hFFFFFFFF) begin
      errors++;
      $display("FAIL %s: output %0d, due in cycle %0d, never came", name, index, expected[255:224]);
    end
  endtask

  // Stimulus and checks, cycle by cycle
  initial begin
    string folder;
    int pointer;
    int reset_left;
    logic [7:0] kind;
    logic done;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL no +case=FOLDER");
      $finish;
    end
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/s.hex"}, expect_s);
    $readmemh({folder, "/r.hex"}, expect_r);
    $readmemh({folder, "/e.hex"}, expect_e);
    $readmemh({folder, "/d.hex"}, expect_d);
    $readmemh({folder, "/silence.hex"}, expect_silence);
    $display("running %s with %0d terms", folder, TERMS);

    repeat (4) @(posedge clk);
    #0.1;
    core_rst_n = 1'b1;
    cycle = 0;
    pointer = 0;
    reset_left = 0;
    done = 1'b0;
    while (!done) begin
      tx_valid = 1'b0;
      while (stimulus[pointer][255:224] == cycle) begin
        kind = stimulus[pointer][223:216];
        case (kind)
          8'd1: begin
            tx_valid = 1'b1;
            tx_i = stimulus[pointer][11:0];
            tx_q = stimulus[pointer][23:12];
            tx_time = stimulus[pointer][39:24];
          end
          8'd2: sweep_active = stimulus[pointer][0];
          8'd3: freq = stimulus[pointer][31:0];
          8'd4: term_shift = stimulus[pointer][5*TERMS-1:0];
          8'd5: reset_left = int'(stimulus[pointer][15:0]);
          default: done = 1'b1;
        endcase
        pointer++;
      end
      core_rst_n = reset_left == 0;
      if (reset_left > 0) reset_left--;
      @(posedge clk);
      #0.1;
      cycle++;
      check_outputs();
      if (cycle % 50000 == 0) $display("cycle %0d, %0d samples checked", cycle, index_s);
    end

    check_finished("s", expect_s[index_s], index_s);
    check_finished("r", expect_r[index_r], index_r);
    check_finished("e", expect_e[index_e], index_e);
    check_finished("d", expect_d[index_d], index_d);
    check_finished("silence", expect_silence[index_silence], index_silence);
    $display("%0d samples, %0d rotated, %0d expanded, %0d decimated, %0d silence clears",
             index_s, index_r, index_e, index_d, index_silence);
    if (errors == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s: %0d errors", folder, errors);
    end
    $finish;
  end

endmodule
