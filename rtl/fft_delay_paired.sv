// Delay line in a memory, two samples a word

module fft_delay_paired #(
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [31:0] push_data,
  output logic [31:0] pop_data
);

  logic                     read_slot;
  logic [31:0]              first_sample;
  logic [63:0]              write_word;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     write_now;
  logic                     read_now;
  logic [63:0]              read_data;
  logic                     read_done;
  logic [63:0]              read_hold;
  logic [63:0]              read_word;
  logic [63:0]              output_word;

  // Alternate write and read slots
  // The memory works only on advancing cycles, so a stall changes no address
  // or slot. The delay is exactly twice the number of words.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_slot <= 1'b0;
    end else if (advance) begin
      read_slot <= ~read_slot;
    end
  end

  assign write_now = advance & ~read_slot;
  assign read_now = advance & read_slot;

  // Pair the samples into a word
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_sample <= '0;
      write_word <= '0;
    end else if (write_now) begin
      first_sample <= push_data;
    end else if (read_now) begin
      write_word <= {push_data, first_sample};
    end
  end

  // Step the address after each write
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_address <= '0;
    end else if (write_now) begin
      write_address <= write_address + 1'b1;
    end
  end

  // Read the word written just under one turn ago
  assign read_address = write_address + ADDRESS_WIDTH'(2);

  if (ADDRESS_WIDTH == 8) begin : memory_256
    sram_256x64 u_memory (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (advance),
      .write_enable (~read_slot),
      .address      (read_slot ? read_address : write_address),
      .write_data   (write_word),
      .read_data    (read_data)
    );
  end else if (ADDRESS_WIDTH == 7) begin : memory_128
    sram_128x64 u_memory (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (advance),
      .write_enable (~read_slot),
      .address      (read_slot ? read_address : write_address),
      .write_data   (write_word),
      .read_data    (read_data)
    );
  end else begin : memory_64
    regfile_64x64 u_memory (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_now),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_now),
      .write_address (write_address),
      .write_data    (write_word),
      .write_mask    ({64{1'b1}})
    );
  end

  // Capture the read word in the next cycle
  // The macro output is lost after any edge without a read, stalls included,
  // so it is taken in the cycle after the read whether or not that cycle
  // advances.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_hold <= '0;
    end else if (read_done) begin
      read_hold <= read_data;
    end
  end

  assign read_word = read_done ? read_data : read_hold;

  // Load the previous word with the next read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      output_word <= '0;
    end else if (read_now) begin
      output_word <= read_word;
    end
  end

  assign pop_data = read_slot ? output_word[63:32] : output_word[31:0];

endmodule
