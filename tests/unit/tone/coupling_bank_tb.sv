// Coupling bank testbench

module coupling_bank_tb;

  logic        clk;
  logic        core_rst_n = 1'b0;
  logic        rd_valid = 1'b0;
  logic [9:0]  rd_index = '0;
  logic [31:0] rd_lane;
  logic        step_valid = 1'b0;
  logic [9:0]  step_index = '0;
  logic [15:0] step_i = '0;
  logic [15:0] step_q = '0;
  logic        axi_req = 1'b0;
  logic        axi_write = 1'b0;
  logic [9:0]  axi_index = '0;
  logic [31:0] axi_wdata = '0;
  logic        axi_ack;
  logic [31:0] axi_rdata;
  logic        axi_cancel = 1'b0;
  logic        pending;
  logic        sweep_active = 1'b0;
  logic [7:0]  sweep_addr = '0;

  coupling_bank dut (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .rd_valid     (rd_valid),
    .rd_index     (rd_index),
    .rd_lane      (rd_lane),
    .step_valid   (step_valid),
    .step_index   (step_index),
    .step_i       (step_i),
    .step_q       (step_q),
    .axi_req      (axi_req),
    .axi_write    (axi_write),
    .axi_index    (axi_index),
    .axi_wdata    (axi_wdata),
    .axi_ack      (axi_ack),
    .axi_rdata    (axi_rdata),
    .axi_cancel   (axi_cancel),
    .pending      (pending),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Reference lanes and their update history
  typedef struct {
    int          cycle;
    logic [31:0] value;
  } update_t;

  logic [31:0] reference [0:1023];
  update_t     history [0:1023][$];

  localparam int BIT_REVERSED [4] = '{0, 512, 256, 768};

  int cycle = 0;
  int checked = 0;
  int failed = 0;
  int tone_reads = 0;
  int axi_writes = 0;
  int axi_reads = 0;
  int steps = 0;

  // Tone reads in flight
  logic       read_valid [1:2];
  logic [9:0] read_index [1:2];
  int         read_cycle [1:2];

  // AXI operations waiting for the bank
  typedef struct {
    logic        write;
    logic [9:0]  index;
    logic [31:0] data;
  } axi_op_t;

  axi_op_t axi_waiting [$];
  logic    axi_busy = 1'b0;
  logic    manual_axi = 1'b0;
  int      axi_raised = 0;
  int      axi_gap = 0;

  task automatic fail(string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [15:0] add_saturate(logic [15:0] a, logic [15:0] b);
    int sum;
    sum = int'($signed(a)) + int'($signed(b));
    if (sum > 32767) begin
      return 16'h7FFF;
    end else if (sum < -32768) begin
      return 16'h8000;
    end
    return 16'(sum);
  endfunction

  task automatic record(int index, logic [31:0] value, int when);
    update_t entry;
    reference[index] = value;
    entry.cycle = when;
    entry.value = value;
    history[index].push_back(entry);
    while (history[index].size() > 2 && history[index][1].cycle < when - 200) begin
      void'(history[index].pop_front());
    end
  endtask

  // A value is acceptable when it is the lane as of cycle "from" or any later update
  function automatic bit acceptable(int index, logic [31:0] value, int from, int upto);
    bit seen_base;
    logic [31:0] base;
    base = '0;
    seen_base = 1'b0;
    foreach (history[index][n]) begin
      if (history[index][n].cycle <= from) begin
        base = history[index][n].value;
        seen_base = 1'b1;
      end else if (history[index][n].cycle <= upto && history[index][n].value === value) begin
        return 1'b1;
      end
    end
    return seen_base && base === value;
  endfunction

  // Observe the outputs of the cycle that has just ended
  task automatic observe();
    if (read_valid[2]) begin
      tone_reads++;
      checked++;
      if (!acceptable(int'(read_index[2]), rd_lane, read_cycle[2] - 64, read_cycle[2])) begin
        fail($sformatf("tone read %0d gave %h, reference %h", read_index[2], rd_lane, reference[read_index[2]]));
      end
    end
    if (axi_busy && axi_ack) begin
      checked++;
      if (axi_write) begin
        axi_writes++;
        record(int'(axi_index), axi_wdata, cycle - 1);
      end else begin
        axi_reads++;
        if (!acceptable(int'(axi_index), axi_rdata, axi_raised, cycle)) begin
          fail($sformatf("AXI read %0d gave %h, reference %h", axi_index, axi_rdata, reference[axi_index]));
        end
      end
      axi_busy = 1'b0;
      axi_req = 1'b0;
      axi_gap = 0;
    end else if (!axi_busy && !manual_axi && axi_ack) begin
      fail("acknowledge without a request");
    end
  endtask

  // Run one cycle: observe, then drive the next inputs
  task automatic tick(bit tone, logic [9:0] tone_index, bit step, logic [9:0] index,
                      logic [31:0] value);
    @(negedge clk);
    cycle++;
    observe();
    read_valid[2] = read_valid[1];
    read_index[2] = read_index[1];
    read_cycle[2] = read_cycle[1];
    rd_valid = tone;
    rd_index = tone_index;
    read_valid[1] = tone;
    read_index[1] = tone_index;
    read_cycle[1] = cycle;
    step_valid = step;
    step_index = index;
    step_i = value[31:16];
    step_q = value[15:0];
    if (step) begin
      steps++;
      record(int'(index), {add_saturate(reference[index][31:16], value[31:16]),
                     add_saturate(reference[index][15:0], value[15:0])}, cycle);
    end
    if (!axi_busy && axi_waiting.size() != 0 && axi_gap >= 1) begin
      axi_op_t op;
      op = axi_waiting.pop_front();
      axi_busy = 1'b1;
      axi_req = 1'b1;
      axi_write = op.write;
      axi_index = op.index;
      axi_wdata = op.data;
      axi_raised = cycle;
    end else begin
      axi_gap++;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick(1'b0, '0, 1'b0, '0, '0);
  endtask

  task automatic drain();
    while (axi_busy || axi_waiting.size() != 0) begin
      idle(1);
    end
    idle(80);
  endtask

  function automatic logic [9:0] random_index();
    if (($urandom % 3) == 0) begin
      return 10'(($urandom % 4) * 256 + ($urandom % 4));
    end
    return 10'($urandom);
  endfunction

  // Compare every lane, by AXI and by tone reads
  task automatic compare_all();
    for (int k = 0; k < 1024; k++) begin
      axi_op_t op;
      op.write = 1'b0;
      op.index = 10'(k);
      op.data = '0;
      axi_waiting.push_back(op);
    end
    drain();
    for (int k = 0; k < 1024; k++) begin
      tick(1'b1, 10'(k), 1'b0, '0, '0);
      idle(3);
    end
    idle(4);
  endtask

  initial begin
    for (int k = 0; k < 1024; k++) begin
      reference[k] = '0;
    end
    read_valid[1] = 1'b0;
    read_valid[2] = 1'b0;
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;

    // Zero the macro with a sweep
    $display("coupling_bank: sweeping the macro to zero");
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      cycle++;
      sweep_active = 1'b1;
      sweep_addr = 8'(a);
    end
    @(negedge clk);
    cycle++;
    sweep_active = 1'b0;
    for (int k = 0; k < 1024; k++) begin
      update_t entry;
      entry.cycle = cycle;
      entry.value = '0;
      history[k].push_back(entry);
    end
    compare_all();

    // Listen burst in bit-reversed order, all in word 0, repeated
    $display("coupling_bank: bit-reversed LMS burst on word 0");
    for (int r = 0; r < 3; r++) begin
      for (int n = 0; n < 4; n++) begin
        tick(1'b1, 10'(BIT_REVERSED[n]), 1'b0, '0, '0);
        tick(1'b0, '0, 1'b0, '0, '0);
        tick(1'b0, '0, 1'b1, 10'(BIT_REVERSED[n]), {16'(100 * (n + 1)), 16'(-7 * (n + 1))});
        tick(1'b0, '0, 1'b0, '0, '0);
      end
    end
    drain();
    for (int n = 0; n < 4; n++) begin
      checked++;
      if (reference[BIT_REVERSED[n]] !== {16'(300 * (n + 1)), 16'(-21 * (n + 1))}) begin
        fail($sformatf("reference of tone %0d is %h", BIT_REVERSED[n], reference[BIT_REVERSED[n]]));
      end
    end

    // AXI write to tone 261 during tone 5's updates
    $display("coupling_bank: AXI write to tone 261 during LMS on tone 5");
    begin
      axi_op_t op;
      op.write = 1'b1;
      op.index = 10'd261;
      op.data = 32'h1234_5678;
      for (int n = 0; n < 12; n++) begin
        if (n == 3) begin
          axi_waiting.push_back(op);
        end
        tick(1'b1, 10'd5, 1'b0, '0, '0);
        tick(1'b0, '0, 1'b0, '0, '0);
        tick(1'b0, '0, 1'b1, 10'd5, 32'h0010_FFF0);
        tick(1'b0, '0, 1'b0, '0, '0);
      end
    end
    drain();
    checked++;
    if (reference[261] !== 32'h1234_5678 || reference[5] !== 32'h00C0_FF40) begin
      fail($sformatf("tones 5 and 261 are %h %h", reference[5], reference[261]));
    end
    compare_all();

    // Saturate a lane both ways
    $display("coupling_bank: saturating lanes");
    begin
      axi_op_t op;
      op.write = 1'b1;
      op.index = 10'd77;
      op.data = 32'h7F00_8100;
      axi_waiting.push_back(op);
      drain();
      for (int n = 0; n < 6; n++) begin
        tick(1'b0, '0, 1'b1, 10'd77, 32'h0040_FFC0);
        idle(3);
      end
      for (int n = 0; n < 6; n++) begin
        tick(1'b0, '0, 1'b1, 10'd77, 32'h8000_7FFF);
        idle(3);
      end
      drain();
    end

    // Random traffic at full rate for every phase of tones and steps
    $display("coupling_bank: random traffic at one tone and one step per four cycles");
    for (int phase = 0; phase < 16; phase++) begin
      int tone_phase;
      int step_phase;
      tone_phase = phase % 4;
      step_phase = phase / 4;
      for (int n = 0; n < 1200; n++) begin
        bit tone;
        bit step;
        logic [31:0] value;
        if (axi_waiting.size() < 2) begin
          axi_op_t op;
          op.write = ($urandom % 5) < 3;
          op.index = random_index();
          op.data = $urandom;
          axi_waiting.push_back(op);
        end
        tone = (n % 4) == tone_phase;
        step = (n % 4) == step_phase;
        value = ($urandom % 4) == 0 ? $urandom : {16'(int'($urandom % 512) - 256), 16'(int'($urandom % 512) - 256)};
        tick(tone, random_index(), step, random_index(), value);
      end
    end
    drain();
    compare_all();

    // Cancel queued AXI entries while tone reads hold the macro
    $display("coupling_bank: cancelling queued AXI entries");
    begin
      logic [31:0] before_a;
      logic [31:0] before_b;
      int saw_ack;
      tick(1'b0, '0, 1'b1, 10'd100, 32'h0001_0001);
      idle(8);
      before_a = reference[200];
      before_b = reference[201];
      saw_ack = 0;
      manual_axi = 1'b1;
      for (int n = 0; n < 40; n++) begin
        @(negedge clk);
        cycle++;
        observe();
        read_valid[2] = 1'b0;
        read_valid[1] = 1'b0;
        rd_valid = 1'b1;
        rd_index = 10'd300;
        step_valid = n == 20;
        step_index = 10'd302;
        step_i = 16'd9;
        step_q = 16'd9;
        if (n == 20) begin
          record(302, {add_saturate(reference[302][31:16], 16'd9), add_saturate(reference[302][15:0], 16'd9)}, cycle);
        end
        axi_req = n == 2 || n == 3 || n == 6 || n == 7 || n >= 10 && n < 30;
        axi_write = n < 10;
        axi_index = n < 6 ? 10'd200 : n < 10 ? 10'd201 : 10'd202;
        axi_wdata = 32'hDEAD_BEEF;
        axi_cancel = n == 30;
        if (axi_ack) begin
          saw_ack++;
        end
        if (n == 29 && !pending) begin
          fail("no AXI entry pending before the cancel");
        end
        if (n == 31 && pending) begin
          fail("AXI entries still pending after the cancel");
        end
      end
      axi_req = 1'b0;
      axi_cancel = 1'b0;
      rd_valid = 1'b0;
      step_valid = 1'b0;
      for (int n = 0; n < 60; n++) begin
        @(negedge clk);
        cycle++;
        if (axi_ack) begin
          fail("cancelled read was answered");
        end
      end
      manual_axi = 1'b0;
      checked++;
      if (saw_ack != 2) begin
        fail($sformatf("%0d write acknowledges during the stall", saw_ack));
      end
      checked++;
      if (reference[200] !== before_a || reference[201] !== before_b) begin
        fail("reference changed");
      end
      idle(4);
    end
    compare_all();

    $display("coupling_bank: %0d tone reads, %0d steps, %0d AXI writes, %0d AXI reads",
             tone_reads, steps, axi_writes, axi_reads);
    $display("coupling_bank: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked < 10000) begin
      $fatal(1, "coupling_bank: FAIL");
    end
    $display("coupling_bank: PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "coupling_bank: watchdog expired");
  end

endmodule
