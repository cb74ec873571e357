// History write guard unit testbench

module history_guard_tb #(
  parameter int TERMS = 3
);

  localparam int WINDOW = 1024;
  localparam int DEPTH = 2048;
  localparam int WRITE_GAP = 14;
  localparam int MIN_LEAD = WINDOW - 1;
  localparam int MAX_LEAD = 1700;
  localparam int MAX_JUMP = 760;
  localparam int LATENCY = 1044;
  localparam int DONE_LIMIT = 4500;
  localparam int FEED_SAMPLES = TERMS * WINDOW;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  longint cycle = 0;
  int checks = 0;
  int errors = 0;
  int seed = 1;
  int transforms = 12;

  always #1 clk = ~clk;

  // Front end and feed control
  logic                in_valid = 1'b0;
  logic [10:0]         in_addr = '0;
  logic [39*TERMS-1:0] in_data = '0;
  logic                start = 1'b0;
  logic [14:0]         window_start = '0;
  logic [14:0]         newest_start = '0;
  logic [14:0]         newest_end = '0;

  // Tone reads on the other half
  logic                tone_rd_valid = 1'b0;
  logic [9:0]          tone_rd_index = '0;
  logic                fill_half = 1'b0;

  // Guard outputs
  logic                guard_wr_valid;
  logic [10:0]         guard_wr_addr;
  logic [39*TERMS-1:0] guard_wr_data;
  logic                stash_wr_valid;
  logic [6:0]          stash_wr_addr;
  logic [255:0]        stash_wr_data;
  logic                stash_wr_grant;
  logic                stash_rd_valid;
  logic [6:0]          stash_rd_addr;
  logic                stash_rd_grant;
  logic [255:0]        stash_rd_word;

  // Bank ports
  logic                bank_wr_valid;
  logic [10:0]         bank_wr_addr;
  logic [39*TERMS-1:0] bank_wr_data;
  logic                hist_rd_valid;
  logic [10:0]         hist_rd_addr;
  logic [TERMS-1:0]    hist_rd_grant;
  logic [TERMS-1:0]    hist_rd_data_valid;
  logic [39*TERMS-1:0] hist_rd_data;

  // Feed outputs
  logic                busy;
  logic                done;
  logic                window_clean;
  logic                window_empty;
  logic                fft_start;
  logic                fft_in_valid;
  logic [15:0]         fft_in_i;
  logic [15:0]         fft_in_q;
  logic                fft_out_valid;
  logic [9:0]          fft_out_pos;
  logic [TERMS-1:0]    spec_wr_term_sel;
  logic                guard_on;
  logic [10:0]         guard_window_start;
  logic [10:0]         drain_limit;
  logic [31:0]         tone_lane;

  history_guard #(
    .TERMS (TERMS)
  ) u_guard (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .in_valid           (in_valid),
    .in_addr            (in_addr),
    .in_data            (in_data),
    .guard_on           (guard_on),
    .guard_window_start (guard_window_start),
    .drain_limit        (drain_limit),
    .feed_done          (done),
    .bank_wr_valid      (guard_wr_valid),
    .bank_wr_addr       (guard_wr_addr),
    .bank_wr_data       (guard_wr_data),
    .stash_wr_valid     (stash_wr_valid),
    .stash_wr_addr      (stash_wr_addr),
    .stash_wr_data      (stash_wr_data),
    .stash_wr_grant     (stash_wr_grant),
    .stash_rd_valid     (stash_rd_valid),
    .stash_rd_addr      (stash_rd_addr),
    .stash_rd_grant     (stash_rd_grant),
    .stash_rd_word      (stash_rd_word)
  );

`ifdef HISTORY_GUARD_BYPASS
  // Write the front end straight into the banks, which the feed check must catch
  assign bank_wr_valid = in_valid;
  assign bank_wr_addr = in_addr;
  assign bank_wr_data = in_data;
`else
  assign bank_wr_valid = guard_wr_valid;
  assign bank_wr_addr = guard_wr_addr;
  assign bank_wr_data = guard_wr_data;
`endif

  // Bank image after the writes landed, compared at negedge
  logic [38:0] landed [TERMS][DEPTH];
  bit          bank_check_due = 1'b0;

  for (genvar t = 0; t < TERMS; t++) begin : gen_bank
    history_bank u_bank (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (1'b0),
      .wr_valid      (bank_wr_valid),
      .wr_addr       (bank_wr_addr),
      .wr_data       (bank_wr_data[39*t +: 39]),
      .sweep_active  (1'b0),
      .sweep_addr    (11'd0),
      .rd_valid      (hist_rd_valid),
      .rd_addr       (hist_rd_addr),
      .rd_grant      (hist_rd_grant[t]),
      .rd_data_valid (hist_rd_data_valid[t]),
      .rd_data       (hist_rd_data[39*t +: 39])
    );

    // Compare every word with the newest write to its address
    always @(negedge clk) begin
      if (bank_check_due) begin
        for (int a = 0; a < DEPTH; a++) begin
          check(u_bank.u_sram.u_macro.memory[a] === landed[t][a],
                $sformatf("bank mismatch term %0d address %0d: holds %h, newest write %h",
                          t, a, u_bank.u_sram.u_macro.memory[a], landed[t][a]));
        end
      end
    end
  end

  window_feed #(
    .TERMS (TERMS)
  ) u_feed (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .start              (start),
    .window_start       (window_start),
    .newest_valid       (1'b1),
    .newest_start       (newest_start),
    .newest_end         (newest_end),
    .previous_valid     (1'b0),
    .previous_start     (15'd0),
    .previous_end       (15'd0),
    .busy               (busy),
    .done               (done),
    .window_clean       (window_clean),
    .window_empty       (window_empty),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_addr       (hist_rd_addr),
    .hist_rd_grant      (hist_rd_grant[0]),
    .hist_rd_data       (hist_rd_data),
    .hist_rd_data_valid (hist_rd_data_valid[0]),
    .fft_start          (fft_start),
    .fft_in_valid       (fft_in_valid),
    .fft_in_i           (fft_in_i),
    .fft_in_q           (fft_in_q),
    .fft_out_valid      (fft_out_valid),
    .fft_out_pos        (fft_out_pos),
    .spec_wr_term_sel   (spec_wr_term_sel),
    .guard_on           (guard_on),
    .guard_window_start (guard_window_start),
    .drain_limit        (drain_limit)
  );

  transform_timing #(
    .LATENCY (LATENCY)
  ) u_transform (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .start      (fft_start),
    .in_valid   (fft_in_valid),
    .out_valid  (fft_out_valid),
    .out_pos    (fft_out_pos)
  );

  // Term 0's spectrum bank takes the last frame and holds the stash
  spectrum_bank u_spectrum (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .wr_valid       (fft_out_valid & spec_wr_term_sel[0]),
    .wr_pos         (fft_out_pos),
    .wr_i           ({6'd0, fft_out_pos}),
    .wr_q           ({6'd63, ~fft_out_pos}),
    .wr_half        (fill_half),
    .rd_valid       (tone_rd_valid),
    .rd_half        (~fill_half),
    .rd_index       (tone_rd_index),
    .term_off       (1'b0),
    .rd_lane        (tone_lane),
    .stash_wr_valid (stash_wr_valid),
    .stash_wr_addr  (stash_wr_addr),
    .stash_wr_data  (stash_wr_data),
    .stash_wr_grant (stash_wr_grant),
    .stash_rd_valid (stash_rd_valid),
    .stash_rd_addr  (stash_rd_addr),
    .stash_rd_grant (stash_rd_grant),
    .stash_rd_word  (stash_rd_word)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  function automatic int wrap15(input int value);
    return ((value % 32768) + 32768) % 32768;
  endfunction

  // Stimulus state
  bit front_end_on = 1'b0;
  int next_index = 0;
  int newest_index = 0;
  int writes_total = 0;
  int writes_after_start = 0;
  int gap_left = 0;
  int jump_at = -1;
  int jump_size = 0;
  int lead = 0;
  int starts_issued = 0;
  int idle_left = 0;
  int start_align = 1;
  bit wrote_last = 1'b0;
  int tone_left = 0;
  bit tone_dense = 1'b0;

  // Choose the window from the newest index, then the jump to come
  task automatic issue_start();
    bit first;
    first = (starts_issued == 0);
    if (first) begin
      lead = MAX_LEAD;
      jump_at = 0;
      jump_size = MAX_JUMP;
    end else if (start_align == 1 && $urandom_range(0, 1) == 1) begin
      // Jump on the write of the start cycle itself, into the window
      lead = $urandom_range(1500, MAX_LEAD);
      jump_at = 0;
      jump_size = $urandom_range(DEPTH - 1 - lead, MAX_JUMP);
    end else begin
      lead = ($urandom_range(0, 1) == 1) ? $urandom_range(1500, MAX_LEAD) : $urandom_range(MIN_LEAD, MAX_LEAD);
      jump_at = $urandom_range(0, 160);
      jump_size = $urandom_range(0, MAX_JUMP);
    end
    window_start = 15'(wrap15(newest_index - lead));
    newest_start = 15'(wrap15(newest_index - (DEPTH - 1)));
    newest_end = 15'(newest_index);
    fill_half = 1'($urandom_range(0, 1));
    tone_dense = 1'($urandom_range(0, 1));
    start = 1'b1;
    writes_after_start = 0;
    starts_issued++;
    idle_left = $urandom_range(1, 40);
    start_align = $urandom_range(0, 2);
  endtask

  // Write the next index, jumping ahead once per transform
  task automatic issue_write();
    int index;
    index = next_index;
    if (writes_after_start == jump_at) begin
      index = wrap15(index + jump_size);
      jump_at = -1;
    end
    in_valid = 1'b1;
    in_addr = 11'(index % DEPTH);
    for (int t = 0; t < TERMS; t++) begin
      in_data[39*t +: 39] = 39'({$urandom, $urandom});
    end
    newest_index = index;
    next_index = wrap15(index + 1);
    writes_after_start++;
    writes_total++;
    gap_left = WRITE_GAP - 1;
    if ($urandom_range(0, 3) == 0) begin
      gap_left += $urandom_range(1, 3);
    end
  endtask

  // Drive the ports at negedge
  always @(negedge clk) begin
    wrote_last = in_valid;
    start = 1'b0;
    in_valid = 1'b0;
    tone_rd_valid = 1'b0;
    if (core_rst_n && front_end_on) begin
      // Start a transform once the feed is idle, in any cycle, with a write or just after one
      if (writes_total > DEPTH + 16 && starts_issued < transforms && !busy) begin
        if (idle_left > 0) begin
          idle_left--;
        end else if (start_align == 0 || (start_align == 1 && gap_left == 0) || (start_align == 2 && wrote_last)) begin
          issue_start();
        end
      end

      // Write one history word at the front end's pace
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        issue_write();
      end

      // Read a tone from the other half, at most one in 4 cycles
      if (tone_left > 0) begin
        tone_left--;
      end else if (tone_dense || $urandom_range(0, 1) == 1) begin
        tone_rd_valid = 1'b1;
        tone_rd_index = 10'($urandom);
        tone_left = 3;
      end
    end
  end

  // Monitor state
  logic [38:0]  shadow [TERMS][DEPTH];
  logic [38:0]  window_copy [TERMS][WINDOW];
  logic [255:0] other_half [128];
  bit           transform_open = 1'b0;
  bit           other_half_of = 1'b0;
  int           w0 = 0;
  longint       start_cycle = 0;
  int           samples = 0;
  int           window_writes = 0;
  int           ahead_writes = 0;
  int           transforms_done = 0;
  int           feed_checks = 0;
  int           feed_errors = 0;
  int           window_writes_total = 0;
  int           ahead_writes_total = 0;
  int           start_writes = 0;
  int           longest = 0;
  int           stashed = 0;
  int           stashed_total = 0;
  int           stash_left = 0;
  int           stash_unread = 0;
  int           stash_peak = 0;
  int           stash_left_most = 0;
  bit           feed_reading = 1'b0;
  bit           previous_valid = 1'b0;
  logic [10:0]  previous_addr;
  logic [39*TERMS-1:0] previous_data;

  // Check at posedge, then advance the models
  always @(posedge clk) begin
    cycle <= cycle + 1;
    bank_check_due = 1'b0;
    if (core_rst_n) begin
      // Land the previous cycle's write in the bank image
      if (previous_valid) begin
        for (int t = 0; t < TERMS; t++) begin
          landed[t][previous_addr] = previous_data[39*t +: 39];
        end
      end

      // Take the window as it stands before this cycle's write
      if (start) begin
        check(!transform_open, "start while a transform is open");
        transform_open = 1'b1;
        w0 = int'(window_start);
        start_cycle = cycle;
        samples = 0;
        stashed = 0;
        stash_left = 0;
        window_writes = 0;
        ahead_writes = 0;
        for (int t = 0; t < TERMS; t++) begin
          for (int j = 0; j < WINDOW; j++) begin
            window_copy[t][j] = shadow[t][(w0 + j) % DEPTH];
          end
        end
        other_half_of = ~fill_half;
        for (int k = 0; k < 128; k++) begin
          other_half[k] = u_spectrum.u_sram.u_macro.memory[{other_half_of, 7'(k)}];
        end
      end

      // Compare every sample given to the transform, the last term first
      if (fft_in_valid) begin
        check(transform_open, "transform input outside a transform");
        if (samples < FEED_SAMPLES) begin
          int t;
          int j;
          logic [38:0] word;
          bit match;
          t = TERMS - 1 - samples / WINDOW;
          j = samples % WINDOW;
          word = window_copy[t][j];
          match = (fft_in_i === word[37:22]) && (fft_in_q === word[18:3]);
          feed_checks++;
          if (!match) begin
            feed_errors++;
          end
          check(match,
                $sformatf("feed mismatch term %0d sample %0d (address %0d): %h %h, window held %h %h",
                          t, j, (w0 + j) % DEPTH, fft_in_i, fft_in_q, word[37:22], word[18:3]));
        end else begin
          check(fft_in_i == '0 && fft_in_q == '0, "flush sample not zero");
        end
        samples++;
      end

      // Record the write and whether it lands in the open window
      if (in_valid) begin
        int offset;
        offset = ((int'(in_addr) - w0) % DEPTH + DEPTH) % DEPTH;
        if (transform_open && offset < WINDOW) begin
          window_writes++;
          if (start) begin
            start_writes++;
          end
          if (start || (guard_on && offset >= int'(drain_limit))) begin
            ahead_writes++;
          end
        end
        for (int t = 0; t < TERMS; t++) begin
          shadow[t][in_addr] = in_data[39*t +: 39];
        end
      end

      // Count the stash traffic and what is unread when the last read ends
      if (stash_wr_valid && stash_wr_grant) begin
        stashed += 2;
        stash_unread += 2;
        if (stash_unread > stash_peak) begin
          stash_peak = stash_unread;
        end
      end
      if (stash_rd_valid && stash_rd_grant) begin
        stash_unread--;
      end
      if (feed_reading && !guard_on) begin
        stash_left = stash_unread;
      end
      feed_reading = guard_on;

      // Close the transform and check what it left
      if (done) begin
        int length;
        length = int'(cycle - start_cycle);
        check(transform_open, "done without a transform");
        check(samples >= FEED_SAMPLES + LATENCY,
              $sformatf("done after %0d transform inputs", samples));
        check(length <= DONE_LIMIT, $sformatf("done %0d cycles after the start", length));
        for (int k = 0; k < 128; k++) begin
          check(u_spectrum.u_sram.u_macro.memory[{other_half_of, 7'(k)}] === other_half[k],
                $sformatf("spectrum word %0d of the half being read changed", k));
        end
        if (length > longest) begin
          longest = length;
        end
        transforms_done++;
        window_writes_total += window_writes;
        stashed_total += stashed;
        if (stash_left > stash_left_most) begin
          stash_left_most = stash_left;
        end
        ahead_writes_total += ahead_writes;
        $display("transform %0d: w0 %0d, lead %0d, jump %0d, %0d window writes (%0d ahead of the last read), %0d stashed, %0d unread after the read, done after %0d cycles",
                 transforms_done, w0, lead, jump_size, window_writes, ahead_writes, stashed, stash_left, length);
        transform_open = 1'b0;
        bank_check_due = 1'b1;
      end

      // Give up on a transform that never ends, or a run that stalls
      if (transform_open && cycle - start_cycle > 2 * DONE_LIMIT) begin
        check(0, "no done within twice the limit");
        finish_run();
      end
      if (cycle > 40000 + longint'(transforms) * 3 * DONE_LIMIT) begin
        check(0, "run did not finish");
        finish_run();
      end

      previous_valid = in_valid;
      previous_addr = in_addr;
      previous_data = in_data;
    end
  end

  task automatic finish_run();
    check(transforms_done == transforms, $sformatf("%0d of %0d transforms done", transforms_done, transforms));
    check(ahead_writes_total > 0, "no write landed ahead of the feed, so the guard was not exercised");
    check(start_writes > 0, "no window write came in a start cycle");
    $display("%0d checks, %0d errors: %0d transform samples (%0d wrong), %0d transforms, %0d window writes (%0d ahead of the last read, %0d in a start cycle), %0d stashed, at most %0d at once and %0d after the read, longest %0d cycles",
             checks, errors, feed_checks, feed_errors, transforms_done, window_writes_total,
             ahead_writes_total, start_writes, stashed_total, stash_peak, stash_left_most, longest);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "history_guard_tb: %0d errors", errors);
    end
  endtask

  initial begin
    void'($value$plusargs("verilator+seed+%d", seed));
    void'($value$plusargs("transforms=%d", transforms));
    $display("history_guard_tb: TERMS=%0d seed=%0d transforms=%0d", TERMS, seed, transforms);

    // Start the index at a random place so that runs cross the 15-bit wrap
    next_index = $urandom_range(0, 32767);
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    front_end_on = 1'b1;

    wait (transforms_done == transforms);
    repeat (8) @(negedge clk);
    finish_run();
  end

endmodule
