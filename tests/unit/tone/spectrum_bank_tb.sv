// Spectrum bank testbench

module spectrum_bank_tb;

  logic        clk;
  logic        core_rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic [9:0]  wr_pos = '0;
  logic [15:0] wr_i = '0;
  logic [15:0] wr_q = '0;
  logic        wr_half = 1'b0;
  logic        rd_valid = 1'b0;
  logic        rd_half = 1'b0;
  logic [9:0]  rd_index = '0;
  logic        term_off = 1'b0;
  logic [31:0] rd_lane;

  logic [31:0] reference [0:1][0:1023];
  logic        reference_known [0:1][0:1023];
  int          checked = 0;
  int          failed = 0;
  int          cycle = 0;
  int          read_gap = 0;
  int          zeroed = 0;
  bit          switch_reads = 1'b0;

  // Reads in flight: the lane is registered two edges after the request
  logic        pending_valid [1:2];
  logic        pending_half  [1:2];
  logic [9:0]  pending_index [1:2];
  logic        pending_off   [1:2];

  spectrum_bank dut (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .wr_valid   (wr_valid),
    .wr_pos     (wr_pos),
    .wr_i       (wr_i),
    .wr_q       (wr_q),
    .wr_half    (wr_half),
    .rd_valid   (rd_valid),
    .rd_half    (rd_half),
    .rd_index   (rd_index),
    .term_off   (term_off),
    .rd_lane    (rd_lane),
    .stash_wr_valid (1'b0),
    .stash_wr_addr  ('0),
    .stash_wr_data  ('0),
    .stash_wr_grant (),
    .stash_rd_valid (1'b0),
    .stash_rd_addr  ('0),
    .stash_rd_grant (),
    .stash_rd_word  ()
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  function automatic logic [9:0] bitrev10(logic [9:0] value);
    logic [9:0] result;
    for (int b = 0; b < 10; b++) begin
      result[b] = value[9-b];
    end
    return result;
  endfunction

  // Compare the lane of a read made two cycles ago, zero for a term that was off
  task automatic check_read();
    logic [31:0] expected;
    if (pending_valid[2] && reference_known[pending_half[2]][pending_index[2]]) begin
      expected = pending_off[2] ? '0 : reference[pending_half[2]][pending_index[2]];
      checked++;
      if (pending_off[2]) begin
        zeroed++;
      end
      if (rd_lane !== expected) begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL cycle %0d: half %0d bin %0d off %0d read %h, expected %h", cycle, pending_half[2],
                   pending_index[2], pending_off[2], rd_lane, expected);
        end
      end
    end
  endtask

  // Move the reads in flight one cycle on
  task automatic shift_reads();
    pending_valid[2] = pending_valid[1];
    pending_half[2] = pending_half[1];
    pending_index[2] = pending_index[1];
    pending_off[2] = pending_off[1];
  endtask

  // Switch the term on or off at random, also between reads
  task automatic drive_term_off();
    term_off = switch_reads && ($urandom % 3) == 0;
    pending_off[1] = term_off;
  endtask

  // Advance one cycle; read_half < 0 means no tone read this cycle
  task automatic step_cycle(logic write, logic [9:0] position, logic half, int read_half);
    @(negedge clk);
    cycle++;
    check_read();
    shift_reads();
    wr_valid = write;
    wr_pos = position;
    wr_half = half;
    wr_i = 16'($urandom);
    wr_q = 16'($urandom);
    if (write) begin
      reference[half][bitrev10(position)] = {wr_i, wr_q};
    end
    rd_valid = read_half >= 0;
    rd_half = read_half[0];
    rd_index = 10'($urandom);
    pending_valid[1] = rd_valid;
    pending_half[1] = rd_half;
    pending_index[1] = rd_index;
    drive_term_off();
  endtask

  // Write a whole frame, with reads of the other half at most one in four cycles
  task automatic write_frame(logic half, bit full_rate, bit read_other);
    int position;
    position = 0;
    while (position < 1024) begin
      bit write;
      int read_half;
      write = full_rate || ($urandom % 4) != 0;
      read_half = -1;
      if (read_other && read_gap >= 3 && ($urandom % 2) == 0) begin
        read_half = int'(!half);
        read_gap = 0;
      end else begin
        read_gap++;
      end
      step_cycle(write, 10'(position), half, read_half);
      if (write) begin
        position++;
      end
    end
    step_cycle(1'b0, '0, half, -1);
    step_cycle(1'b0, '0, half, -1);
    for (int k = 0; k < 1024; k++) begin
      reference_known[half][k] = 1'b1;
    end
  endtask

  initial begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 1024; k++) begin
        reference_known[h][k] = 1'b0;
        reference[h][k] = '0;
      end
    end
    pending_valid[1] = 1'b0;
    pending_valid[2] = 1'b0;
    pending_off[1] = 1'b0;
    pending_off[2] = 1'b0;
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;

    // Fill both halves while the other is read
    $display("spectrum_bank: writing half 0 with gaps");
    write_frame(1'b0, 1'b0, 1'b0);
    $display("spectrum_bank: writing half 1 at full rate while reading half 0");
    write_frame(1'b1, 1'b1, 1'b1);
    $display("spectrum_bank: rewriting half 0 at full rate while reading half 1");
    write_frame(1'b0, 1'b1, 1'b1);

    // Read every bin back at one read in four cycles
    $display("spectrum_bank: reading every bin of both halves");
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 1024; k++) begin
        @(negedge clk);
        cycle++;
        check_read();
        shift_reads();
        wr_valid = 1'b0;
        rd_valid = 1'b1;
        rd_half = h[0];
        rd_index = 10'(k);
        pending_valid[1] = 1'b1;
        pending_half[1] = rd_half;
        pending_index[1] = rd_index;
        drive_term_off();
        repeat (3) step_cycle(1'b0, '0, 1'b0, -1);
      end
    end
    repeat (3) step_cycle(1'b0, '0, 1'b0, -1);

    // Read random bins with the term switched at random
    $display("spectrum_bank: reading 1,024 random bins with the term switched on and off");
    switch_reads = 1'b1;
    for (int k = 0; k < 1024; k++) begin
      step_cycle(1'b0, '0, 1'b0, k % 2);
      repeat (k % 4) step_cycle(1'b0, '0, 1'b0, -1);
    end
    repeat (3) step_cycle(1'b0, '0, 1'b0, -1);

    $display("spectrum_bank: %0d passed, %0d failed, %0d of them with the term off", checked - failed, failed, zeroed);
    if (failed != 0 || checked < 3072 || zeroed < 100) begin
      $fatal(1, "spectrum_bank: FAIL");
    end
    $display("spectrum_bank: PASS");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "spectrum_bank: watchdog expired");
  end

endmodule
