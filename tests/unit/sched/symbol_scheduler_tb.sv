// Symbol scheduler unit testbench

module symbol_scheduler_tb #(
  parameter int TERMS = 3
);

  localparam int WINDOW = 1024;
  localparam int SAMPLE_CYCLES = 14;
  localparam int SYMBOL_CYCLES = 15232;
  localparam int SETTLE_CYCLES = 16;
  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int FILLED = 2;
  localparam int READING = 3;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  string test_name;
  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always #1 clk = ~clk;

  // Stimulus
  logic                rx_sym_valid = 1'b0;
  logic [3:0]          rx_sym_tag = '0;
  logic [21:0]         rx_sym_time = '0;
  logic                rx_sym_listen = 1'b0;
  logic                wr_valid = 1'b0;
  logic [14:0]         wr_index = '0;
  logic                wr_new_run = 1'b0;
  logic [39*TERMS-1:0] wr_data = '0;
  logic                silence_clear = 1'b0;
  logic                burst_start = 1'b0;
  logic [3:0]          burst_tag = '0;
  logic                burst_end = 1'b0;
  logic                cancel_enable = 1'b1;
  logic                scan_en = 1'b0;

  // Responses
  logic                sweep_active;
  logic [10:0]         sweep_addr;
  logic                hist_rd_valid;
  logic [10:0]         hist_rd_addr;
  logic [TERMS-1:0]    hist_rd_grant;
  logic [TERMS-1:0]    hist_rd_data_valid;
  logic [39*TERMS-1:0] hist_rd_data;
  logic                fft_start;
  logic                fft_in_valid;
  logic [15:0]         fft_in_i;
  logic [15:0]         fft_in_q;
  logic                fft_out_valid;
  logic [9:0]          fft_out_pos;
  logic [15:0]         fft_out_i;
  logic [15:0]         fft_out_q;
  logic [TERMS-1:0]    spec_wr_term_sel;
  logic                spec_wr_half;
  logic                burst_hit;
  logic                burst_half;
  logic [6:0]          burst_frac;
  logic                burst_listen;
  logic                burst_lms_ok;
  logic                fft_busy;
  logic [3:0]          half_state;
  logic [15:0]         uncancelled_count;
  logic [15:0]         lost_count;
  logic [15:0]         dropped_count;

  symbol_scheduler #(
    .TERMS (TERMS)
  ) dut (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .rx_sym_valid       (rx_sym_valid),
    .rx_sym_tag         (rx_sym_tag),
    .rx_sym_time        (rx_sym_time),
    .rx_sym_listen      (rx_sym_listen),
    .wr_valid           (wr_valid),
    .wr_index           (wr_index),
    .wr_new_run         (wr_new_run),
    .silence_clear      (silence_clear),
    .sweep_active       (sweep_active),
    .sweep_addr         (sweep_addr),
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
    .spec_wr_half       (spec_wr_half),
    .burst_start        (burst_start),
    .burst_tag          (burst_tag),
    .burst_end          (burst_end),
    .cancel_enable      (cancel_enable),
    .burst_hit          (burst_hit),
    .burst_half         (burst_half),
    .burst_frac         (burst_frac),
    .burst_listen       (burst_listen),
    .burst_lms_ok       (burst_lms_ok),
    .fft_busy           (fft_busy),
    .half_state         (half_state),
    .uncancelled_count  (uncancelled_count),
    .lost_count         (lost_count),
    .dropped_count      (dropped_count),
    .guard_empty        (1'b1)
  );

  for (genvar t = 0; t < TERMS; t++) begin : gen_bank
    history_bank u_bank (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .wr_valid      (wr_valid),
      .wr_addr       (wr_index[10:0]),
      .wr_data       (wr_data[39*t +: 39]),
      .sweep_active  (sweep_active),
      .sweep_addr    (sweep_addr),
      .rd_valid      (hist_rd_valid),
      .rd_addr       (hist_rd_addr),
      .rd_grant      (hist_rd_grant[t]),
      .rd_data_valid (hist_rd_data_valid[t]),
      .rd_data       (hist_rd_data[39*t +: 39])
    );

    // Check that the sweep left every word zero
    always @(negedge sweep_active) begin
      int nonzero;
      nonzero = 0;
      for (int a = 0; a < 2048; a++) begin
        if (u_bank.u_sram.u_macro.memory[a] != '0) begin
          nonzero++;
        end
      end
      check(nonzero == 0, $sformatf("term %0d history has %0d words left after the sweep", t, nonzero));
    end
  end

  transform_stand_in u_transform (
    .clk       (clk),
    .start     (fft_start),
    .in_valid  (fft_in_valid),
    .in_i      (fft_in_i),
    .in_q      (fft_in_q),
    .out_valid (fft_out_valid),
    .out_pos   (fft_out_pos),
    .out_i     (fft_out_i),
    .out_q     (fft_out_q)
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

  // Model of the history contents
  logic [38:0] mirror [TERMS][2048];
  int          run_id = 0;
  int          saturate_index = -1;
  int          saturate_term = 0;

  function automatic logic [38:0] pattern(input int term, input int index);
    logic [31:0] hash;
    logic [38:0] word;
    hash = 32'(index) * 32'd2654435761 + 32'(term) * 32'd40503 + 32'(run_id) * 32'd977 + 32'd12345;
    word = {1'b0, hash[31:13], hash[18:0]};
    if (index == saturate_index && term == saturate_term) begin
      word[38] = 1'b1;
    end
    return word;
  endfunction

  // Model of the spans
  int newest_valid = 0;
  int newest_start = 0;
  int newest_end = 0;
  int previous_valid = 0;
  int previous_start = 0;
  int previous_end = 0;

  task automatic model_span_write(input int index, input bit new_run);
    if (new_run) begin
      previous_valid = newest_valid;
      previous_start = newest_start;
      previous_end = newest_end;
      newest_valid = 1;
      newest_start = index;
    end
    newest_end = index;
    if (wrap15(newest_end - newest_start) > 2047) begin
      newest_start = wrap15(newest_end - 2047);
    end
    if (previous_valid != 0 && wrap15(newest_end - previous_end) > 2047) begin
      previous_valid = 0;
    end
  endtask

  function automatic bit model_present(input int w);
    bit in_newest;
    bit in_previous;
    in_newest = newest_valid != 0 && wrap15(w - newest_start) <= wrap15(newest_end - newest_start);
    in_previous = previous_valid != 0 && wrap15(w - previous_start) <= wrap15(previous_end - previous_start);
    return (in_newest || in_previous) && wrap15(newest_end - w) <= 2047;
  endfunction

  // Model of the halves
  int half_model_state [2] = '{FREE, FREE};
  int half_model_tag [2];
  int half_model_frac [2];
  int half_model_listen [2];
  int half_model_lms [2];
  int last_filled = 0;
  int holding = 0;
  int held_half = 0;
  int model_busy = 0;
  int fill_half = 0;
  int frames_seen = 0;
  int settle_left = 0;
  int count_uncancelled = 0;
  int count_lost = 0;
  int count_dropped = 0;
  int shown_uncancelled = 0;
  int shown_lost = 0;
  int shown_dropped = 0;
  int sweep_model = 1;
  int sweep_cycles = 0;
  logic symbol_pending = 1'b0;
  logic [3:0] symbol_pending_tag;
  logic [21:0] symbol_pending_time;
  logic symbol_pending_listen;

  // Expected transform of the accepted symbol
  logic [31:0] expected_input [$];
  int window_clean = 0;
  int window_present = 0;
  int feed_count = 0;
  int start_seen = 0;
  int accept_cycle = 0;
  int accept_newest_end = 0;
  int snapshot_due = 0;
  bit silence_lag = 1'b0;
  bit write_lag = 1'b0;
  int write_lag_index = 0;
  bit write_lag_new_run = 1'b0;
  int snapshot_window = 0;
  int transforms_done = 0;
  int present_total = 0;

  // Lookup seen by the last burst
  int burst_seen_hit = 0;
  int burst_seen_half = 0;
  int burst_seen_frac = 0;
  int burst_seen_lms = 0;

  // Feed efficiency counters
  int read_cycles = 0;
  int read_grants = 0;
  int read_holds = 0;
  int read_gaps = 0;
  int last_read_cycle = -10;
  logic [38:0] held_data;
  int held_data_ok = 0;

  task automatic model_accept(input logic [3:0] tag, input logic [21:0] time_value, input logic listen);
    int reuse;
    int chosen;
    int w0;
    w0 = int'(time_value[21:7]);
    chosen = -1;
    reuse = 0;
    for (int h = 0; h < 2; h++) begin
      if (half_model_state[h] == FILLED && half_model_tag[h] == int'(tag)) begin
        half_model_state[h] = FREE;
        reuse = 1;
      end
    end
    if (half_model_state[0] == FREE) begin
      chosen = 0;
    end else if (half_model_state[1] == FREE) begin
      chosen = 1;
    end else if (half_model_state[0] == FILLED && half_model_state[1] == FILLED) begin
      chosen = 1 - last_filled;
      count_lost++;
    end else if (half_model_state[0] == FILLED) begin
      chosen = 0;
      count_lost++;
    end else if (half_model_state[1] == FILLED) begin
      chosen = 1;
      count_lost++;
    end
    if (reuse != 0) begin
      count_lost++;
    end
    if (chosen < 0) begin
      count_dropped++;
      return;
    end
    half_model_state[chosen] = FILLING;
    half_model_tag[chosen] = int'(tag);
    half_model_frac[chosen] = int'(time_value[6:0]);
    half_model_listen[chosen] = int'(listen);
    fill_half = chosen;
    model_busy = 1;
    frames_seen = 0;
    settle_left = 0;
    feed_count = 0;
    start_seen = 0;
    accept_cycle = int'(cycle);
    snapshot_due = 1;
    snapshot_window = w0;
  endtask

  // Expected feed from the spans as the feed takes them
  task automatic model_snapshot(input int w0);
    accept_newest_end = newest_end;
    expected_input.delete();
    window_clean = 1;
    window_present = 0;
    for (int t = TERMS - 1; t >= 0; t--) begin
      for (int j = 0; j < WINDOW; j++) begin
        int w;
        logic [38:0] word;
        w = wrap15(w0 + j);
        word = mirror[t][w % 2048];
        if (model_present(w)) begin
          expected_input.push_back({word[37:22], word[18:3]});
          window_present++;
          if (word[38]) begin
            window_clean = 0;
          end
        end else begin
          expected_input.push_back(32'd0);
          window_clean = 0;
        end
      end
    end
    present_total = window_present / TERMS;
  endtask

  // Check every cycle against the model, then advance the model
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) begin
      // Sweep timing
      check(sweep_active == (sweep_model != 0), "sweep_active differs from the model");
      if (sweep_model != 0) begin
        check(int'(sweep_addr) == sweep_cycles, $sformatf("sweep_addr %0d, expected %0d", sweep_addr, sweep_cycles));
      end

      // Observable state
      for (int h = 0; h < 2; h++) begin
        check(int'(half_state[2*h +: 2]) == half_model_state[h],
              $sformatf("half %0d state %0d, expected %0d", h, half_state[2*h +: 2], half_model_state[h]));
      end
      check(fft_busy == (model_busy != 0), "fft_busy differs from the model");
      // Counters follow their events by one cycle
      check(int'(uncancelled_count) == shown_uncancelled % 65536,
            $sformatf("uncancelled_count %0d, expected %0d", uncancelled_count, shown_uncancelled));
      check(int'(lost_count) == shown_lost % 65536, $sformatf("lost_count %0d, expected %0d", lost_count, shown_lost));
      check(int'(dropped_count) == shown_dropped % 65536,
            $sformatf("dropped_count %0d, expected %0d", dropped_count, shown_dropped));
      shown_uncancelled = count_uncancelled;
      shown_lost = count_lost;
      shown_dropped = count_dropped;

      // History arbitration and read data hold
      for (int t = 0; t < TERMS; t++) begin
        check(!(hist_rd_grant[t] && wr_valid), "read granted against a front-end write");
      end
      if (hist_rd_valid) begin
        read_cycles++;
        if (hist_rd_grant[0]) begin
          read_grants++;
        end else begin
          read_holds++;
        end
        if (last_read_cycle != int'(cycle) - 1 && read_grants + read_holds > 1) begin
          read_gaps++;
        end
        last_read_cycle = int'(cycle);
      end
      if (hist_rd_data_valid[0]) begin
        held_data = hist_rd_data[38:0];
        held_data_ok = 1;
      end else if (held_data_ok != 0) begin
        check(hist_rd_data[38:0] == held_data, "history read data not held");
      end

      // Transform start and feed contents
      if (fft_start) begin
        check(model_busy != 0 && start_seen == 0 && int'(cycle) == accept_cycle + 2, "unexpected fft_start");
        start_seen = 1;
      end
      if (fft_in_valid) begin
        check(model_busy != 0 && start_seen != 0, "transform input outside a transform");
        if (feed_count < TERMS * WINDOW) begin
          check({fft_in_i, fft_in_q} == expected_input[feed_count],
                $sformatf("term %0d sample %0d is %08x, expected %08x", TERMS - 1 - feed_count / WINDOW, feed_count % WINDOW,
                          {fft_in_i, fft_in_q}, expected_input[feed_count]));
        end else begin
          check({fft_in_i, fft_in_q} == 32'd0, "flush sample is not zero");
        end
        feed_count++;
      end

      // Spectrum bank selection
      if (fft_out_valid) begin
        logic [TERMS-1:0] expected_select;
        expected_select = (model_busy != 0 && frames_seen < TERMS) ? TERMS'(1 << (TERMS - 1 - frames_seen)) : '0;
        check(spec_wr_term_sel == expected_select,
              $sformatf("spec_wr_term_sel %b, expected %b", spec_wr_term_sel, expected_select));
        if (expected_select != '0) begin
          check(int'(spec_wr_half) == fill_half, "spec_wr_half differs from the half being filled");
        end
      end

      // Burst outputs
      if (burst_start) begin
        int match;
        burst_seen_hit = int'(burst_hit);
        burst_seen_half = int'(burst_half);
        burst_seen_frac = int'(burst_frac);
        burst_seen_lms = int'(burst_lms_ok);
        match = -1;
        for (int h = 1; h >= 0; h--) begin
          if (half_model_state[h] == FILLED && half_model_tag[h] == int'(burst_tag)) begin
            match = h;
          end
        end
        check(burst_hit == (cancel_enable && match >= 0), $sformatf("burst_hit %0d for tag %0d", burst_hit, burst_tag));
        if (burst_hit && match >= 0) begin
          check(int'(burst_half) == match, "burst_half differs");
          check(int'(burst_frac) == half_model_frac[match], "burst_frac differs");
          check(int'(burst_listen) == half_model_listen[match], "burst_listen differs");
          check(int'(burst_lms_ok) == half_model_lms[match], "burst_lms_ok differs");
        end
      end

      // Advance the model: bursts, then the symbol start, then the transform end
      if (holding != 0 && (burst_end || burst_start)) begin
        half_model_state[held_half] = FREE;
        holding = 0;
      end
      if (burst_start) begin
        int match;
        match = -1;
        for (int h = 1; h >= 0; h--) begin
          if (half_model_state[h] == FILLED && half_model_tag[h] == int'(burst_tag)) begin
            match = h;
          end
        end
        if (!(cancel_enable && match >= 0)) begin
          count_uncancelled++;
        end
        if (match >= 0) begin
          if (cancel_enable && !burst_end) begin
            half_model_state[match] = READING;
            holding = 1;
            held_half = match;
          end else begin
            half_model_state[match] = FREE;
          end
        end
      end
      if (symbol_pending && sweep_model == 0) begin
        if (model_busy != 0) begin
          count_dropped++;
        end else begin
          model_accept(symbol_pending_tag, symbol_pending_time, symbol_pending_listen);
        end
      end
      if (model_busy != 0) begin
        if (settle_left > 0) begin
          settle_left--;
          if (settle_left == 0) begin
            check(feed_count >= TERMS * WINDOW, "transform ended before the whole window was fed");
            half_model_state[fill_half] = (window_present == 0) ? FREE : FILLED;
            half_model_lms[fill_half] = window_clean;
            last_filled = fill_half;
            model_busy = 0;
            transforms_done++;
          end
        end else if (fft_out_valid && fft_out_pos == 10'd1023) begin
          frames_seen++;
          if (frames_seen == TERMS) begin
            settle_left = SETTLE_CYCLES;
          end
        end
      end

      // Spans and history contents
      // Spans follow the writes by one cycle
      if (silence_lag) begin
        newest_valid = 0;
        previous_valid = 0;
      end
      if (write_lag) begin
        model_span_write(write_lag_index, write_lag_new_run);
      end
      silence_lag = silence_clear;
      write_lag = wr_valid;
      write_lag_index = int'(wr_index);
      write_lag_new_run = wr_new_run;
      if (wr_valid) begin
        for (int t = 0; t < TERMS; t++) begin
          mirror[t][wr_index[10:0]] = wr_data[39*t +: 39];
        end
      end
      if (snapshot_due != 0) begin
        model_snapshot(snapshot_window);
        snapshot_due = 0;
      end

      if (sweep_model != 0) begin
        sweep_cycles++;
        if (sweep_cycles == 2048) begin
          sweep_model = 0;
        end
      end
    end else begin
      check(sweep_active == 1'b1, "sweep_active low during core reset");
      for (int h = 0; h < 2; h++) begin
        half_model_state[h] = FREE;
      end
      holding = 0;
      model_busy = 0;
      held_data_ok = 0;
      count_uncancelled = 0;
      count_lost = 0;
      count_dropped = 0;
      shown_uncancelled = 0;
      shown_lost = 0;
      shown_dropped = 0;
      sweep_model = 1;
      sweep_cycles = 0;
      newest_valid = 0;
      previous_valid = 0;
      silence_lag = 1'b0;
      write_lag = 1'b0;
      for (int t = 0; t < TERMS; t++) begin
        for (int a = 0; a < 2048; a++) begin
          mirror[t][a] = '0;
        end
      end
    end
    symbol_pending <= rx_sym_valid;
    symbol_pending_tag <= rx_sym_tag;
    symbol_pending_time <= rx_sym_time;
    symbol_pending_listen <= rx_sym_listen;
  end

  // Transmit front end, one history write every 14 cycles
  int transmit_on = 0;
  int transmit_index = 0;
  int transmit_first = 0;
  int transmit_phase = 0;
  int transmit_sent = 0;
  longint last_write_cycle = 0;

  always @(posedge clk) begin
    wr_valid <= 1'b0;
    wr_new_run <= 1'b0;
    if (!core_rst_n || sweep_active) begin
      transmit_first = 1;
    end else if (transmit_on != 0) begin
      transmit_phase++;
      if (transmit_phase >= SAMPLE_CYCLES) begin
        logic [39*TERMS-1:0] data;
        transmit_phase = 0;
        for (int t = 0; t < TERMS; t++) begin
          data[39*t +: 39] = pattern(t, transmit_index);
        end
        wr_valid <= 1'b1;
        wr_index <= 15'(transmit_index);
        wr_new_run <= 1'(transmit_first);
        wr_data <= data;
        transmit_first = 0;
        transmit_index = wrap15(transmit_index + 1);
        transmit_sent++;
        last_write_cycle = cycle;
      end
    end
  end

  task automatic start_run(input int index);
    transmit_index = index;
    transmit_first = 1;
    transmit_phase = SAMPLE_CYCLES - 1;
    transmit_sent = 0;
    transmit_on = 1;
    run_id++;
  endtask

  task automatic stop_run();
    transmit_on = 0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = transmit_sent + count;
    while (transmit_sent < target) begin
      @(negedge clk);
    end
  endtask

  task automatic symbol(input int tag, input int w0, input int frac, input int listen);
    @(negedge clk);
    rx_sym_valid = 1'b1;
    rx_sym_tag = 4'(tag);
    rx_sym_time = {15'(w0), 7'(frac)};
    rx_sym_listen = 1'(listen);
    @(negedge clk);
    rx_sym_valid = 1'b0;
  endtask

  // Pulse burst_start, sample the lookup, end after the given tones

  task automatic burst(input int tag, input int tones, output int hit, output int half);
    @(negedge clk);
    burst_start = 1'b1;
    burst_tag = 4'(tag);
    burst_end = (tones <= 1);
    @(negedge clk);
    burst_start = 1'b0;
    burst_end = 1'b0;
    if (tones > 1) begin
      wait_cycles(4 * (tones - 1) - 1);
      burst_end = 1'b1;
      @(negedge clk);
      burst_end = 1'b0;
    end
    @(negedge clk);
    hit = burst_seen_hit;
    half = burst_seen_half;
  endtask

  task automatic wait_transform();
    int limit;
    limit = 0;
    @(negedge clk);
    while ((fft_busy || model_busy != 0 || symbol_pending) && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    check(limit < 20000, "transform did not finish");
    @(negedge clk);
  endtask

  task automatic reset_core();
    core_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_cycles(2060);
  endtask

  // Window ending a little before the newest written sample
  function automatic int recent_window();
    return wrap15(transmit_index - WINDOW - 40);
  endfunction

  // Scenarios
  task automatic test_feed();
    int hit;
    int half;
    $display("feed: transmit run, then a symbol while writes continue");
    start_run(100);
    wait_samples(1300);
    symbol(5, 300, 17, 1);
    wait_transform();
    check(read_holds > 0, "no read was held by a write");
    check(read_gaps == 0, $sformatf("read requests had %0d gaps", read_gaps));
    check(read_grants == TERMS * WINDOW, $sformatf("%0d reads granted, expected %0d", read_grants, TERMS * WINDOW));
    check(read_cycles == read_grants + read_holds, "read cycles do not add up");
    check(present_total == WINDOW, $sformatf("%0d window samples present, expected %0d", present_total, WINDOW));
    $display("feed: %0d reads, %0d held by writes", read_grants, read_holds);
    burst(5, 3, hit, half);
    check(hit == 1 && burst_seen_lms == 1, "burst of a clean window did not hit with LMS permission");

    $display("feed: window reaching past the newest sample");
    symbol(6, wrap15(transmit_index - 600), 3, 1);
    wait_transform();
    check(present_total > 0 && present_total < WINDOW, $sformatf("%0d present in a partial window", present_total));
    burst(6, 2, hit, half);
    check(hit == 1 && burst_seen_lms == 0, "partial window kept LMS permission");

    $display("feed: saturated sample in the last term");
    saturate_term = TERMS - 1;
    saturate_index = transmit_index + 5;
    wait_samples(1100);
    symbol(7, wrap15(saturate_index - 500), 0, 1);
    wait_transform();
    check(present_total == WINDOW, "saturation window not fully present");
    burst(7, 2, hit, half);
    check(hit == 1 && burst_seen_lms == 0, "saturated window kept LMS permission");
    saturate_index = -1;
    stop_run();
  endtask

  task automatic test_silence();
    int hit;
    int half;
    int start_count;
    $display("silence: run, 50 us of silence, then a symbol that aliases the old span");
    start_run(20000 / 2);
    wait_samples(1500);
    stop_run();
    wait_cycles(56000);
    @(negedge clk);
    silence_clear = 1'b1;
    @(negedge clk);
    silence_clear = 1'b0;
    start_count = count_uncancelled;
    symbol(2, 10400, 9, 1);
    wait_transform();
    check(present_total == 0, $sformatf("%0d stale samples present after the silence clear", present_total));
    check(half_state == 4'd0, "empty window left a half filled");
    burst(2, 4, hit, half);
    check(hit == 0 && count_uncancelled == start_count + 1, "burst of an aliased window was not uncancelled");

    $display("silence: the same symbol without the clear would be present");
    start_run(20000 / 2);
    wait_samples(1500);
    stop_run();
    wait_cycles(100);
    symbol(3, 10400, 9, 1);
    wait_transform();
    check(present_total == WINDOW, "control window without a silence clear is not present");
    burst(3, 2, hit, half);
    check(hit == 1, "control burst missed");
  endtask

  task automatic test_gap();
    int hit;
    int half;
    int packet_end;
    $display("gap: two packets 16 us apart, window across the gap");
    start_run(1000);
    wait_samples(2000);
    stop_run();
    packet_end = 2999;
    wait_cycles(5 * SAMPLE_CYCLES);
    start_run(packet_end + 1 + 1280);
    wait_samples(30);
    symbol(9, packet_end - 240, 33, 1);
    wait_transform();
    check(present_total == 241, $sformatf("%0d samples present before the gap, expected 241", present_total));
    check(int'(expected_input[0]) != 0, "first window sample is zero in the model");
    burst(9, 2, hit, half);
    check(hit == 1 && burst_seen_lms == 0, "gap window hit or LMS permission wrong");

    $display("gap: oldest samples of the previous span overwritten");
    stop_run();
    symbol(12, 2200, 0, 1);
    wait_transform();
    check(present_total == packet_end - (accept_newest_end - 2047) + 1,
          $sformatf("%0d samples present, expected %0d", present_total, packet_end - (accept_newest_end - 2047) + 1));
    check(present_total > 0 && present_total < 800, "partly overwritten span not exercised");

    $display("gap: previous span overwritten after 2048 samples");
    transmit_on = 1;
    wait_samples(2100);
    symbol(10, packet_end - 240, 33, 1);
    wait_transform();
    check(present_total == 0, $sformatf("%0d overwritten samples present", present_total));
    stop_run();
  endtask

  task automatic test_wrap();
    int hit;
    int half;
    $display("wrap: one run longer than 409.6 us across the 2^15 index wrap");
    start_run(30000);
    wait_samples(2768 + 560);
    symbol(1, 32267, 5, 0);
    wait_transform();
    check(present_total == WINDOW, $sformatf("%0d present across the index wrap", present_total));
    burst(1, 2, hit, half);
    check(hit == 1 && burst_seen_lms == 1, "window across the wrap not clean");

    $display("wrap: second lap across the run's first index");
    while (!(transmit_sent > 32768 && transmit_index == 30600)) begin
      @(negedge clk);
    end
    symbol(2, 29500, 5, 0);
    wait_transform();
    check(present_total == WINDOW, $sformatf("%0d present on the second lap", present_total));
    burst(2, 2, hit, half);
    check(hit == 1 && burst_seen_lms == 1, "window on the second lap not clean");
    stop_run();
  endtask

  // Symbols 15,232 cycles apart with their bursts a symbol late, one burst skipped
  task automatic test_reclaim();
    int hit;
    int half;
    int misses;
    $display("reclaim: bursts one symbol late, the burst of tag 3 never comes");
    start_run(0);
    wait_samples(1200);
    misses = 0;
    for (int k = 0; k < 23; k++) begin
      symbol(k % 16, recent_window(), k, k % 2);
      wait_cycles(5000);
      if (k >= 1 && k - 1 != 3) begin
        burst((k - 1) % 16, 100, hit, half);
        if (hit == 0) begin
          misses++;
        end
        check(hit == 1 && burst_seen_frac == k - 1, $sformatf("burst of symbol %0d missed", k - 1));
      end
      wait_cycles(SYMBOL_CYCLES - 5000 - 420);
    end
    check(misses == 0, $sformatf("%0d bursts missed", misses));
    check(count_lost == 1 && int'(lost_count) == 1, $sformatf("lost_count %0d, expected 1", lost_count));
    check(count_dropped == 0, "a symbol start was dropped");
    stop_run();
  endtask

  // Bursts in their own symbol period, one skipped, its tag reused 16 symbols later
  task automatic test_reuse();
    int hit;
    int half;
    $display("reuse: abandoned half with tag 3, tag 3 again 16 symbols later");
    start_run(0);
    wait_samples(1200);
    for (int k = 0; k < 21; k++) begin
      symbol(k % 16, recent_window(), k + 40, 1);
      wait_cycles(5000);
      if (k != 3) begin
        burst(k % 16, 100, hit, half);
        check(hit == 1 && burst_seen_frac == k + 40, $sformatf("burst of symbol %0d missed or old", k));
      end
      if (k == 19) begin
        check(count_lost == 1, "reused tag did not free the abandoned half");
      end
      wait_cycles(SYMBOL_CYCLES - 5000 - 420);
    end
    check(int'(lost_count) == 1, $sformatf("lost_count %0d, expected 1", lost_count));
    stop_run();
  endtask

  task automatic test_busy();
    int hit;
    int half;
    $display("busy: symbol starts during a transform and during the sweep");
    start_run(0);
    wait_samples(1200);
    symbol(1, recent_window(), 0, 1);
    wait_cycles(200);
    symbol(2, recent_window(), 0, 1);
    wait_cycles(1500);
    symbol(3, recent_window(), 0, 1);
    wait_transform();
    check(int'(dropped_count) == 2, $sformatf("dropped_count %0d, expected 2", dropped_count));

    $display("busy: burst and symbol start in the same cycle, single-tone burst");
    fork
      symbol(4, recent_window(), 1, 1);
      begin
        @(negedge clk);
        burst(1, 1, hit, half);
      end
    join
    check(hit == 1, "single-tone burst missed");
    wait_transform();
    check(half_model_state[half] == FILLED || half_model_state[half] == FREE, "single-tone burst held its half");

    $display("busy: cancelling disabled releases the matching half");
    cancel_enable = 1'b0;
    burst(4, 3, hit, half);
    check(hit == 0 && half_state == 4'd0, "disabled burst hit or kept its half");
    cancel_enable = 1'b1;

    $display("busy: a new burst start releases a held half");
    symbol(5, recent_window(), 1, 1);
    wait_transform();
    @(negedge clk);
    burst_start = 1'b1;
    burst_tag = 4'd5;
    @(negedge clk);
    burst_start = 1'b0;
    wait_cycles(20);
    burst(11, 2, hit, half);
    check(half_state == 4'd0, "held half not released by the next burst");

    $display("busy: core reset in mid-transform, symbol during the sweep");
    symbol(6, recent_window(), 1, 1);
    wait_cycles(300);
    core_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_cycles(100);
    symbol(7, recent_window(), 1, 1);
    wait_cycles(2000);
    check(dropped_count == 16'd0 && half_state == 4'd0 && !fft_busy, "start during the sweep was taken or counted");
    stop_run();
  endtask

  // Watchdog
  initial begin
    #40000000;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "feed";
    end
    $display("symbol_scheduler_tb: TERMS=%0d test=%s", TERMS, test_name);
    reset_core();
    case (test_name)
      "feed": test_feed();
      "silence": test_silence();
      "gap": test_gap();
      "wrap": test_wrap();
      "reclaim": test_reclaim();
      "reuse": test_reuse();
      "busy": test_busy();
      default: check(0, {"unknown test ", test_name});
    endcase
    wait_cycles(20);
    check(transforms_done > 0, "no transform completed");
    $display("%0d checks, %0d errors, %0d transforms", checks, errors, transforms_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
