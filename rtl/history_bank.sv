// Transmit history bank

module history_bank (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [10:0] wr_addr,
  input  logic [38:0] wr_data,
  input  logic        sweep_active,
  input  logic [10:0] sweep_addr,
  input  logic        rd_valid,
  input  logic [10:0] rd_addr,
  output logic        rd_grant,
  output logic        rd_data_valid,
  output logic [38:0] rd_data
);

  logic        chip_enable;
  logic        write_enable;
  logic [10:0] address;
  logic [38:0] write_data;
  logic [38:0] read_word;
  logic        read_pending;

  // Arbitrate the single port
  assign rd_grant = rd_valid & ~wr_valid & ~sweep_active;
  assign chip_enable = wr_valid | sweep_active | rd_valid;
  assign write_enable = wr_valid | sweep_active;
  assign address = wr_valid ? wr_addr : (sweep_active ? sweep_addr : rd_addr);
  assign write_data = wr_valid ? wr_data : '0;

  sram_2048x39 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_word)
  );

  // Capture the read word and hold it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      rd_data_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      read_pending <= rd_grant;
      rd_data_valid <= read_pending;
      if (read_pending) begin
        rd_data <= read_word;
      end
    end
  end

endmodule
