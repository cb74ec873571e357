// Delay line of 64 in a register file

module fft_delay_single (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [31:0] push_data,
  output logic [31:0] pop_data
);

  logic [31:0] write_sample;
  logic [5:0]  write_address;
  logic [5:0]  read_address;
  // Leave the upper half of each word unused
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        read_done;
  logic [31:0] read_hold;
  logic [31:0] read_sample;
  logic [31:0] output_sample;

  // Register the sample before the write
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_sample <= '0;
    end else if (advance) begin
      write_sample <= push_data;
    end
  end

  // Step the address with every advance
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_address <= '0;
    end else if (advance) begin
      write_address <= write_address + 1'b1;
    end
  end

  // Read the word written 61 advances ago
  assign read_address = write_address + 6'd3;

  regfile_64x64 u_memory (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (advance),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (advance),
    .write_address (write_address),
    .write_data    ({32'd0, write_sample}),
    .write_mask    ({32'd0, {32{1'b1}}})
  );

  // Capture the read sample in the next cycle
  // The register file output is unknown after an edge without a read, so a
  // stall right after a read must not lose it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_hold <= '0;
    end else if (read_done) begin
      read_hold <= read_data[31:0];
    end
  end

  assign read_sample = read_done ? read_data[31:0] : read_hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      output_sample <= '0;
    end else if (advance) begin
      output_sample <= read_sample;
    end
  end

  assign pop_data = output_sample;

endmodule
