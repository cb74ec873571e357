// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam real PERIOD_NS = 0.892857;
  localparam real DRIVE_NS = PERIOD_NS / 4.0;
  localparam int X_INPUT_CYCLES = 4;
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM_CYCLE = 24;
  localparam int AXI_TIMEOUT = 200;
  localparam int MESSAGE_LIMIT = 20;

  // Ports, left unassigned so that they start at X
  logic        clk;
  logic        rst_n;
  logic        aclk_en;
  logic        aresetn;
  logic        tx_valid;
  logic [11:0] tx_i;
  logic [11:0] tx_q;
  logic [15:0] tx_time;
  logic        rx_sym_valid;
  logic [3:0]  rx_sym_tag;
  logic [21:0] rx_sym_time;
  logic        rx_sym_listen;
  logic        rx_valid;
  logic        rx_first;
  logic        rx_last;
  logic [3:0]  rx_tag;
  logic [9:0]  rx_index;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [3:0]  out_tag;
  logic [9:0]  out_index;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_cancelled;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  reggiano dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk_en       (aclk_en),
    .aresetn       (aresetn),
    .tx_valid      (tx_valid),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_time       (tx_time),
    .rx_sym_valid  (rx_sym_valid),
    .rx_sym_tag    (rx_sym_tag),
    .rx_sym_time   (rx_sym_time),
    .rx_sym_listen (rx_sym_listen),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_last       (rx_last),
    .rx_tag        (rx_tag),
    .rx_index      (rx_index),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .out_index     (out_index),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_cancelled (out_cancelled),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  cycle;
  bit  checking;
  int  cycles_checked;
  int  unknown_count;
  int  failure_count;
  logic axi_clock;

  // Core clock and the AXI phase, the only inputs known from time zero
  initial begin
    clk = 1'b0;
    axi_clock = 1'b0;
    aclk_en = 1'b1;
    cycle = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clock = ~axi_clock;
      cycle++;
      #(DRIVE_NS);
      aclk_en = ~axi_clock;
      #(PERIOD_NS / 2.0 - DRIVE_NS);
      clk = 1'b0;
    end
  end

  // Report a failure, with a bound on the messages
  task automatic fail(input string text);
    failure_count++;
    if (failure_count <= MESSAGE_LIMIT)
      $display("cycle %0d: FAIL %s", cycle, text);
  endtask

  // List the control outputs that are unknown now
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(out_first)) names = {names, " out_first"};
    if ($isunknown(out_last)) names = {names, " out_last"};
    if ($isunknown(out_cancelled)) names = {names, " out_cancelled"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(irq)) names = {names, " irq"};
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    return names;
  endfunction

  // Check the control outputs in the middle of every cycle
  always @(negedge clk) begin
    string names;
    if (checking) begin
      cycles_checked++;
      names = unknown_outputs();
      if (names != "") begin
        unknown_count++;
        fail($sformatf("unknown control output:%s", names));
      end
    end
  end

  // Wait for the drive point of a core cycle
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // Wait for the drive point of an AXI cycle
  task automatic next_axi_cycle();
    @(posedge axi_clock);
    #(DRIVE_NS);
  endtask

  // Idle values of the control inputs; data inputs stay unknown while idle
  task automatic idle_controls();
    tx_valid = 1'b0;
    rx_sym_valid = 1'b0;
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_last = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Drive one transmit sample for one cycle
  task automatic send_sample(input logic [15:0] time_stamp, input logic [11:0] i, input logic [11:0] q);
    tx_valid = 1'b1;
    tx_time = time_stamp;
    tx_i = i;
    tx_q = q;
    next_cycle();
    tx_valid = 1'b0;
    tx_time = 'x;
    tx_i = 'x;
    tx_q = 'x;
  endtask

  // Drive one symbol start for one cycle
  task automatic send_symbol(input logic [3:0] tag, input logic [21:0] start, input logic listen);
    rx_sym_valid = 1'b1;
    rx_sym_tag = tag;
    rx_sym_time = start;
    rx_sym_listen = listen;
    next_cycle();
    rx_sym_valid = 1'b0;
    rx_sym_tag = 'x;
    rx_sym_time = 'x;
    rx_sym_listen = 'x;
  endtask

  // Drive a tone burst, one tone every four cycles
  task automatic send_burst(input logic [3:0] tag, input int tones);
    for (int k = 0; k < tones; k++) begin
      rx_valid = 1'b1;
      rx_first = (k == 0);
      rx_last = (k == tones - 1);
      rx_tag = tag;
      rx_index = 10'(k * 37);
      rx_i = 16'(1000 * k - 3000);
      rx_q = 16'(500 - 700 * k);
      next_cycle();
      rx_valid = 1'b0;
      rx_first = 1'b0;
      rx_last = 1'b0;
      rx_tag = 'x;
      rx_index = 'x;
      rx_i = 'x;
      rx_q = 'x;
      repeat (3) next_cycle();
    end
  endtask

  // Write one register and wait for its response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit address_ending;
    bit data_ending;
    bit response_ending;
    int waited;
    address_taken = 0;
    data_taken = 0;
    response_taken = 0;
    waited = 0;
    response = 'x;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    while (!response_taken && waited < AXI_TIMEOUT) begin
      address_ending = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
      data_ending = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      response_ending = s_axi_bvalid === 1'b1;
      if (response_ending)
        response = s_axi_bresp;
      next_axi_cycle();
      waited++;
      if (address_ending) begin
        address_taken = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_ending) begin
        data_taken = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      if (response_ending)
        response_taken = 1;
    end
    s_axi_bready = 1'b0;
    if (!response_taken)
      fail($sformatf("write to 0x%03h had no response within %0d AXI cycles", address, AXI_TIMEOUT));
    else if (!address_taken || !data_taken)
      fail($sformatf("write to 0x%03h answered before its address and data were taken", address));
    else
      $display("cycle %0d: wrote 0x%08h to 0x%03h, response %b", cycle, data, address, response);
  endtask

  // Read one register and wait for its data
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit response_taken;
    bit address_ending;
    bit response_ending;
    int waited;
    address_taken = 0;
    response_taken = 0;
    waited = 0;
    data = 'x;
    response = 'x;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    while (!response_taken && waited < AXI_TIMEOUT) begin
      address_ending = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      response_ending = s_axi_rvalid === 1'b1;
      if (response_ending) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      next_axi_cycle();
      waited++;
      if (address_ending) begin
        address_taken = 1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
      end
      if (response_ending)
        response_taken = 1;
    end
    s_axi_rready = 1'b0;
    if (!response_taken)
      fail($sformatf("read of 0x%03h had no response within %0d AXI cycles", address, AXI_TIMEOUT));
    else if (!address_taken)
      fail($sformatf("read of 0x%03h answered before its address was taken", address));
    else
      $display("cycle %0d: read 0x%08h from 0x%03h, response %b", cycle, data, address, response);
  endtask

  // Read a register and compare its response code
  task automatic expect_read(input logic [11:0] address, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected)
      fail($sformatf("read of 0x%03h gave response %b, expected %b", address, response, expected));
  endtask

  // Write a register and compare its response code
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== expected)
      fail($sformatf("write to 0x%03h gave response %b, expected %b", address, response, expected));
  endtask

  // Watchdog
  initial begin
    #(PERIOD_NS * 8000.0);
    $display("cycle %0d: FAIL watchdog, the run did not end", cycle);
    $error("FOURSTATE FAIL");
    $finish;
  end

  // Stimulus
  initial begin
    checking = 0;
    cycles_checked = 0;
    unknown_count = 0;
    failure_count = 0;

    // Start from X with both resets low and scan off
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    $display("cycle %0d: both resets low, every other input unknown", cycle);
    repeat (X_INPUT_CYCLES) next_cycle();

    // Quiet the control inputs while the resets act
    idle_controls();
    $display("cycle %0d: control inputs idle, data inputs stay unknown", cycle);
    while (cycle < CHECK_FROM_CYCLE) next_cycle();
    checking = 1;
    $display("cycle %0d: checking control outputs", cycle);
    while (cycle < RESET_CYCLES) next_cycle();

    // Release both resets together, on an AXI edge
    next_axi_cycle();
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("cycle %0d: both resets released", cycle);
    repeat (50) next_cycle();

    // Access registers during the sweep
    expect_read(12'h000, 2'b00);
    expect_read(12'hffc, 2'b11);
    expect_write(12'h004, 32'h3, 2'b00);
    expect_write(12'h010, 32'h7, 2'b00);
    expect_write(12'h030, 32'h0000_0005, 2'b00);
    expect_read(12'h034, 2'b10);

    // Send traffic that the sweep must drop or pass uncancelled
    for (int k = 0; k < 8; k++) begin
      send_sample(16'(100 + k), 12'(k * 300), 12'(-k * 200));
      repeat (6) next_cycle();
    end
    send_symbol(4'd1, 22'd6400, 1'b1);
    repeat (20) next_cycle();
    send_burst(4'd1, 6);
    repeat (100) next_cycle();

    // Reset the core alone, then send a burst while the sweep runs
    rst_n = 1'b0;
    $display("cycle %0d: core reset alone", cycle);
    repeat (8) next_cycle();
    rst_n = 1'b1;
    repeat (20) next_cycle();
    send_burst(4'd2, 4);
    expect_read(12'h008, 2'b00);

    // Reset the AXI side alone, then access a register in its first cycle after
    next_axi_cycle();
    aresetn = 1'b0;
    $display("cycle %0d: AXI reset alone", cycle);
    repeat (4) next_axi_cycle();
    aresetn = 1'b1;
    expect_read(12'h004, 2'b00);
    expect_write(12'h00c, 32'h7, 2'b00);
    repeat (100) next_cycle();

    // Finish
    checking = 0;
    $display("checked %0d cycles, %0d with an unknown control output, %0d failures",
             cycles_checked, unknown_count, failure_count);
    if (failure_count == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
