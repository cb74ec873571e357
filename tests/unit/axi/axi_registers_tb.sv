// AXI register unit testbench

module axi_registers_tb #(
  parameter int TERMS = 3
);

  timeunit 1ps;
  timeprecision 1fs;

  // Both clocks rise together, so every second core edge is an AXI edge
  localparam realtime CLOCK_HALF = 446.429;
  localparam realtime AXI_HALF = 892.858;
  localparam realtime DRIVE_DELAY = 100.0;
  localparam realtime SAMPLE_MARGIN = 50.0;
  localparam int SWEEP_CYCLES = 2048;
  localparam longint WATCHDOG_CYCLES = 200000;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_OFFSET_FREQ = 12'h014;
  localparam logic [11:0] ADDRESS_TERM_SHIFT = 12'h018;
  localparam logic [11:0] ADDRESS_LMS_SHIFT = 12'h01C;
  localparam logic [11:0] ADDRESS_UNCANCELLED_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_LOST_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_DROPPED_COUNT = 12'h028;
  localparam logic [11:0] ADDRESS_TERM_OFF = 12'h02C;
  localparam logic [11:0] ADDRESS_COUPLING_INDEX = 12'h030;
  localparam logic [11:0] ADDRESS_COUPLING_DATA = 12'h034;
  localparam logic [11:0] ADDRESS_LMS_HOLD = 12'h038;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  int errors = 0;
  int checks = 0;
  string test_name = "start";

  // Clocks
  logic clk = 1'b0;
  logic axi_clock = 1'b0;
  logic aclk_en = 1'b1;
  logic aclk;

  initial begin
    #(CLOCK_HALF);
    forever begin
      clk = ~clk;
      #(CLOCK_HALF);
    end
  end

  initial begin
    #(CLOCK_HALF);
    forever begin
      axi_clock = ~axi_clock;
      #(AXI_HALF);
    end
  end

  // Drive the AXI clock phase as the chip does
  always @(posedge clk) begin
    #(SAMPLE_MARGIN);
    aclk_en = ~axi_clock;
  end

  clock_gate u_axi_clock_gate (
    .clk       (clk),
    .enable    (aclk_en),
    .scan_en   (1'b0),
    .gated_clk (aclk)
  );

  // Core reset and sweep
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic sweep_active = 1'b1;
  int   sweep_count = 0;

  reset_register u_core_reset (
    .clk       (clk),
    .reset_in  (rst_n),
    .reset_out (core_rst_n)
  );

  always @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b1;
      sweep_count <= 0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 1;
      if (sweep_count == SWEEP_CYCLES - 1) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Core status and counters
  logic        fft_busy = 1'b0;
  logic [3:0]  half_state = '0;
  logic [15:0] uncancelled_count = '0;
  logic [15:0] lost_count = '0;
  logic [15:0] dropped_count = '0;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (!core_rst_n) begin
      uncancelled_count = '0;
      lost_count = '0;
      dropped_count = '0;
    end
  end

  // AXI master signals
  logic        aresetn = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  // Register file outputs
  logic               cancel_enable;
  logic               lms_enable;
  logic [31:0]        offset_freq;
  logic [5*TERMS-1:0] term_shift;
  logic [5*TERMS-1:0] lms_shift;
  logic [TERMS-1:0]   term_off;
  logic [TERMS-1:0]   lms_hold;

  // Coupling access wiring
  logic                cpl_req;
  logic                cpl_write;
  logic [1:0]          cpl_term;
  logic [9:0]          cpl_index;
  logic [31:0]         cpl_wdata;
  logic                cpl_ack;
  logic [31:0]         cpl_rdata;
  logic                cpl_error;
  logic                cpl_pending;
  logic [TERMS-1:0]    bank_req;
  logic                bank_write;
  logic [9:0]          bank_index;
  logic [31:0]         bank_wdata;
  logic [TERMS-1:0]    bank_ack;
  logic [32*TERMS-1:0] bank_rdata;
  logic                bank_cancel;
  logic [TERMS-1:0]    bank_pending;
  logic [TERMS-1:0]    hold_pending = '0;
  int                  accept_delay = 0;
  int                  issue_delay = 0;
  int                  reads_issued [TERMS];
  int                  cancels [TERMS];
  int                  protocol_errors [TERMS];

  axi_registers #(
    .TERMS (TERMS)
  ) dut (
    .aclk              (aclk),
    .aresetn           (aresetn),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .cancel_enable     (cancel_enable),
    .lms_enable        (lms_enable),
    .offset_freq       (offset_freq),
    .term_shift        (term_shift),
    .lms_shift         (lms_shift),
    .term_off          (term_off),
    .lms_hold          (lms_hold),
    .core_ready        (~sweep_active),
    .coupling_pending  (cpl_pending),
    .fft_busy          (fft_busy),
    .half_state        (half_state),
    .uncancelled_count (uncancelled_count),
    .lost_count        (lost_count),
    .dropped_count     (dropped_count),
    .cpl_req           (cpl_req),
    .cpl_write         (cpl_write),
    .cpl_term          (cpl_term),
    .cpl_index         (cpl_index),
    .cpl_wdata         (cpl_wdata),
    .cpl_ack           (cpl_ack),
    .cpl_rdata         (cpl_rdata),
    .cpl_error         (cpl_error)
  );

  coupling_access #(
    .TERMS (TERMS)
  ) u_coupling_access (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .sweep_active (sweep_active),
    .cpl_req      (cpl_req),
    .cpl_write    (cpl_write),
    .cpl_term     (cpl_term),
    .cpl_index    (cpl_index),
    .cpl_wdata    (cpl_wdata),
    .cpl_ack      (cpl_ack),
    .cpl_rdata    (cpl_rdata),
    .cpl_error    (cpl_error),
    .cpl_pending  (cpl_pending),
    .bank_req     (bank_req),
    .bank_write   (bank_write),
    .bank_index   (bank_index),
    .bank_wdata   (bank_wdata),
    .bank_ack     (bank_ack),
    .bank_rdata   (bank_rdata),
    .bank_cancel  (bank_cancel),
    .bank_pending (bank_pending)
  );

  for (genvar term = 0; term < TERMS; term++) begin : g_bank
    coupling_bank_stub u_bank (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .sweep_active (sweep_active),
      .axi_req      (bank_req[term]),
      .axi_write    (bank_write),
      .axi_index    (bank_index),
      .axi_wdata    (bank_wdata),
      .axi_ack      (bank_ack[term]),
      .axi_rdata    (bank_rdata[32*term +: 32]),
      .axi_cancel   (bank_cancel),
      .pending      (bank_pending[term]),
      .hold_pending (hold_pending[term]),
      .accept_delay (accept_delay),
      .issue_delay  (issue_delay),
      .reads_issued    (reads_issued[term]),
      .cancels         (cancels[term]),
      .protocol_errors (protocol_errors[term])
    );
  end

  // Report a failed check
  task automatic fail(input string message);
    errors++;
    $display("[%0t] FAIL %s: %s", $time, test_name, message);
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // Sample the slave outputs just before each AXI edge
  logic        seen_awready = 1'b0;
  logic        seen_wready = 1'b0;
  logic        seen_bvalid = 1'b0;
  logic [1:0]  seen_bresp = '0;
  logic        seen_arready = 1'b0;
  logic        seen_rvalid = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0]  seen_rresp = '0;
  logic        seen_irq = 1'b0;
  logic        reset_at_last_edge = 1'b0;
  logic        bready_at_edge = 1'b0;
  logic        rready_at_edge = 1'b0;

  function automatic logic [41:0] output_view();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp, irq};
  endfunction

  always @(posedge axi_clock) begin
    automatic logic        reset_before = reset_at_last_edge;
    automatic logic        bvalid_before = seen_bvalid;
    automatic logic [1:0]  bresp_before = seen_bresp;
    automatic logic        rvalid_before = seen_rvalid;
    automatic logic [33:0] read_before = {seen_rresp, seen_rdata};
    automatic logic        bready_before = s_axi_bready;
    automatic logic        rready_before = s_axi_rready;
    automatic logic [41:0] early_view;
    reset_at_last_edge = ~aresetn;
    #(SAMPLE_MARGIN);
    early_view = output_view();

    // Check that the port is idle while its reset register is low
    if (reset_before && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      fail("ready or response valid during AXI reset");
    end

    // Check that a response holds until it is taken
    if (!reset_at_last_edge && !reset_before) begin
      if (bvalid_before && !bready_before && (!s_axi_bvalid || s_axi_bresp != bresp_before)) begin
        fail("write response dropped or changed before bready");
      end
      if (rvalid_before && !rready_before && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != read_before)) begin
        fail("read response dropped or changed before rready");
      end
    end

    // Check that no output moves between edges
    #(2 * AXI_HALF - 2 * SAMPLE_MARGIN);
    if (output_view() != early_view) begin
      fail("slave output changed between AXI clock edges");
    end
    {seen_awready, seen_wready, seen_bvalid, seen_bresp, seen_arready, seen_rvalid, seen_rdata, seen_rresp, seen_irq} = output_view();
  end

  // Toggle the response readies at random
  int ready_percent = 50;

  always @(posedge axi_clock) begin
    #(DRIVE_DELAY);
    s_axi_bready = $urandom_range(0, 99) < ready_percent;
    s_axi_rready = $urandom_range(0, 99) < ready_percent;
  end

  // AXI master
  logic master_abort = 1'b0;
  int   valid_delay_max = 3;

  task automatic axi_edges(input int count);
    repeat (count) @(posedge axi_clock);
  endtask

  task automatic send_write_address(input logic [11:0] address, input int delay);
    axi_edges(delay);
    #(DRIVE_DELAY);
    if (master_abort) begin
      return;
    end
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    forever begin
      @(posedge axi_clock);
      if (seen_awready || master_abort) begin
        break;
      end
    end
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'($urandom());
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobes, input int delay);
    axi_edges(delay);
    #(DRIVE_DELAY);
    if (master_abort) begin
      return;
    end
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
    forever begin
      @(posedge axi_clock);
      if (seen_wready || master_abort) begin
        break;
      end
    end
    #(DRIVE_DELAY);
    s_axi_wvalid = 1'b0;
    s_axi_wdata = $urandom();
    s_axi_wstrb = 4'($urandom());
  endtask

  task automatic send_read_address(input logic [11:0] address, input int delay);
    axi_edges(delay);
    #(DRIVE_DELAY);
    if (master_abort) begin
      return;
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge axi_clock);
      if (seen_arready || master_abort) begin
        break;
      end
    end
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom());
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output logic completed);
    automatic int address_delay = $urandom_range(0, valid_delay_max);
    automatic int data_delay = $urandom_range(0, valid_delay_max);
    response = 2'bxx;
    completed = 1'b0;
    fork
      send_write_address(address, address_delay);
      send_write_data(data, strobes, data_delay);
    join
    forever begin
      @(posedge axi_clock);
      if (master_abort) begin
        return;
      end
      if (seen_bvalid && s_axi_bready) begin
        response = seen_bresp;
        completed = 1'b1;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output logic completed);
    data = 'x;
    response = 2'bxx;
    completed = 1'b0;
    send_read_address(address, $urandom_range(0, valid_delay_max));
    forever begin
      @(posedge axi_clock);
      if (master_abort) begin
        return;
      end
      if (seen_rvalid && s_axi_rready) begin
        data = seen_rdata;
        response = seen_rresp;
        completed = 1'b1;
        break;
      end
    end
  endtask

  // Register model
  logic [1:0]  model_control;
  logic [2:0]  model_irq_status;
  logic [2:0]  model_irq_enable;
  logic [31:0] model_offset_freq;
  logic [14:0] model_term_shift;
  logic [14:0] model_lms_shift;
  logic [2:0]  model_term_off;
  logic [2:0]  model_lms_hold;
  logic [9:0]  model_coupling_index;
  logic [1:0]  model_coupling_term;
  logic [31:0] model_lanes [4][1024];
  logic        model_refused = 1'b0;

  task automatic model_axi_reset();
    model_control = '0;
    model_irq_status = '0;
    model_irq_enable = '0;
    model_offset_freq = '0;
    model_term_shift = 15'h35AD;
    model_lms_shift = 15'h5294;
    model_term_off = '0;
    model_lms_hold = '0;
    model_coupling_index = '0;
    model_coupling_term = '0;
  endtask

  task automatic model_lanes_clear();
    for (int term = 0; term < 4; term++) begin
      for (int index = 0; index < 1024; index++) begin
        model_lanes[term][index] = '0;
      end
    end
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    return (old_value & ~mask) | (data & mask);
  endfunction

  function automatic logic address_listed(input logic [11:0] address);
    return address inside {ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_IRQ_STATUS, ADDRESS_IRQ_ENABLE,
                           ADDRESS_OFFSET_FREQ, ADDRESS_TERM_SHIFT, ADDRESS_LMS_SHIFT, ADDRESS_UNCANCELLED_COUNT,
                           ADDRESS_LOST_COUNT, ADDRESS_DROPPED_COUNT, ADDRESS_TERM_OFF, ADDRESS_COUPLING_INDEX,
                           ADDRESS_COUPLING_DATA, ADDRESS_LMS_HOLD};
  endfunction

  function automatic logic coupling_usable();
    return 32'(model_coupling_term) < TERMS;
  endfunction

  function automatic logic [31:0] model_read_value(input logic [11:0] address);
    case (address)
      ADDRESS_ID: return 32'h52534943;
      ADDRESS_CONTROL: return 32'(model_control);
      ADDRESS_STATUS: return 32'({half_state, 3'(TERMS), fft_busy, cpl_pending, ~sweep_active});
      ADDRESS_IRQ_STATUS: return 32'(model_irq_status);
      ADDRESS_IRQ_ENABLE: return 32'(model_irq_enable);
      ADDRESS_OFFSET_FREQ: return model_offset_freq;
      ADDRESS_TERM_SHIFT: return 32'(model_term_shift);
      ADDRESS_LMS_SHIFT: return 32'(model_lms_shift);
      ADDRESS_UNCANCELLED_COUNT: return 32'(uncancelled_count);
      ADDRESS_LOST_COUNT: return 32'(lost_count);
      ADDRESS_DROPPED_COUNT: return 32'(dropped_count);
      ADDRESS_TERM_OFF: return 32'(model_term_off);
      ADDRESS_COUPLING_INDEX: return {14'b0, model_coupling_term, 6'b0, model_coupling_index};
      ADDRESS_COUPLING_DATA: return coupling_usable() ? model_lanes[model_coupling_term][model_coupling_index] : '0;
      ADDRESS_LMS_HOLD: return 32'(model_lms_hold);
      default: return '0;
    endcase
  endfunction

  function automatic logic [1:0] model_read_response(input logic [11:0] address);
    if (!address_listed(address)) begin
      return DECERR;
    end
    if (address == ADDRESS_COUPLING_DATA && (!coupling_usable() || sweep_active || model_refused)) begin
      return SLVERR;
    end
    return OKAY;
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             output logic [1:0] response);
    logic [31:0] merged;
    response = address_listed(address) ? OKAY : DECERR;
    case (address)
      ADDRESS_CONTROL: begin
        merged = merge(32'(model_control), data, strobes);
        model_control = merged[1:0];
      end
      ADDRESS_IRQ_STATUS: begin
        if (strobes[0]) begin
          model_irq_status = model_irq_status & ~data[2:0];
        end
      end
      ADDRESS_IRQ_ENABLE: begin
        merged = merge(32'(model_irq_enable), data, strobes);
        model_irq_enable = merged[2:0];
      end
      ADDRESS_OFFSET_FREQ: begin
        model_offset_freq = merge(model_offset_freq, data, strobes);
      end
      ADDRESS_TERM_SHIFT: begin
        merged = merge(32'(model_term_shift), data, strobes);
        model_term_shift = merged[14:0];
      end
      ADDRESS_LMS_SHIFT: begin
        merged = merge(32'(model_lms_shift), data, strobes);
        model_lms_shift = merged[14:0];
      end
      ADDRESS_TERM_OFF: begin
        merged = merge(32'(model_term_off), data, strobes);
        model_term_off = merged[2:0] & 3'((1 << TERMS) - 1);
      end
      ADDRESS_LMS_HOLD: begin
        merged = merge(32'(model_lms_hold), data, strobes);
        model_lms_hold = merged[2:0] & 3'((1 << TERMS) - 1);
      end
      ADDRESS_COUPLING_INDEX: begin
        merged = merge({14'b0, model_coupling_term, 6'b0, model_coupling_index}, data, strobes);
        model_coupling_index = merged[9:0];
        model_coupling_term = merged[17:16];
      end
      ADDRESS_COUPLING_DATA: begin
        if (!coupling_usable() || sweep_active || model_refused) begin
          response = SLVERR;
        end else begin
          model_lanes[model_coupling_term][model_coupling_index] = data;
        end
      end
      default: begin
      end
    endcase
  endtask

  // Check the register outputs towards the core
  task automatic check_core_outputs();
    check(cancel_enable == model_control[0], "cancel_enable output");
    check(lms_enable == model_control[1], "lms_enable output");
    check(offset_freq == model_offset_freq, "offset_freq output");
    check(term_shift == model_term_shift[5*TERMS-1:0], "term_shift output");
    check(lms_shift == model_lms_shift[5*TERMS-1:0], "lms_shift output");
    check(term_off == model_term_off[TERMS-1:0], "term_off output");
    check(lms_hold == model_lms_hold[TERMS-1:0], "lms_hold output");
  endtask

  // Transfers checked against the model
  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [1:0] expected;
    logic [1:0] response;
    logic       completed;
    model_write(address, data, strobes, expected);
    axi_write(address, data, strobes, response, completed);
    check(completed, $sformatf("write 0x%03h completed", address));
    check(response == expected, $sformatf("write 0x%03h response %0d, expected %0d", address, response, expected));
    check_core_outputs();
  endtask

  task automatic read_checked(input logic [11:0] address, input logic [31:0] mask);
    logic [31:0] expected;
    logic [1:0]  expected_response;
    logic [31:0] data;
    logic [1:0]  response;
    logic        completed;
    expected = model_read_value(address);
    expected_response = model_read_response(address);
    if (expected_response != OKAY) begin
      expected = '0;
    end
    axi_read(address, data, response, completed);
    check(completed, $sformatf("read 0x%03h completed", address));
    check(response == expected_response, $sformatf("read 0x%03h response %0d, expected %0d", address, response,
                                                   expected_response));
    check(((data ^ expected) & mask) == '0, $sformatf("read 0x%03h data 0x%08h, expected 0x%08h", address, data,
                                                      expected));
  endtask

  task automatic read_all_registers();
    read_checked(ADDRESS_ID, '1);
    read_checked(ADDRESS_CONTROL, '1);
    read_checked(ADDRESS_STATUS, 32'hFFFF_FFFD);
    read_checked(ADDRESS_IRQ_STATUS, '1);
    read_checked(ADDRESS_IRQ_ENABLE, '1);
    read_checked(ADDRESS_OFFSET_FREQ, '1);
    read_checked(ADDRESS_TERM_SHIFT, '1);
    read_checked(ADDRESS_LMS_SHIFT, '1);
    read_checked(ADDRESS_UNCANCELLED_COUNT, '1);
    read_checked(ADDRESS_LOST_COUNT, '1);
    read_checked(ADDRESS_DROPPED_COUNT, '1);
    read_checked(ADDRESS_TERM_OFF, '1);
    read_checked(ADDRESS_COUPLING_INDEX, '1);
    read_checked(ADDRESS_LMS_HOLD, '1);
  endtask

  task automatic select_lane(input int term, input int index);
    write_checked(ADDRESS_COUPLING_INDEX, {14'b0, 2'(term), 6'b0, 10'(index)}, 4'hF);
  endtask

  // Core-side actions on the core clock
  task automatic core_edges(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_sweep_done();
    while (sweep_active) begin
      core_edges(1);
    end
    core_edges(4);
  endtask

  task automatic wait_coupling_idle();
    while (cpl_pending) begin
      core_edges(1);
    end
  endtask

  // Expect each counter that moves to raise its interrupt bit
  task automatic core_reset(input int cycles);
    if (uncancelled_count != 0) begin
      model_irq_status[0] = 1'b1;
    end
    if (lost_count != 0) begin
      model_irq_status[1] = 1'b1;
    end
    if (dropped_count != 0) begin
      model_irq_status[2] = 1'b1;
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    core_edges(cycles);
    rst_n = 1'b1;
    model_lanes_clear();
  endtask

  task automatic axi_reset_begin();
    @(posedge axi_clock);
    #(DRIVE_DELAY);
    aresetn = 1'b0;
    master_abort = 1'b1;
  endtask

  // Return after the first edge that samples the reset high
  task automatic axi_reset_end();
    @(posedge axi_clock);
    #(DRIVE_DELAY);
    aresetn = 1'b1;
    @(posedge axi_clock);
    master_abort = 1'b0;
    model_axi_reset();
  endtask

  // Tests
  task automatic test_defaults();
    test_name = "defaults";
    $display("test %s", test_name);
    read_all_registers();
    check_core_outputs();
    check(irq == 1'b0, "irq low after reset");
  endtask

  task automatic test_read_write();
    logic [11:0] registers [8] = '{ADDRESS_CONTROL, ADDRESS_IRQ_ENABLE, ADDRESS_OFFSET_FREQ, ADDRESS_TERM_SHIFT,
                                   ADDRESS_LMS_SHIFT, ADDRESS_TERM_OFF, ADDRESS_COUPLING_INDEX, ADDRESS_LMS_HOLD};
    test_name = "read write";
    $display("test %s", test_name);
    foreach (registers[i]) begin
      write_checked(registers[i], '1, 4'hF);
      read_checked(registers[i], '1);
      write_checked(registers[i], '0, 4'hF);
      read_checked(registers[i], '1);
      write_checked(registers[i], $urandom(), 4'hF);
      read_checked(registers[i], '1);
    end
  endtask

  task automatic test_strobes();
    logic [11:0] registers [8] = '{ADDRESS_CONTROL, ADDRESS_IRQ_ENABLE, ADDRESS_OFFSET_FREQ, ADDRESS_TERM_SHIFT,
                                   ADDRESS_LMS_SHIFT, ADDRESS_TERM_OFF, ADDRESS_COUPLING_INDEX, ADDRESS_LMS_HOLD};
    test_name = "strobes";
    $display("test %s", test_name);
    foreach (registers[i]) begin
      for (int strobes = 0; strobes < 16; strobes++) begin
        write_checked(registers[i], $urandom(), 4'(strobes));
        read_checked(registers[i], '1);
      end
    end
  endtask

  task automatic test_read_only();
    logic [11:0] registers [5] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_UNCANCELLED_COUNT, ADDRESS_LOST_COUNT,
                                   ADDRESS_DROPPED_COUNT};
    test_name = "read only";
    $display("test %s", test_name);
    foreach (registers[i]) begin
      write_checked(registers[i], $urandom(), 4'hF);
      read_checked(registers[i], 32'hFFFF_FFFD);
    end
    read_all_registers();
  endtask

  task automatic test_decode_errors();
    logic [11:0] addresses [12] = '{12'h02D, 12'h02E, 12'h039, 12'h03A, 12'h03C, 12'h040, 12'h100, 12'h800,
                                    12'hFFC, 12'h005, 12'h036, 12'h033};
    test_name = "decode errors";
    $display("test %s", test_name);
    foreach (addresses[i]) begin
      write_checked(addresses[i], $urandom(), 4'hF);
      read_checked(addresses[i], '1);
    end
    for (int i = 0; i < 20; i++) begin
      automatic logic [11:0] address = 12'($urandom_range(16, 1023) * 4);
      write_checked(address, $urandom(), 4'($urandom()));
      read_checked(address, '1);
    end
    read_all_registers();
  endtask

  task automatic test_term_off();
    test_name = "term off";
    $display("test %s", test_name);
    read_checked(ADDRESS_TERM_OFF, '1);

    // Set each bit alone, built terms or not
    for (int term = 0; term < 8; term++) begin
      write_checked(ADDRESS_TERM_OFF, 32'(1) << term, 4'h1);
      read_checked(ADDRESS_TERM_OFF, '1);
    end

    // Keep the bits under strobes that leave byte 0 out
    write_checked(ADDRESS_TERM_OFF, '1, 4'hF);
    read_checked(ADDRESS_TERM_OFF, '1);
    write_checked(ADDRESS_TERM_OFF, '0, 4'hE);
    read_checked(ADDRESS_TERM_OFF, '1);
    write_checked(ADDRESS_TERM_OFF, 32'hFFFF_FF02, 4'h1);
    read_checked(ADDRESS_TERM_OFF, '1);
    write_checked(ADDRESS_TERM_OFF, '0, 4'hF);
    read_all_registers();
  endtask

  task automatic test_lms_hold();
    test_name = "LMS hold";
    $display("test %s", test_name);
    read_checked(ADDRESS_LMS_HOLD, '1);

    // Set each bit alone, built terms or not
    for (int term = 0; term < 8; term++) begin
      write_checked(ADDRESS_LMS_HOLD, 32'(1) << term, 4'h1);
      read_checked(ADDRESS_LMS_HOLD, '1);
    end

    // Keep the bits under strobes that leave byte 0 out
    write_checked(ADDRESS_LMS_HOLD, '1, 4'hF);
    read_checked(ADDRESS_LMS_HOLD, '1);
    write_checked(ADDRESS_LMS_HOLD, '0, 4'hE);
    read_checked(ADDRESS_LMS_HOLD, '1);
    write_checked(ADDRESS_LMS_HOLD, 32'hFFFF_FF05, 4'h1);
    read_checked(ADDRESS_LMS_HOLD, '1);

    // Keep it apart from TERM_OFF both ways
    write_checked(ADDRESS_TERM_OFF, 32'h2, 4'hF);
    read_checked(ADDRESS_LMS_HOLD, '1);
    write_checked(ADDRESS_LMS_HOLD, 32'h3, 4'hF);
    read_checked(ADDRESS_TERM_OFF, '1);
    write_checked(ADDRESS_TERM_OFF, '0, 4'hF);
    write_checked(ADDRESS_LMS_HOLD, '0, 4'hF);
    read_all_registers();
  endtask

  task automatic test_status();
    test_name = "status";
    $display("test %s", test_name);
    for (int i = 0; i < 16; i++) begin
      core_edges(1);
      fft_busy = 1'($urandom());
      half_state = 4'($urandom());
      read_checked(ADDRESS_STATUS, '1);
    end
    fft_busy = 1'b0;
    half_state = '0;
  endtask

  task automatic check_irq_status(input string message);
    axi_edges(4);
    read_checked(ADDRESS_IRQ_STATUS, '1);
    axi_edges(2);
    check(seen_irq == |(model_irq_status & model_irq_enable), message);
  endtask

  task automatic test_interrupts();
    test_name = "interrupts";
    $display("test %s", test_name);
    check_irq_status("irq idle");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      automatic logic [2:0] bit_mask = 3'(1) << bit_index;

      // Raise the event while its interrupt is masked
      core_edges(1);
      case (bit_index)
        0: uncancelled_count = uncancelled_count + 16'(1);
        1: lost_count = lost_count + 16'(3);
        default: dropped_count = 16'hFFFF;
      endcase
      model_irq_status |= bit_mask;
      check_irq_status("irq masked");
      read_checked(ADDRESS_UNCANCELLED_COUNT, '1);
      read_checked(ADDRESS_LOST_COUNT, '1);
      read_checked(ADDRESS_DROPPED_COUNT, '1);

      // Enable it, then try clears that must not act
      write_checked(ADDRESS_IRQ_ENABLE, 32'(bit_mask), 4'h1);
      check_irq_status("irq enabled");
      write_checked(ADDRESS_IRQ_STATUS, 32'(bit_mask), 4'hE);
      check_irq_status("clear without strobe");
      write_checked(ADDRESS_IRQ_STATUS, 32'(~bit_mask) & 32'h7, 4'hF);
      check_irq_status("clear of other bits");

      // Clear it
      write_checked(ADDRESS_IRQ_STATUS, 32'(bit_mask), 4'h1);
      check_irq_status("clear");
      write_checked(ADDRESS_IRQ_ENABLE, 0, 4'hF);
    end

    // Wrap a counter through zero with every interrupt enabled
    write_checked(ADDRESS_IRQ_ENABLE, 32'h7, 4'hF);
    core_edges(1);
    dropped_count = 16'h0000;
    model_irq_status[2] = 1'b1;
    check_irq_status("counter wrap");
    write_checked(ADDRESS_IRQ_STATUS, 32'h7, 4'hF);
    check_irq_status("clear all");
    write_checked(ADDRESS_IRQ_ENABLE, 0, 4'hF);
  endtask

  task automatic coupling_round_trip(input int term, input int index, input logic [3:0] strobes);
    select_lane(term, index);
    write_checked(ADDRESS_COUPLING_DATA, $urandom(), strobes);
    read_checked(ADDRESS_COUPLING_DATA, '1);
  endtask

  task automatic test_coupling();
    int indices [8];
    test_name = "coupling";
    $display("test %s", test_name);
    for (int term = 0; term < TERMS; term++) begin
      coupling_round_trip(term, 0, 4'hF);
      coupling_round_trip(term, 1023, 4'h0);
      coupling_round_trip(term, $urandom_range(0, 1023), 4'($urandom()));
    end

    // Queue several writes, then read them back in another order
    accept_delay = 2;
    issue_delay = 5;
    foreach (indices[i]) begin
      indices[i] = $urandom_range(0, 1023);
      select_lane(i % TERMS, indices[i]);
      write_checked(ADDRESS_COUPLING_DATA, $urandom(), 4'hF);
    end
    for (int i = 7; i >= 0; i--) begin
      select_lane(i % TERMS, indices[i]);
      read_checked(ADDRESS_COUPLING_DATA, '1);
    end
    accept_delay = 0;
    issue_delay = 0;

    // Show coupling_pending while a write waits to be accepted
    accept_delay = 60;
    select_lane(0, 12);
    fork
      write_checked(ADDRESS_COUPLING_DATA, $urandom(), 4'hF);
      begin
        while (!bank_req[0]) begin
          core_edges(1);
        end
        read_checked(ADDRESS_STATUS, '1);
        check(s_axi_rdata[1], "coupling_pending during an access");
      end
    join
    accept_delay = 0;
    wait_coupling_idle();
    axi_edges(2);
    read_checked(ADDRESS_STATUS, '1);

    // Terms that are not built answer with SLVERR
    for (int term = TERMS; term < 4; term++) begin
      select_lane(term, 5);
      write_checked(ADDRESS_COUPLING_DATA, $urandom(), 4'hF);
      read_checked(ADDRESS_COUPLING_DATA, '1);
    end
    select_lane(0, 0);
    read_checked(ADDRESS_COUPLING_DATA, '1);
  endtask

  // One random transfer against the model
  task automatic random_transfer(input logic allow_index_change);
    logic [11:0] writable [10] = '{ADDRESS_CONTROL, ADDRESS_IRQ_ENABLE, ADDRESS_OFFSET_FREQ, ADDRESS_TERM_SHIFT,
                                   ADDRESS_LMS_SHIFT, ADDRESS_TERM_OFF, ADDRESS_COUPLING_DATA, ADDRESS_ID, 12'h03C,
                                   ADDRESS_LMS_HOLD};
    logic [11:0] readable [11] = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_IRQ_ENABLE, ADDRESS_OFFSET_FREQ,
                                   ADDRESS_TERM_SHIFT, ADDRESS_LMS_SHIFT, ADDRESS_COUPLING_INDEX,
                                   ADDRESS_COUPLING_DATA, ADDRESS_LOST_COUNT, ADDRESS_TERM_OFF, ADDRESS_LMS_HOLD};
    automatic int choice = $urandom_range(0, 9);
    if (choice < 4) begin
      write_checked(writable[$urandom_range(0, 9)], $urandom(), 4'($urandom()));
    end else if (choice < 5 && allow_index_change) begin
      select_lane($urandom_range(0, TERMS - 1), $urandom_range(0, 1023));
    end else begin
      read_checked(readable[$urandom_range(0, 10)], '1);
    end
  endtask

  task automatic test_back_to_back();
    int percents [4] = '{100, 70, 30, 10};
    test_name = "back to back";
    $display("test %s", test_name);
    accept_delay = 1;
    issue_delay = 3;
    foreach (percents[p]) begin
      ready_percent = percents[p];
      valid_delay_max = p % 2 == 0 ? 0 : 2;
      for (int i = 0; i < 60; i++) begin
        random_transfer(1'b1);
      end
    end

    // Run a write stream and a read stream at once
    ready_percent = 60;
    valid_delay_max = 1;
    select_lane(TERMS - 1, 700);
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          if (i % 3 == 0) begin
            write_checked(ADDRESS_COUPLING_DATA, model_lanes[TERMS - 1][700], 4'($urandom()));
          end else begin
            write_checked(i % 2 == 0 ? ADDRESS_OFFSET_FREQ : ADDRESS_TERM_SHIFT, $urandom(), 4'($urandom()));
          end
        end
      end
      begin
        for (int i = 0; i < 60; i++) begin
          case (i % 4)
            0: read_checked(ADDRESS_COUPLING_DATA, '1);
            1: read_checked(ADDRESS_ID, '1);
            2: read_checked(ADDRESS_COUPLING_INDEX, '1);
            default: read_checked(12'h044, '1);
          endcase
        end
      end
    join
    read_all_registers();
    ready_percent = 50;
    valid_delay_max = 3;
    accept_delay = 0;
    issue_delay = 0;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic        completed;
    test_name = "core reset";
    $display("test %s", test_name);
    write_checked(ADDRESS_CONTROL, 32'h3, 4'hF);
    write_checked(ADDRESS_TERM_OFF, 32'h5, 4'hF);
    write_checked(ADDRESS_LMS_HOLD, 32'h6, 4'hF);
    select_lane(1, 77);
    write_checked(ADDRESS_COUPLING_DATA, 32'hCAFE_0077, 4'hF);
    wait_coupling_idle();
    uncancelled_count = 16'd9;
    model_irq_status[0] = 1'b1;

    // Reset the core while a read waits in the bank, and answer within the reset
    issue_delay = 200;
    fork
      begin
        axi_read(ADDRESS_COUPLING_DATA, data, response, completed);
        check(!rst_n, "read cut by core reset answers during the reset");
      end
      begin
        while (!bank_pending[1]) begin
          core_edges(1);
        end
        core_edges(10);
        core_reset(100);
      end
    join
    check(completed && response == SLVERR && data == 0, "read cut by core reset ends with SLVERR");

    // Access in the first cycle after the reset ends
    valid_delay_max = 0;
    read_checked(ADDRESS_COUPLING_DATA, '1);
    write_checked(ADDRESS_COUPLING_DATA, $urandom(), 4'hF);
    read_checked(ADDRESS_CONTROL, '1);
    read_checked(ADDRESS_STATUS, '1);
    read_checked(ADDRESS_LMS_HOLD, '1);
    valid_delay_max = 3;

    // Reset the core briefly while a write waits to be accepted, at both AXI phases
    issue_delay = 0;
    accept_delay = 300;
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_sweep_done();
      fork
        axi_write(ADDRESS_COUPLING_DATA, 32'h1234_5678, 4'hF, response, completed);
        begin
          while (!bank_req[1]) begin
            core_edges(1);
          end
          core_edges(20 + attempt % 2);
          core_reset(1 + attempt / 2);
        end
      join
      check(completed && response == SLVERR, "write cut by core reset ends with SLVERR");
    end
    accept_delay = 0;

    // The sweep zeroes the lane and the core answers again
    wait_sweep_done();
    read_checked(ADDRESS_COUPLING_DATA, '1);
    coupling_round_trip(1, 77, 4'hF);
    read_all_registers();
    write_checked(ADDRESS_IRQ_STATUS, 32'h7, 4'hF);
    read_checked(ADDRESS_IRQ_STATUS, '1);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic        completed;
    int          cancels_before;
    int          reads_before;
    test_name = "AXI reset";
    $display("test %s", test_name);
    select_lane(TERMS - 1, 300);
    write_checked(ADDRESS_COUPLING_DATA, 32'hBEEF_0300, 4'hF);
    write_checked(ADDRESS_OFFSET_FREQ, 32'h0101_0101, 4'hF);
    write_checked(ADDRESS_CONTROL, 32'h3, 4'hF);
    write_checked(ADDRESS_TERM_OFF, 32'h7, 4'hF);
    write_checked(ADDRESS_LMS_HOLD, 32'h7, 4'hF);
    wait_coupling_idle();

    // Reset the AXI side while a read waits in the bank
    cancels_before = cancels[TERMS - 1];
    reads_before = reads_issued[TERMS - 1];
    issue_delay = 100;
    fork
      axi_read(ADDRESS_COUPLING_DATA, data, response, completed);
      begin
        while (!bank_pending[TERMS - 1]) begin
          core_edges(1);
        end
        core_edges(6);
        hold_pending[0] = 1'b1;
        axi_reset_begin();
      end
    join
    check(!completed, "read cut by AXI reset gives no response");

    // Hold every valid high inside the reset, which must not be taken
    axi_edges(1);
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    axi_edges(6);
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_edges(1);
    issue_delay = 0;
    axi_reset_end();
    check(offset_freq == 0 && !cancel_enable && !lms_enable && term_off == 0 && lms_hold == 0,
          "AXI reset restores the core outputs");
    check(cancels[TERMS - 1] > cancels_before, "AXI reset cancels the bank entry");
    check(reads_issued[TERMS - 1] == reads_before, "cancelled read never issues");

    // Access in the first cycle after the reset ends
    model_refused = 1'b1;
    valid_delay_max = 0;
    read_checked(ADDRESS_LMS_HOLD, '1);
    write_checked(ADDRESS_CONTROL, 32'h1, 4'hF);
    read_checked(ADDRESS_COUPLING_DATA, '1);
    select_lane(TERMS - 1, 300);
    write_checked(ADDRESS_COUPLING_DATA, $urandom(), 4'hF);
    read_checked(ADDRESS_STATUS, '1);
    valid_delay_max = 3;

    // Once nothing is pending the lane answers with its own data
    hold_pending[0] = 1'b0;
    model_refused = 1'b0;
    wait_coupling_idle();
    axi_edges(2);
    read_checked(ADDRESS_COUPLING_DATA, '1);
    coupling_round_trip(TERMS - 1, 300, 4'hF);

    // Reset with a write address taken and its data not yet sent
    fork
      send_write_address(ADDRESS_LMS_SHIFT, 0);
      begin
        axi_edges(6);
        axi_reset_begin();
      end
    join
    axi_edges(3);
    axi_reset_end();
    wait_coupling_idle();
    axi_edges(2);
    read_all_registers();
    write_checked(ADDRESS_OFFSET_FREQ, 32'h0BAD_F00D, 4'hF);
    read_checked(ADDRESS_OFFSET_FREQ, '1);

    // Reset at every point of the address and data handshakes
    for (int offset = 0; offset < 4; offset++) begin
      fork
        axi_write(ADDRESS_IRQ_ENABLE, 32'h7, 4'hF, response, completed);
        axi_read(ADDRESS_ID, data, response, completed);
        begin
          axi_edges(offset);
          axi_reset_begin();
        end
      join
      axi_edges(3);
      axi_reset_end();
    end
    wait_coupling_idle();
    axi_edges(2);
    read_all_registers();

    // Reset with a write response waiting for bready
    ready_percent = 0;
    fork
      axi_write(ADDRESS_LMS_SHIFT, 32'h7FFF, 4'hF, response, completed);
      begin
        while (!seen_bvalid) begin
          axi_edges(1);
        end
        axi_edges(2);
        axi_reset_begin();
      end
    join
    axi_edges(2);
    axi_reset_end();
    ready_percent = 50;
    wait_coupling_idle();
    axi_edges(2);
    read_all_registers();
    write_checked(ADDRESS_TERM_SHIFT, 32'h1234, 4'h3);
    read_checked(ADDRESS_TERM_SHIFT, '1);
  endtask

  // Watchdog
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "watchdog: test %s did not finish", test_name);
    end
  end

  // Sequence
  initial begin
    int seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    model_axi_reset();
    model_lanes_clear();

    // Start from both resets
    repeat (20) @(posedge axi_clock);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_sweep_done();
    wait_coupling_idle();
    axi_edges(4);

    test_defaults();
    test_read_write();
    test_strobes();
    test_read_only();
    test_decode_errors();
    test_term_off();
    test_lms_hold();
    test_status();
    test_interrupts();
    test_coupling();
    test_back_to_back();
    test_core_reset();
    test_axi_reset();

    test_name = "bank protocol";
    check(protocol_errors.sum() == 0, "bank request protocol");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "AXI unit test FAIL");
    end
    $display("AXI unit test PASS");
    $finish;
  end

endmodule
