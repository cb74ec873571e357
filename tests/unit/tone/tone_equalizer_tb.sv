// Tone path testbench

module tone_equalizer_tb;

  parameter int TERMS = 3;

  localparam int LATENCY = 12;
  localparam int STEP_LATENCY = 16;

  logic clk;
  logic core_rst_n = 1'b0;

  // Receive tones and controls
  logic        rx_valid = 1'b0;
  logic        rx_first = 1'b0;
  logic        rx_last = 1'b0;
  logic [3:0]  rx_tag = '0;
  logic [9:0]  rx_index = '0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic        cancel_enable = 1'b1;
  logic        lms_enable = 1'b1;
  logic [5*TERMS-1:0] lms_shift;
  logic [TERMS-1:0]   term_off = '0;
  logic [TERMS-1:0]   lms_hold = '0;

  // Scheduler model
  logic        burst_start;
  logic [3:0]  burst_tag;
  logic        burst_end;
  logic        burst_hit;
  logic        burst_half;
  logic [6:0]  burst_frac;
  logic        burst_listen;
  logic        burst_lms_ok;
  logic        half_filled [0:1];
  logic [3:0]  half_tag    [0:1];
  logic [6:0]  half_frac   [0:1];
  logic        half_listen [0:1];
  logic        half_lms_ok [0:1];
  logic [1:0]  match;

  assign match[0] = half_filled[0] && half_tag[0] == burst_tag;
  assign match[1] = half_filled[1] && half_tag[1] == burst_tag;
  assign burst_hit = burst_start && (match != 2'b00);
  assign burst_half = !match[0];
  assign burst_frac = half_frac[burst_half];
  assign burst_listen = half_listen[burst_half];
  assign burst_lms_ok = half_lms_ok[burst_half];

  // Tone path
  logic                 rd_valid;
  logic [9:0]           rd_index;
  logic                 rd_half;
  logic [32*TERMS-1:0]  spectrum_lane;
  logic [32*TERMS-1:0]  coupling_lane;
  logic                 phase_valid;
  logic [9:0]           phase_index;
  logic [6:0]           phase_frac;
  logic [15:0]          cos_value;
  logic [15:0]          sin_value;
  logic                 out_valid;
  logic                 out_first;
  logic                 out_last;
  logic [3:0]           out_tag;
  logic [9:0]           out_index;
  logic [15:0]          out_i;
  logic [15:0]          out_q;
  logic                 out_cancelled;
  logic [TERMS-1:0]     step_valid;
  logic [10*TERMS-1:0]  step_index;
  logic [16*TERMS-1:0]  step_i;
  logic [16*TERMS-1:0]  step_q;

  // Bank sides driven by the testbench
  logic                 fft_valid = 1'b0;
  logic [TERMS-1:0]     fft_term = '0;
  logic [9:0]           fft_pos = '0;
  logic [15:0]          fft_i = '0;
  logic [15:0]          fft_q = '0;
  logic                 fft_half = 1'b0;
  logic [TERMS-1:0]     axi_req = '0;
  logic                 axi_write = 1'b0;
  logic [9:0]           axi_index = '0;
  logic [31:0]          axi_wdata = '0;
  logic [TERMS-1:0]     axi_ack;
  logic [32*TERMS-1:0]  axi_rdata;
  logic [TERMS-1:0]     pending;
  logic                 sweep_active = 1'b0;
  logic [7:0]           sweep_addr = '0;

  tone_equalizer #(
    .TERMS (TERMS)
  ) dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_last       (rx_last),
    .rx_tag        (rx_tag),
    .rx_index      (rx_index),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .cancel_enable (cancel_enable),
    .lms_enable    (lms_enable),
    .lms_hold      (lms_hold),
    .lms_shift     (lms_shift),
    .burst_start   (burst_start),
    .burst_tag     (burst_tag),
    .burst_end     (burst_end),
    .burst_hit     (burst_hit),
    .burst_half    (burst_half),
    .burst_frac    (burst_frac),
    .burst_listen  (burst_listen),
    .burst_lms_ok  (burst_lms_ok),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_half       (rd_half),
    .spectrum_lane (spectrum_lane),
    .coupling_lane (coupling_lane),
    .phase_valid   (phase_valid),
    .phase_index   (phase_index),
    .phase_frac    (phase_frac),
    .cos_value     (cos_value),
    .sin_value     (sin_value),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .out_index     (out_index),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_cancelled (out_cancelled),
    .step_valid    (step_valid),
    .step_index    (step_index),
    .step_i        (step_i),
    .step_q        (step_q)
  );

  phase_generator u_phase_generator (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .valid      (phase_valid),
    .index      (phase_index),
    .frac       (phase_frac),
    .cos_value  (cos_value),
    .sin_value  (sin_value)
  );

  for (genvar t = 0; t < TERMS; t++) begin : g_slice
    spectrum_bank u_spectrum (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (1'b0),
      .wr_valid   (fft_valid && fft_term[t]),
      .wr_pos     (fft_pos),
      .wr_i       (fft_i),
      .wr_q       (fft_q),
      .wr_half    (fft_half),
      .rd_valid   (rd_valid),
      .rd_half    (rd_half),
      .rd_index   (rd_index),
      .term_off   (term_off[t]),
      .rd_lane    (spectrum_lane[32*t +: 32])
    );

    coupling_bank u_coupling (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (1'b0),
      .rd_valid     (rd_valid),
      .rd_index     (rd_index),
      .rd_lane      (coupling_lane[32*t +: 32]),
      .step_valid   (step_valid[t]),
      .step_index   (step_index[10*t +: 10]),
      .step_i       (step_i[16*t +: 16]),
      .step_q       (step_q[16*t +: 16]),
      .axi_req      (axi_req[t]),
      .axi_write    (axi_write),
      .axi_index    (axi_index),
      .axi_wdata    (axi_wdata),
      .axi_ack      (axi_ack[t]),
      .axi_rdata    (axi_rdata[32*t +: 32]),
      .axi_cancel   (1'b0),
      .pending      (pending[t]),
      .sweep_active (sweep_active),
      .sweep_addr   (sweep_addr)
    );
  end

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Reference state
  logic [31:0] spectrum [0:TERMS-1][0:1][0:1023];
  logic [31:0] coupling [0:TERMS-1][0:1023];
  int          shift    [0:TERMS-1];

  typedef struct {
    int          cycle;
    logic        first;
    logic        last;
    logic [3:0]  tag;
    logic [9:0]  index;
    logic [15:0] i;
    logic [15:0] q;
    logic        cancelled;
  } tone_t;

  typedef struct {
    int          cycle;
    logic [9:0]  index;
    logic [15:0] i [0:TERMS-1];
    logic [15:0] q [0:TERMS-1];
  } step_t;

  tone_t expected_tones [$];
  step_t expected_steps [$];

  int cycle = 0;
  int checked = 0;
  int failed = 0;
  int tones_out = 0;
  int tones_cancelled = 0;
  int steps_out = 0;
  int clamped = 0;

  // Term switch of the last tone, which the banks take in the cycle after it
  bit               switching = 1'b0;
  bit               tone_sent = 1'b0;
  logic [TERMS-1:0] tone_off = '0;
  int               tones_switched = 0;

  // LMS hold as driven in each recent cycle, which a step takes one cycle before it comes out
  bit               holding = 1'b0;
  logic [TERMS-1:0] hold_seen [0:63] = '{default: '0};
  int               steps_held = 0;

  // Burst state of the model
  logic held_cancel = 1'b0;
  logic held_half = 1'b0;
  logic [6:0] held_frac = '0;
  logic held_listen = 1'b0;

  task automatic fail(string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Specification arithmetic
  function automatic longint round14(longint value);
    return (value + 64'sd8192) >>> 14;
  endfunction

  function automatic longint clamp(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high || value < low) begin
      clamped++;
    end
    if (value > high) begin
      return high;
    end else if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint part(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int table_step(logic [9:0] tone_index, logic [6:0] tone_frac);
    int signed_index;
    int theta;
    signed_index = tone_index >= 512 ? int'(tone_index) - 1024 : int'(tone_index);
    theta = (signed_index * int'(tone_frac)) & 32'h1FFFF;
    return ((theta + 64) >> 7) & 32'h3FF;
  endfunction

  function automatic longint table_cos(int step);
    return longint'(round_real(16384.0 * $cos(2.0 * 3.14159265358979323846 * real'(step) / 1024.0)));
  endfunction

  function automatic longint table_sin(int step);
    return longint'(round_real(16384.0 * $sin(2.0 * 3.14159265358979323846 * real'(step) / 1024.0)));
  endfunction

  // Present one tone and queue what must come out
  task automatic send_tone(logic first, logic last, logic [3:0] tag, logic [9:0] index,
                           logic [15:0] value_i, logic [15:0] value_q);
    tone_t tone;
    logic cancelled;
    logic half;
    logic [6:0] frac;
    logic listen;
    if (first) begin
      logic [1:0] hits;
      hits[0] = half_filled[0] && half_tag[0] == tag;
      hits[1] = half_filled[1] && half_tag[1] == tag;
      cancelled = hits != 2'b00 && cancel_enable;
      half = !hits[0];
      frac = half_frac[half];
      listen = half_listen[half] && half_lms_ok[half];
      held_cancel = cancelled && !last;
      held_half = half;
      held_frac = frac;
      held_listen = listen;
    end else begin
      cancelled = held_cancel;
      half = held_half;
      frac = held_frac;
      listen = held_listen;
      if (last) begin
        held_cancel = 1'b0;
      end
    end
    tone_off = switching ? TERMS'($urandom) : '0;
    tone_sent = 1'b1;
    rx_valid = 1'b1;
    rx_first = first;
    rx_last = last;
    rx_tag = tag;
    rx_index = index;
    rx_i = value_i;
    rx_q = value_q;
    tone.cycle = cycle + LATENCY;
    tone.first = first;
    tone.last = last;
    tone.tag = tag;
    tone.index = index;
    tone.i = value_i;
    tone.q = value_q;
    tone.cancelled = cancelled;
    if (cancelled && tone_off != '0) begin
      tones_switched++;
    end
    if (cancelled) begin
      longint sum_i;
      longint sum_q;
      longint estimate_i;
      longint estimate_q;
      longint c;
      longint s;
      longint rotated_i;
      longint rotated_q;
      longint error_i;
      longint error_q;
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < TERMS; t++) begin
        longint ci;
        longint cq;
        longint si;
        longint sq;
        ci = part(coupling[t][index][31:16]);
        cq = part(coupling[t][index][15:0]);
        si = tone_off[t] ? 0 : part(spectrum[t][half][index][31:16]);
        sq = tone_off[t] ? 0 : part(spectrum[t][half][index][15:0]);
        sum_i += ci * si - cq * sq;
        sum_q += ci * sq + cq * si;
      end
      estimate_i = clamp(round14(sum_i), 18);
      estimate_q = clamp(round14(sum_q), 18);
      c = table_cos(table_step(index, frac));
      s = table_sin(table_step(index, frac));
      rotated_i = clamp(round14(estimate_i * c - estimate_q * s), 18);
      rotated_q = clamp(round14(estimate_i * s + estimate_q * c), 18);
      error_i = clamp(part(value_i) - rotated_i, 16);
      error_q = clamp(part(value_q) - rotated_q, 16);
      tone.i = 16'(error_i);
      tone.q = 16'(error_q);
      if (listen && lms_enable) begin
        step_t step;
        longint back_i;
        longint back_q;
        back_i = clamp(round14(error_i * c + error_q * s), 18);
        back_q = clamp(round14(error_q * c - error_i * s), 18);
        step.cycle = cycle + STEP_LATENCY;
        step.index = index;
        for (int t = 0; t < TERMS; t++) begin
          longint si;
          longint sq;
          longint gradient_i;
          longint gradient_q;
          si = tone_off[t] ? 0 : part(spectrum[t][half][index][31:16]);
          sq = tone_off[t] ? 0 : part(spectrum[t][half][index][15:0]);
          gradient_i = back_i * si + back_q * sq;
          gradient_q = back_q * si - back_i * sq;
          step.i[t] = 16'(clamp(gradient_i >>> shift[t], 16));
          step.q[t] = 16'(clamp(gradient_q >>> shift[t], 16));
        end
        expected_steps.push_back(step);
      end
    end
    expected_tones.push_back(tone);
  endtask

  // Compare the outputs of the cycle that has just ended
  task automatic observe();
    if (expected_tones.size() != 0 && expected_tones[0].cycle < cycle) begin
      fail($sformatf("tone %0d due in cycle %0d did not come out", expected_tones[0].index,
                     expected_tones[0].cycle));
      void'(expected_tones.pop_front());
    end
    if (out_valid) begin
      tone_t tone;
      checked++;
      tones_out++;
      if (expected_tones.size() == 0) begin
        fail("unexpected output tone");
      end else begin
        tone = expected_tones.pop_front();
        if (tone.cycle != cycle || out_first !== tone.first || out_last !== tone.last ||
            out_tag !== tone.tag || out_index !== tone.index || out_i !== tone.i ||
            out_q !== tone.q || out_cancelled !== tone.cancelled) begin
          fail($sformatf("tone %0d: got %h %h cancelled %0d, expected %h %h cancelled %0d in cycle %0d",
                         out_index, out_i, out_q, out_cancelled, tone.i, tone.q, tone.cancelled,
                         tone.cycle));
        end
        if (tone.cancelled) begin
          tones_cancelled++;
        end
      end
    end
    if (expected_steps.size() != 0 && expected_steps[0].cycle < cycle) begin
      fail($sformatf("step for tone %0d did not come", expected_steps[0].index));
      void'(expected_steps.pop_front());
    end
    if (expected_steps.size() != 0 && expected_steps[0].cycle == cycle) begin
      step_t step;
      logic [TERMS-1:0] valid;
      checked++;
      steps_out++;
      step = expected_steps.pop_front();
      valid = ~hold_seen[(cycle - 1) % 64];
      if (step_valid !== valid) begin
        fail($sformatf("step for tone %0d: valid %b, expected %b", step.index, step_valid, valid));
      end
      for (int t = 0; t < TERMS; t++) begin
        logic [31:0] old;
        if (!valid[t]) begin
          steps_held++;
          continue;
        end
        if (step_index[10*t +: 10] !== step.index || step_i[16*t +: 16] !== step.i[t] ||
            step_q[16*t +: 16] !== step.q[t]) begin
          fail($sformatf("term %0d step for tone %0d: got %h %h, expected %h %h", t, step.index,
                         step_i[16*t +: 16], step_q[16*t +: 16], step.i[t], step.q[t]));
        end
        old = coupling[t][step.index];
        coupling[t][step.index] = {16'(clamp(part(old[31:16]) + part(step.i[t]), 16)),
                                   16'(clamp(part(old[15:0]) + part(step.q[t]), 16))};
      end
    end else if (step_valid != '0) begin
      checked++;
      fail("unexpected LMS step");
    end
  endtask

  // AXI accesses to the banks, one at a time
  typedef struct {
    logic        write;
    int          term;
    logic [9:0]  index;
    logic [31:0] data;
  } axi_job_t;

  axi_job_t axi_jobs [$];
  axi_job_t axi_current;
  logic     axi_busy = 1'b0;

  task automatic run_axi();
    if (axi_busy && axi_ack[axi_current.term]) begin
      if (axi_current.write) begin
        coupling[axi_current.term][axi_current.index] = axi_current.data;
      end else begin
        checked++;
        if (axi_rdata[32*axi_current.term +: 32] !== coupling[axi_current.term][axi_current.index]) begin
          fail($sformatf("term %0d coupling %0d is %h, expected %h", axi_current.term,
                         axi_current.index, axi_rdata[32*axi_current.term +: 32],
                         coupling[axi_current.term][axi_current.index]));
        end
      end
      axi_busy = 1'b0;
      axi_req = '0;
    end else if (!axi_busy && axi_jobs.size() != 0) begin
      axi_current = axi_jobs.pop_front();
      axi_busy = 1'b1;
      axi_req = TERMS'(1) << axi_current.term;
      axi_write = axi_current.write;
      axi_index = axi_current.index;
      axi_wdata = axi_current.data;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    observe();
    run_axi();

    // Hold the last tone's switch for one cycle, and move it at random otherwise
    if (tone_sent) begin
      term_off = tone_off;
    end else begin
      term_off = switching ? TERMS'($urandom) : '0;
    end
    tone_sent = 1'b0;

    // Move the hold at random in every cycle while holding
    lms_hold = holding ? TERMS'($urandom) : '0;
    hold_seen[cycle % 64] = lms_hold;
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_last = 1'b0;
    rx_index = 10'($urandom);
    rx_i = 16'($urandom);
    rx_q = 16'($urandom);
    fft_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  function automatic logic [31:0] random_value(int spread);
    if (spread == 0) begin
      return $urandom;
    end
    return {16'(int'($urandom % (2 * spread + 1)) - spread), 16'(int'($urandom % (2 * spread + 1)) - spread)};
  endfunction

  // Load a spectrum half of every term through the FFT side
  task automatic load_spectrum(logic half, int spread);
    for (int t = 0; t < TERMS; t++) begin
      for (int p = 0; p < 1024; p++) begin
        logic [31:0] value;
        logic [9:0] bin;
        tick();
        value = random_value(spread);
        for (int b = 0; b < 10; b++) begin
          bin[b] = p[9-b];
        end
        fft_valid = 1'b1;
        fft_term = TERMS'(1) << t;
        fft_pos = 10'(p);
        fft_half = half;
        fft_i = value[31:16];
        fft_q = value[15:0];
        spectrum[t][half][bin] = value;
      end
    end
    idle(4);
  endtask

  // Queue AXI writes or reads of one lane in every bank
  task automatic queue_coupling(logic write, logic [9:0] index, int spread);
    for (int t = 0; t < TERMS; t++) begin
      axi_job_t job;
      job.write = write;
      job.term = t;
      job.index = index;
      job.data = random_value(spread);
      axi_jobs.push_back(job);
    end
  endtask

  task automatic axi_wait();
    while (axi_busy || axi_jobs.size() != 0) begin
      tick();
    end
  endtask

  task automatic load_coupling(int spread);
    for (int k = 0; k < 1024; k++) begin
      queue_coupling(1'b1, 10'(k), spread);
    end
    axi_wait();
    idle(20);
  endtask

  task automatic compare_coupling();
    int failed_before;
    failed_before = failed;
    for (int k = 0; k < 1024; k++) begin
      queue_coupling(1'b0, 10'(k), 0);
    end
    axi_wait();
    $display("tone_equalizer: coupling read back, %0d mismatches", failed - failed_before);
  endtask

  // Send one burst with the given indices, spaced four or more cycles apart
  task automatic send_burst(logic [3:0] tag, logic [9:0] indices [$], bit tight, int spread);
    for (int n = 0; n < indices.size(); n++) begin
      logic [31:0] value;
      tick();
      value = random_value(spread);
      send_tone(n == 0, n == indices.size() - 1, tag, indices[n], value[31:16], value[15:0]);
      repeat (tight ? 3 : 3 + ($urandom % 4)) tick();
    end
  endtask

  function automatic void distinct_indices(ref logic [9:0] indices [$], input int count, input bit low_lanes);
    bit used [0:1023];
    for (int k = 0; k < 1024; k++) begin
      used[k] = 1'b0;
    end
    indices.delete();
    while (indices.size() < count) begin
      logic [9:0] index;
      index = 10'($urandom);
      if (low_lanes) begin
        index[8] = 1'b0;
      end
      if (!used[index]) begin
        used[index] = 1'b1;
        indices.push_back(index);
      end
    end
  endfunction

  task automatic sweep();
    for (int a = 0; a < 256; a++) begin
      tick();
      sweep_active = 1'b1;
      sweep_addr = 8'(a);
    end
    tick();
    sweep_active = 1'b0;
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < 1024; k++) begin
        coupling[t][k] = '0;
      end
    end
  endtask

  logic [9:0] indices [$];

  initial begin
    for (int t = 0; t < TERMS; t++) begin
      shift[t] = 20;
    end
    for (int t = 0; t < TERMS; t++) begin
      lms_shift[5*t +: 5] = 5'(shift[t]);
    end
    half_filled[0] = 1'b1;
    half_filled[1] = 1'b1;
    half_tag[0] = 4'd3;
    half_tag[1] = 4'd9;
    half_frac[0] = 7'd37;
    half_frac[1] = 7'd101;
    half_listen[0] = 1'b1;
    half_listen[1] = 1'b1;
    half_lms_ok[0] = 1'b1;
    half_lms_ok[1] = 1'b0;
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;

    $display("tone_equalizer: TERMS = %0d, loading spectra and coupling", TERMS);
    sweep();
    load_spectrum(1'b0, 6000);
    load_spectrum(1'b1, 0);
    load_coupling(3000);

    // Cancel without LMS, then with LMS, on both halves
    $display("tone_equalizer: bursts without LMS");
    lms_enable = 1'b0;
    distinct_indices(indices, 200, 1'b0);
    send_burst(4'd3, indices, 1'b1, 0);
    idle(100);
    distinct_indices(indices, 60, 1'b0);
    send_burst(4'd9, indices, 1'b0, 20000);
    idle(100);

    $display("tone_equalizer: listen bursts with LMS at the full tone rate");
    lms_enable = 1'b1;
    for (int b = 0; b < 6; b++) begin
      distinct_indices(indices, 128, 1'b0);
      send_burst(4'd3, indices, b % 2 == 0, b < 3 ? 2000 : 0);
      idle(100);
    end

    // Bit-reversed order in word 0, three times
    $display("tone_equalizer: bit-reversed listen bursts in word 0");
    for (int r = 0; r < 3; r++) begin
      indices = '{10'd0, 10'd512, 10'd256, 10'd768};
      send_burst(4'd3, indices, 1'b1, 2000);
      idle(100);
    end

    // Switch terms off at random, tone by tone
    $display("tone_equalizer: listen bursts with terms switched off at random");
    switching = 1'b1;
    for (int b = 0; b < 3; b++) begin
      distinct_indices(indices, 128, 1'b0);
      send_burst(4'd3, indices, b % 2 == 0, 2000);
      idle(100);
    end
    switching = 1'b0;
    compare_coupling();

    // Hold terms at random, cycle by cycle, once with the switch as well
    $display("tone_equalizer: listen bursts with terms held at random");
    holding = 1'b1;
    for (int b = 0; b < 3; b++) begin
      switching = b == 2;
      distinct_indices(indices, 128, 1'b0);
      send_burst(4'd3, indices, b % 2 == 0, 2000);
      idle(100);
    end
    holding = 1'b0;
    switching = 1'b0;
    compare_coupling();

    // AXI writes to neighbouring lanes during LMS
    $display("tone_equalizer: AXI writes to neighbouring lanes during LMS");
    for (int w = 0; w < 40; w++) begin
      queue_coupling(1'b1, 10'($urandom % 256 + 256 * (2 * ($urandom % 2) + 1)), 3000);
    end
    distinct_indices(indices, 150, 1'b1);
    send_burst(4'd3, indices, 1'b1, 2000);
    axi_wait();
    idle(100);

    // Other half: no LMS permission, then shifts and a disabled canceller
    $display("tone_equalizer: no LMS permission, other shifts, cancelling disabled");
    distinct_indices(indices, 50, 1'b0);
    send_burst(4'd9, indices, 1'b1, 0);
    idle(100);
    for (int t = 0; t < TERMS; t++) begin
      shift[t] = t == 0 ? 0 : t == 1 ? 31 : 12;
      lms_shift[5*t +: 5] = 5'(shift[t]);
    end
    distinct_indices(indices, 40, 1'b0);
    send_burst(4'd3, indices, 1'b1, 0);
    idle(100);
    cancel_enable = 1'b0;
    distinct_indices(indices, 20, 1'b0);
    send_burst(4'd3, indices, 1'b1, 0);
    idle(20);
    cancel_enable = 1'b1;

    // Unknown tag, single-tone bursts and tones outside a burst
    $display("tone_equalizer: unknown tag, single tones, tones outside bursts");
    distinct_indices(indices, 20, 1'b0);
    send_burst(4'd5, indices, 1'b1, 0);
    idle(10);
    for (int n = 0; n < 10; n++) begin
      tick();
      send_tone(1'b1, 1'b1, 4'd3, 10'($urandom), 16'($urandom), 16'($urandom));
      idle(3 + n % 3);
      tick();
      send_tone(1'b0, 1'b0, 4'd3, 10'($urandom), 16'($urandom), 16'($urandom));
      idle(3);
    end
    idle(100);

    compare_coupling();

    // Core reset in the middle of a burst
    $display("tone_equalizer: core reset in the middle of a burst");
    for (int t = 0; t < TERMS; t++) begin
      shift[t] = 20;
      lms_shift[5*t +: 5] = 5'(shift[t]);
    end
    distinct_indices(indices, 80, 1'b0);
    for (int n = 0; n < indices.size(); n++) begin
      logic [31:0] value;
      tick();
      value = random_value(2000);
      send_tone(n == 0, n == indices.size() - 1, 4'd3, indices[n], value[31:16], value[15:0]);
      if (n == 40) begin
        int reset_cycle;
        reset_cycle = cycle;
        $display("tone_equalizer: core reset low from cycle %0d", reset_cycle);
        core_rst_n = 1'b0;
        for (int e = expected_tones.size() - 1; e >= 0; e--) begin
          int sent;
          sent = expected_tones[e].cycle - LATENCY;
          if (sent >= reset_cycle - 9 && sent <= reset_cycle + 2) begin
            expected_tones.delete(e);
          end
        end
        expected_steps.delete();
        held_cancel = 1'b0;
        idle(3);
        core_rst_n = 1'b1;
      end else begin
        idle(3);
      end
    end
    idle(40);
    sweep();
    distinct_indices(indices, 60, 1'b0);
    send_burst(4'd3, indices, 1'b1, 2000);
    idle(100);
    compare_coupling();

    $display("tone_equalizer: %0d tones out, %0d cancelled, %0d with a term off, %0d LMS steps, %0d term steps held, %0d saturated values",
             tones_out, tones_cancelled, tones_switched, steps_out, steps_held, clamped);
    $display("tone_equalizer: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || expected_tones.size() != 0 || expected_steps.size() != 0 || steps_out < 500 ||
        tones_switched < 200 || steps_held < 300) begin
      $fatal(1, "tone_equalizer: FAIL");
    end
    $display("tone_equalizer: PASS");
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "tone_equalizer: watchdog expired");
  end

endmodule
