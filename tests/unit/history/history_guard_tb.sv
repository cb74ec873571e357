// History write guard unit testbench

module history_guard_tb #(
  parameter int TERMS = 3
);

  localparam int WINDOW = 1024;
  localparam int DEPTH = 2048;
  localparam int INDICES = 32768;
  localparam int RUN_GAP = 14;
  localparam int NEW_RUN_GAP = 7;
  localparam int MIN_LEAD = WINDOW - 1;
  localparam int MAX_LEAD = 1700;
  localparam int MAX_JUMP = 760;
  localparam int LATENCY = 1044;
  localparam int SETTLE = 16;
  localparam int FEED_SAMPLES = TERMS * WINDOW;

  // Scale the specification's limit of 4,700 cycles for three terms
  // The flush of LATENCY samples and the settling wait do not depend on the
  // number of terms, while the window reads, the pauses for history writes and
  // the drain of what was held meanwhile grow with them. Only that part is
  // scaled, so two terms get 1,060 + 3,640 * 2 / 3 = 3,486 cycles.
  localparam int FIXED_CYCLES = LATENCY + SETTLE;
  localparam int DONE_LIMIT = FIXED_CYCLES + (4700 - FIXED_CYCLES) * TERMS / 3;

  // Stimulus kinds, and the segments that a mixed transform draws from
  localparam int STEADY = 0;
  localparam int SINGLE = 1;
  localparam int LONG = 2;
  localparam int REWRITE = 3;
  localparam int MIXED = 4;
  localparam int KINDS = 5;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  longint cycle = 0;
  int checks = 0;
  int errors = 0;
  int seed = 1;
  int transforms = 12;
  int forced_kind = -1;

  always #1 clk = ~clk;

  // Front end and feed control
  logic                in_valid = 1'b0;
  logic [14:0]         in_index = '0;
  logic [10:0]         in_addr;
  logic [39*TERMS-1:0] in_data = '0;
  logic                in_new_run = 1'b0;
  logic                start = 1'b0;
  logic [14:0]         window_start = '0;

  assign in_addr = in_index[10:0];

  // Tone reads on the other half
  logic                tone_rd_valid = 1'b0;
  logic [9:0]          tone_rd_index = '0;
  logic                fill_half = 1'b0;

  // Span outputs
  logic                newest_valid;
  logic [14:0]         newest_start;
  logic [14:0]         newest_end;
  logic                previous_valid;
  logic [14:0]         previous_start;
  logic [14:0]         previous_end;

  // Guard outputs
  logic                guard_empty;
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

  history_spans u_spans (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .write_valid    (in_valid),
    .write_index    (in_index),
    .write_new_run  (in_new_run),
    .silence_clear  (1'b0),
    .newest_valid   (newest_valid),
    .newest_start   (newest_start),
    .newest_end     (newest_end),
    .previous_valid (previous_valid),
    .previous_start (previous_start),
    .previous_end   (previous_end)
  );

  history_guard #(
    .TERMS (TERMS)
  ) u_guard (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .in_valid           (in_valid),
    .in_addr            (in_addr),
    .in_data            (in_data),
    .in_new_run         (in_new_run),
    .guard_on           (guard_on),
    .guard_window_start (guard_window_start),
    .drain_limit        (drain_limit),
    .feed_done          (done),
    .empty              (guard_empty),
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
`elsif HISTORY_ORDER_FAULT
  // Let a newer bank write overtake an older one to the same address
  // While the guard is not empty each of its writes waits up to
  // ORDER_FAULT_DELAY cycles here, so that drained writes meet, and a write
  // to an address already waiting goes ahead of it. The older word then
  // lands last, which the order check must catch.
  localparam int ORDER_FAULT_DELAY = 64;

  typedef struct {
    logic [10:0]         addr;
    logic [39*TERMS-1:0] data;
    longint              since;
  } delayed_write_t;

  delayed_write_t      delayed [$];
  logic                fault_wr_valid = 1'b0;
  logic [10:0]         fault_wr_addr = '0;
  logic [39*TERMS-1:0] fault_wr_data = '0;
  int                  overtakes = 0;

  always @(negedge clk) begin
    delayed_write_t entry;
    int place;
    fault_wr_valid = 1'b0;

    // Queue the guard's write, ahead of an older one to its address
    if (core_rst_n && guard_wr_valid) begin
      entry.addr = guard_wr_addr;
      entry.data = guard_wr_data;
      entry.since = cycle;
      place = delayed.size();
      for (int k = 0; k < delayed.size(); k++) begin
        if (delayed[k].addr == guard_wr_addr && place == delayed.size()) begin
          place = k;
        end
      end
      if (place < delayed.size()) begin
        overtakes++;
      end
      delayed.insert(place, entry);
    end

    // Release the oldest once it has waited or the guard is empty
    if (delayed.size() > 0 && (guard_empty || cycle - delayed[0].since >= ORDER_FAULT_DELAY)) begin
      fault_wr_valid = 1'b1;
      fault_wr_addr = delayed[0].addr;
      fault_wr_data = delayed[0].data;
      delayed.delete(0);
    end
  end

  assign bank_wr_valid = fault_wr_valid;
  assign bank_wr_addr = fault_wr_addr;
  assign bank_wr_data = fault_wr_data;
`else
  assign bank_wr_valid = guard_wr_valid;
  assign bank_wr_addr = guard_wr_addr;
  assign bank_wr_data = guard_wr_data;
`endif

  // Expected bank words at the end of a transform, compared at negedge
  logic [38:0] bank_expect [TERMS][DEPTH];
  bit          bank_expect_valid [DEPTH];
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

    // Compare every word whose newest write belongs to the newest two runs
    always @(negedge clk) begin
      if (bank_check_due) begin
        for (int a = 0; a < DEPTH; a++) begin
          if (bank_expect_valid[a]) begin
            logic [38:0] held_word;
            bit match;
            held_word = u_bank.u_sram.u_macro.memory[a];
            match = held_word === bank_expect[t][a];
            check(match, match ? "" : $sformatf("bank mismatch term %0d address %0d: holds %h, newest write %h",
                                                t, a, held_word, bank_expect[t][a]));
          end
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
    .newest_valid       (newest_valid),
    .newest_start       (newest_start),
    .newest_end         (newest_end),
    .previous_valid     (previous_valid),
    .previous_start     (previous_start),
    .previous_end       (previous_end),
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
    .drain_limit        (drain_limit),
    .guard_empty        (guard_empty)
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
    return ((value % INDICES) + INDICES) % INDICES;
  endfunction

  function automatic string kind_name(input int value);
    case (value)
      STEADY: return "steady";
      SINGLE: return "single";
      LONG: return "long";
      REWRITE: return "rewrite";
      default: return "mixed";
    endcase
  endfunction

  // Stimulus state
  bit front_end_on = 1'b0;
  bit stimulus_on = 1'b0;
  bit transform_ended = 1'b0;
  int kind = STEADY;
  int kind_order [KINDS];
  int newest_index = 0;
  int target_index = 0;
  int run_first = 0;
  int run_length = 0;
  int run_left = 0;
  int since_write = 1000;
  int next_gap = 0;
  bit next_new_run = 1'b1;
  bit first_write = 1'b1;
  int window_base = 0;
  int writes_total = 0;
  int writes_after_start = 0;
  int refill_left = 0;
  int jump_at = -1;
  int jump_size = 0;
  int lead = 0;
  int starts_issued = 0;
  int idle_left = 0;
  int start_align = 1;
  bit wrote_last = 1'b0;
  int tone_left = 0;
  bit tone_dense = 1'b0;

  // Pick a window address, often close to the window's end or to term 0's read
  function automatic int window_target();
    int offset;
    case ($urandom_range(0, 6))
      0, 1: offset = WINDOW - 1 - $urandom_range(0, 23);
      2, 3: offset = $urandom_range(0, WINDOW - 1);
      4: offset = $urandom_range(WINDOW, DEPTH - 1);
      default: begin
        if (guard_on && drain_limit > 0 && drain_limit < WINDOW - 2) begin
          offset = int'(drain_limit) - 1 + int'($urandom_range(0, 3));
        end else begin
          offset = $urandom_range(0, WINDOW - 1);
        end
      end
    endcase
    return wrap15(window_base + offset);
  endfunction

  // Move toward a target index by at most the largest jump between runs
  function automatic int jump_toward(input int target);
    int step;
    step = wrap15(target - newest_index);
    if (step >= INDICES / 2) begin
      step -= INDICES;
    end
    if (step > MAX_JUMP) begin
      step = MAX_JUMP;
    end
    if (step < -MAX_JUMP) begin
      step = -MAX_JUMP;
    end
    return wrap15(newest_index + step);
  endfunction

  // Begin a run segment of the transform's stimulus kind
  task automatic choose_segment();
    int choice;
    choice = kind;
    if (kind == MIXED) begin
      choice = $urandom_range(STEADY, REWRITE);
    end
    next_new_run = 1'b1;
    case (choice)
      STEADY: begin
        next_new_run = 1'b0;
        next_gap = RUN_GAP;
        run_left = $urandom_range(4, 80);
      end
      SINGLE: begin
        target_index = window_target();
        next_gap = ($urandom_range(0, 3) == 0) ? $urandom_range(NEW_RUN_GAP + 1, RUN_GAP - 1) : NEW_RUN_GAP;
        run_left = 0;
      end
      LONG: begin
        if ($urandom_range(0, 4) < 3) begin
          target_index = wrap15(window_base + WINDOW - 1 - $urandom_range(0, 40));
        end else begin
          target_index = wrap15(window_base + $urandom_range(0, WINDOW - 1));
        end
        next_gap = NEW_RUN_GAP;
        run_left = (kind == LONG) ? INDICES : $urandom_range(20, 250);
      end
      default: begin
        if (run_length > 0 && $urandom_range(0, 3) != 0) begin
          target_index = wrap15(run_first + $urandom_range(0, run_length - 1));
        end else begin
          target_index = window_target();
        end
        next_gap = ($urandom_range(0, 1) == 1) ? NEW_RUN_GAP : RUN_GAP;
        run_left = $urandom_range(0, 23);
      end
    endcase
  endtask

  // Plan the next write after a write, a start or a done
  task automatic plan_write();
    next_new_run = 1'b0;
    next_gap = RUN_GAP;
    if (!stimulus_on) begin
      if ($urandom_range(0, 3) == 0) begin
        next_gap += $urandom_range(1, 3);
      end
    end else if (kind == STEADY) begin
      if ($urandom_range(0, 3) == 0) begin
        next_gap += $urandom_range(1, 3);
      end
      if (writes_after_start == jump_at) begin
        next_new_run = 1'b1;
        target_index = wrap15(newest_index + 1 + jump_size);
        if ($urandom_range(0, 1) == 1) begin
          next_gap = NEW_RUN_GAP;
        end
      end
    end else if (run_left > 0) begin
      run_left--;
      if ($urandom_range(0, 7) == 0) begin
        next_gap += $urandom_range(1, 3);
      end
    end else begin
      choose_segment();
    end
  endtask

  // Order the stimulus kinds at random, each once per round
  task automatic shuffle_kinds();
    for (int k = 0; k < KINDS; k++) begin
      kind_order[k] = k;
    end
    for (int k = KINDS - 1; k > 0; k--) begin
      int other;
      int swap;
      other = $urandom_range(0, k);
      swap = kind_order[k];
      kind_order[k] = kind_order[other];
      kind_order[other] = swap;
    end
  endtask

  // Choose the kind and the window from the newest index, then the jump to come
  task automatic issue_start(input bit write_due);
    bit first;
    first = (starts_issued == 0);
    if (forced_kind >= 0) begin
      kind = forced_kind;
    end else if (first) begin
      kind = STEADY;
    end else begin
      if ((starts_issued - 1) % KINDS == 0) begin
        shuffle_kinds();
      end
      kind = kind_order[(starts_issued - 1) % KINDS];
    end

    jump_at = -1;
    jump_size = 0;
    if (first) begin
      lead = MAX_LEAD;
      jump_at = 0;
      jump_size = MAX_JUMP - 1;
    end else if (kind == STEADY && write_due && $urandom_range(0, 1) == 1) begin
      // Jump on the write of the start cycle itself, into the window
      lead = $urandom_range(1500, MAX_LEAD);
      jump_at = 0;
      jump_size = $urandom_range(DEPTH - 1 - lead, MAX_JUMP - 1);
    end else begin
      lead = ($urandom_range(0, 1) == 1) ? $urandom_range(1500, MAX_LEAD) : $urandom_range(MIN_LEAD, MAX_LEAD);
      if (kind == STEADY) begin
        jump_at = $urandom_range(0, 160);
        if ($urandom_range(0, 3) == 0) begin
          jump_size = -int'($urandom_range(1, MAX_JUMP - 1));
        end else begin
          jump_size = $urandom_range(0, MAX_JUMP - 1);
        end
      end
    end

    window_start = 15'(wrap15(newest_index - lead));
    window_base = int'(window_start);
    fill_half = 1'($urandom_range(0, 1));
    tone_dense = 1'($urandom_range(0, 1));
    start = 1'b1;
    stimulus_on = 1'b1;
    writes_after_start = 0;
    run_left = 0;
    run_length = 0;
    starts_issued++;
    idle_left = $urandom_range(1, 40);
    start_align = $urandom_range(0, 2);
    plan_write();
  endtask

  // Write the planned index with random words
  task automatic issue_write();
    int index;
    if (first_write) begin
      index = target_index;
      first_write = 1'b0;
    end else if (next_new_run) begin
      index = jump_toward(target_index);
    end else begin
      index = wrap15(newest_index + 1);
    end
    in_valid = 1'b1;
    in_index = 15'(index);
    in_new_run = next_new_run;
    for (int t = 0; t < TERMS; t++) begin
      in_data[39*t +: 39] = 39'({$urandom, $urandom});
    end
    if (next_new_run) begin
      run_first = index;
      run_length = 1;
    end else begin
      run_length++;
    end
    newest_index = index;
    writes_total++;
    writes_after_start++;
    since_write = 0;
    if (refill_left > 0) begin
      refill_left--;
    end
    plan_write();
  endtask

  // Drive the ports at negedge
  always @(negedge clk) begin
    bit write_due;
    wrote_last = in_valid;
    start = 1'b0;
    in_valid = 1'b0;
    in_new_run = 1'b0;
    tone_rd_valid = 1'b0;
    if (core_rst_n && front_end_on) begin
      since_write++;

      // Return to a steady run after a transform, for a random number of writes
      // Long refills give windows that the spans cover, short ones windows
      // that are mostly missing.
      if (transform_ended) begin
        transform_ended = 1'b0;
        stimulus_on = 1'b0;
        case ($urandom_range(0, 3))
          0: refill_left = $urandom_range(0, 40);
          1: refill_left = $urandom_range(100, 700);
          default: refill_left = $urandom_range(1000, 1800);
        endcase
        plan_write();
        if ($urandom_range(0, 2) == 0) begin
          next_new_run = 1'b1;
          target_index = wrap15(newest_index + int'($urandom_range(0, 2 * MAX_JUMP)) - MAX_JUMP);
        end
      end
      write_due = since_write >= next_gap;

      // Start a transform once the feed is idle, in any cycle, with a write or just after one
      if (writes_total > DEPTH + 16 && starts_issued < transforms && !busy && !stimulus_on && refill_left == 0) begin
        if (idle_left > 0) begin
          idle_left--;
        end else if (start_align == 0 || (start_align == 1 && write_due) || (start_align == 2 && wrote_last)) begin
          issue_start(write_due);
          write_due = since_write >= next_gap;
        end
      end

      // Write one history word when the plan allows
      if (write_due) begin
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

  // Front-end writes not yet seen at the banks
  typedef struct {
    logic [10:0]         addr;
    logic [14:0]         index;
    logic [39*TERMS-1:0] data;
    int                  run;
    bit                  held;
    longint              came;
  } write_t;

  write_t       waiting [$];
  int           held_in_run [int];
  int           held_at_index [INDICES];
  int           waiting_direct = 0;
  int           run_count = 0;
  longint       last_write_cycle = 0;
  logic [14:0]  last_write_index = '0;

  // Newest write per index and per address
  logic [38:0]  index_word [TERMS][INDICES];
  bit           index_written [INDICES];
  logic [39*TERMS-1:0] address_data [DEPTH];
  int           address_run [DEPTH];

  // Transform state
  logic [38:0]  window_word [TERMS][WINDOW];
  bit           window_present [WINDOW];
  logic [255:0] other_half [128];
  bit           transform_open = 1'b0;
  bit           other_half_of = 1'b0;
  int           w0 = 0;
  longint       start_cycle = 0;
  int           samples = 0;
  int           reads = 0;
  longint       last_read_cycle = 0;
  bit           empty_after_reads = 1'b0;
  bit           empty_fault = 1'b0;
  int           present_samples = 0;
  int           window_writes = 0;
  int           transform_held = 0;
  int           transform_dropped = 0;
  int           transform_peak = 0;

  // Run totals
  int           transforms_done = 0;
  int           feed_checks = 0;
  int           feed_errors = 0;
  int           order_errors = 0;
  int           present_total = 0;
  int           writes_seen = 0;
  int           held_total = 0;
  int           held_behind = 0;
  int           start_writes = 0;
  int           dropped_total = 0;
  int           rewrites_held = 0;
  int           held_peak = 0;
  int           longest = 0;
  int           kind_count [KINDS];
  int           kind_longest [KINDS];
  longint       kind_cycles [KINDS];

  function automatic int held_of(input int run);
    return held_in_run.exists(run) ? held_in_run[run] : 0;
  endfunction

  // Held writes that the guard must still keep
  function automatic int must_hold();
    return held_of(run_count) + held_of(run_count - 1);
  endfunction

  task automatic forget_waiting(input int position);
    write_t entry;
    entry = waiting[position];
    if (entry.held) begin
      held_in_run[entry.run]--;
      if (held_in_run[entry.run] == 0) begin
        held_in_run.delete(entry.run);
      end
      held_at_index[entry.index]--;
    end else begin
      waiting_direct--;
    end
    waiting.delete(position);
  endtask

  // Account for a waiting write that a later one passed, or that is left at done
  task automatic pass_over(input string when, input int newest_run);
    write_t entry;
    bit may_drop;
    string state;
    entry = waiting[0];
    state = entry.held ? "held" : "not held";
    may_drop = entry.held && entry.run <= newest_run - 2;
    if (!may_drop) begin
      order_errors++;
    end
    check(may_drop, may_drop ? "" :
          $sformatf("write missing %s: index %0d (address %0d, run %0d of %0d, %s) came at cycle %0d",
                    when, entry.index, entry.addr, entry.run, newest_run, state, entry.came));
    if (entry.held) begin
      dropped_total++;
      transform_dropped++;
    end
    forget_waiting(0);
  endtask

  // Record a front-end write and whether the guard's rules hold it
  task automatic record_write();
    write_t entry;
    int offset;
    bit window_hit;
    bit held;
    offset = (int'(in_addr) - int'(guard_window_start) + DEPTH) % DEPTH;
    window_hit = guard_on && offset < WINDOW && offset >= int'(drain_limit);
    held = !guard_empty || window_hit;
    check(waiting_direct == 0, "a write that was not held still waited when the next write came");

    // Check the front end's own pace and index order
    if (writes_seen > 0) begin
      check(cycle - last_write_cycle >= (in_new_run ? NEW_RUN_GAP : RUN_GAP),
            $sformatf("stimulus wrote %0d cycles after the previous write", cycle - last_write_cycle));
      check(in_new_run || int'(in_index) == wrap15(int'(last_write_index) + 1),
            $sformatf("stimulus continued a run at index %0d after %0d", in_index, last_write_index));
    end
    last_write_cycle = cycle;
    last_write_index = in_index;

    if (in_new_run) begin
      run_count++;
    end
    entry.addr = in_addr;
    entry.index = in_index;
    entry.data = in_data;
    entry.run = run_count;
    entry.held = held;
    entry.came = cycle;
    waiting.push_back(entry);
    writes_seen++;
    if (held) begin
      if (held_at_index[in_index] > 0) begin
        rewrites_held++;
      end
      held_at_index[in_index]++;
      held_in_run[run_count] = held_of(run_count) + 1;
      held_total++;
      transform_held++;
      if (!window_hit) begin
        held_behind++;
      end
    end else begin
      waiting_direct++;
    end

    if (transform_open && ((int'(in_addr) - w0 % DEPTH + DEPTH) % DEPTH) < WINDOW) begin
      window_writes++;
      if (start) begin
        start_writes++;
      end
    end

    for (int t = 0; t < TERMS; t++) begin
      index_word[t][in_index] = in_data[39*t +: 39];
    end
    index_written[in_index] = 1'b1;
    address_data[in_addr] = in_data;
    address_run[in_addr] = run_count;
  endtask

  // Match a bank write with the oldest waiting write of its address and word
  task automatic match_bank_write();
    int found;
    found = -1;
    for (int k = 0; k < waiting.size() && found < 0; k++) begin
      if (waiting[k].addr == bank_wr_addr && waiting[k].data == bank_wr_data) begin
        found = k;
      end
    end
    if (found < 0) begin
      order_errors++;
      check(0, $sformatf("bank write out of order: address %0d word %h matches no waiting front-end write",
                         bank_wr_addr, bank_wr_data));
    end else begin
      checks++;
      repeat (found) begin
        pass_over($sformatf("(passed by a write to address %0d)", bank_wr_addr), run_count);
      end

      // Check that a write of the open transform does not reach an address still to be read
      if (transform_open && waiting[0].came >= start_cycle) begin
        int offset;
        bit early;
        offset = (int'(bank_wr_addr) - int'(guard_window_start) + DEPTH) % DEPTH;
        early = guard_on && offset < WINDOW && offset >= int'(drain_limit);
        check(!early, early ? $sformatf("write to address %0d (window offset %0d) reached the bank before term 0 read it, drain limit %0d",
                                        bank_wr_addr, offset, drain_limit) : "");
      end
      forget_waiting(0);
    end
  endtask

  function automatic bit in_span(input int w, input bit valid, input int first, input int last);
    return valid && wrap15(w - first) <= wrap15(last - first);
  endfunction

  // Check at posedge, then advance the models
  always @(posedge clk) begin
    int runs_before;
    cycle <= cycle + 1;
    bank_check_due = 1'b0;
    if (core_rst_n) begin
      runs_before = run_count;

      // Check empty against the writes held before this cycle, once per episode
      if (waiting.size() == 0 && !guard_empty) begin
        if (!empty_fault) begin
          check(0, "guard not empty while no write waits");
        end
        empty_fault = 1'b1;
      end else if (guard_empty && must_hold() > 0) begin
        if (!empty_fault) begin
          check(0, $sformatf("guard empty while it holds %0d writes of the newest two runs", must_hold()));
        end
        empty_fault = 1'b1;
      end else begin
        checks++;
        empty_fault = 1'b0;
      end

      // Take the expected bank at done, before this cycle's write
      if (done) begin
        for (int a = 0; a < DEPTH; a++) begin
          bank_expect_valid[a] = address_run[a] > 0 && address_run[a] >= run_count - 1;
          for (int t = 0; t < TERMS; t++) begin
            bank_expect[t][a] = address_data[a][39*t +: 39];
          end
        end
      end

      // Take the window as it stands before this cycle's write
      if (start) begin
        check(!transform_open, "start while a transform is open");
        transform_open = 1'b1;
        w0 = int'(window_start);
        start_cycle = cycle;
        samples = 0;
        reads = 0;
        empty_after_reads = 1'b0;
        present_samples = 0;
        window_writes = 0;
        transform_held = 0;
        transform_dropped = 0;
        transform_peak = 0;
        for (int j = 0; j < WINDOW; j++) begin
          int w;
          bit present;
          w = wrap15(w0 + j);
          present = (in_span(w, newest_valid, int'(newest_start), int'(newest_end))
                     || in_span(w, previous_valid, int'(previous_start), int'(previous_end)))
                    && wrap15(int'(newest_end) - w) <= DEPTH - 1;
          window_present[j] = present;
          if (present) begin
            present_samples++;
            check(index_written[w], index_written[w] ? "" :
                  $sformatf("window index %0d is in a span but was never written", w));
          end
          for (int t = 0; t < TERMS; t++) begin
            window_word[t][j] = index_word[t][w];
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
          logic [15:0] expect_i;
          logic [15:0] expect_q;
          bit match;
          t = TERMS - 1 - samples / WINDOW;
          j = samples % WINDOW;
          expect_i = window_present[j] ? window_word[t][j][37:22] : 16'd0;
          expect_q = window_present[j] ? window_word[t][j][18:3] : 16'd0;
          match = (fft_in_i === expect_i) && (fft_in_q === expect_q);
          feed_checks++;
          if (!match) begin
            feed_errors++;
          end
          check(match, match ? "" :
                $sformatf("feed mismatch term %0d sample %0d (index %0d, %s): %h %h, window held %h %h",
                          t, j, wrap15(w0 + j), window_present[j] ? "present" : "missing",
                          fft_in_i, fft_in_q, expect_i, expect_q));
        end else begin
          if (samples == FEED_SAMPLES) begin
            check(empty_after_reads, "flush began before the guard was empty after term 0's last read");
          end
          check(fft_in_i == '0 && fft_in_q == '0, "flush sample not zero");
        end
        samples++;
      end

      // Follow the window reads, then the guard's state until the flush
      if (transform_open && hist_rd_valid && hist_rd_grant[0]) begin
        reads++;
        if (reads == FEED_SAMPLES) begin
          last_read_cycle = cycle;
        end
      end
      if (transform_open && reads >= FEED_SAMPLES && cycle > last_read_cycle && guard_empty) begin
        empty_after_reads = 1'b1;
      end
      if (transform_open && samples > FEED_SAMPLES) begin
        check(guard_empty, "guard not empty during the flush");
      end

      // Record this cycle's write, then the bank write
      if (in_valid) begin
        record_write();
      end
      if (bank_wr_valid) begin
        match_bank_write();
      end
      if (must_hold() > held_peak) begin
        held_peak = must_hold();
      end
      if (must_hold() > transform_peak) begin
        transform_peak = must_hold();
      end

      // Close the transform and check what it left
      if (done) begin
        int length;
        length = int'(cycle - start_cycle);
        check(transform_open, "done without a transform");
        check(samples >= FEED_SAMPLES + LATENCY,
              $sformatf("done after %0d transform inputs", samples));
        check(length <= DONE_LIMIT, $sformatf("done %0d cycles after the start, limit %0d", length, DONE_LIMIT));
        check(guard_empty, "done while the guard is not empty");
        for (int k = 0; k < 128; k++) begin
          logic [255:0] word;
          word = u_spectrum.u_sram.u_macro.memory[{other_half_of, 7'(k)}];
          check(word === other_half[k], word === other_half[k] ? "" :
                $sformatf("spectrum word %0d of the half being read changed", k));
        end

        // Count the writes left behind, which only older runs may leave
        while (waiting.size() > 0 && waiting[0].came < cycle) begin
          pass_over("at done", runs_before);
        end

        if (length > longest) begin
          longest = length;
        end
        kind_count[kind]++;
        kind_cycles[kind] += length;
        if (length > kind_longest[kind]) begin
          kind_longest[kind] = length;
        end
        transforms_done++;
        present_total += present_samples;
        $display("transform %0d (%s): w0 %0d, lead %0d, %0d present samples, %0d window writes, %0d held, %0d dropped, at most %0d held at once, done after %0d cycles",
                 transforms_done, kind_name(kind), w0, lead, present_samples, window_writes,
                 transform_held, transform_dropped, transform_peak, length);
        transform_open = 1'b0;
        transform_ended = 1'b1;
        bank_check_due = 1'b1;
      end

      // Give up on a transform that never ends, or a run that stalls
      if (transform_open && cycle - start_cycle > 2 * DONE_LIMIT) begin
        check(0, "no done within twice the limit");
        finish_run();
      end
      if (cycle > 80000 + longint'(transforms) * (3 * DONE_LIMIT + 1800 * 17)) begin
        check(0, "run did not finish");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    check(transforms_done == transforms, $sformatf("%0d of %0d transforms done", transforms_done, transforms));

    // Check that the stimulus reached every case
    check(held_total > 0, "no write was held, so the guard was not exercised");
    check(held_behind > 0, "no write waited behind an earlier one");
    check(start_writes > 0, "no window write came in a start cycle");
    check(dropped_total > 0, "no held write was dropped");
    check(rewrites_held > 0, "no newer run rewrote an index still held");
    check(present_total > 0, "no window sample was present");
    for (int k = 0; k < KINDS; k++) begin
      check(forced_kind >= 0 || kind_count[k] > 0,
            $sformatf("no transform ran the %s stimulus", kind_name(k)));
    end

    for (int k = 0; k < KINDS; k++) begin
      if (kind_count[k] > 0) begin
        $display("%s stimulus: %0d transforms, mean %0d cycles, longest %0d cycles",
                 kind_name(k), kind_count[k], int'(kind_cycles[k] / kind_count[k]), kind_longest[k]);
      end
    end
    $display("%0d checks, %0d errors: %0d transform samples (%0d wrong, %0d present), %0d order failures, %0d transforms, %0d writes, %0d held (%0d behind an earlier write, %0d window writes in a start cycle), %0d dropped, %0d held indices rewritten, at most %0d held at once",
             checks, errors, feed_checks, feed_errors, present_total, order_errors, transforms_done, writes_seen,
             held_total, held_behind, start_writes, dropped_total, rewrites_held, held_peak);
    $display("longest transform %0d cycles (limit %0d)", longest, DONE_LIMIT);
`ifdef HISTORY_ORDER_FAULT
    $display("order fault: %0d bank writes overtook an older write to their address", overtakes);
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "history_guard_tb: %0d errors", errors);
    end
  endtask

  initial begin
    string kind_arg;
    void'($value$plusargs("verilator+seed+%d", seed));
    void'($value$plusargs("transforms=%d", transforms));
    if ($value$plusargs("kind=%s", kind_arg)) begin
      for (int k = 0; k < KINDS; k++) begin
        if (kind_arg == kind_name(k)) begin
          forced_kind = k;
        end
      end
      if (forced_kind < 0) begin
        $fatal(1, "history_guard_tb: unknown stimulus kind %s", kind_arg);
      end
    end
    $display("history_guard_tb: TERMS=%0d seed=%0d transforms=%0d limit=%0d%s", TERMS, seed, transforms,
             DONE_LIMIT, forced_kind >= 0 ? {" kind=", kind_arg} : "");
    for (int a = 0; a < DEPTH; a++) begin
      address_run[a] = 0;
      bank_expect_valid[a] = 1'b0;
    end
    for (int i = 0; i < INDICES; i++) begin
      index_written[i] = 1'b0;
      held_at_index[i] = 0;
    end
    for (int k = 0; k < KINDS; k++) begin
      kind_count[k] = 0;
      kind_longest[k] = 0;
      kind_cycles[k] = 0;
    end

    // Start the index at a random place so that runs cross the 15-bit wrap
    target_index = $urandom_range(0, INDICES - 1);
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    front_end_on = 1'b1;

    wait (transforms_done == transforms);
    repeat (8) @(negedge clk);
    finish_run();
  end

endmodule
