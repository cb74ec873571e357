// Spectrum bank

module spectrum_bank (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [9:0]  wr_pos,
  input  logic [15:0] wr_i,
  input  logic [15:0] wr_q,
  input  logic        wr_half,
  input  logic        rd_valid,
  input  logic        rd_half,
  input  logic [9:0]  rd_index,
  input  logic        term_off,
  output logic [31:0] rd_lane,
  input  logic        stash_wr_valid,
  input  logic [6:0]  stash_wr_addr,
  input  logic [255:0] stash_wr_data,
  output logic        stash_wr_grant,
  input  logic        stash_rd_valid,
  input  logic [6:0]  stash_rd_addr,
  output logic        stash_rd_grant,
  output logic [255:0] stash_rd_word
);

  logic [31:0]  collector [0:6];
  logic [255:0] full_word;
  logic [7:0]   full_address;
  logic         full_valid;
  logic [2:0]   lane;
  logic [255:0] complete_word;
  logic         write_now;
  logic [7:0]   macro_address;
  logic [255:0] read_word;
  logic         read_done;
  logic [2:0]   read_lane;
  logic         lane_enable;
  logic         stash_access;

  // Collect eight outputs in bit-reversed lanes
  assign lane = {wr_pos[0], wr_pos[1], wr_pos[2]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int l = 0; l < 7; l++) begin
        collector[l] <= '0;
      end
    end else if (wr_valid && lane != 3'd7) begin
      collector[lane] <= {wr_i, wr_q};
    end
  end

  // Hold the complete word until the macro is free
  assign complete_word = {wr_i, wr_q, collector[6], collector[5], collector[4],
                          collector[3], collector[2], collector[1], collector[0]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      full_word <= '0;
      full_address <= '0;
      full_valid <= 1'b0;
    end else if (wr_valid && lane == 3'd7) begin
      full_word <= complete_word;
      full_address <= {wr_half, wr_pos[3], wr_pos[4], wr_pos[5], wr_pos[6],
                       wr_pos[7], wr_pos[8], wr_pos[9]};
      full_valid <= 1'b1;
    end else if (write_now) begin
      full_valid <= 1'b0;
    end
  end

  // Give the tone read its fixed slot, then the transform, then the history stash
  // The stash holds deferred history writes in the half being filled, which
  // the transform's own words reach only after the stash has drained.
  assign write_now = full_valid && !rd_valid;
  assign stash_rd_grant = stash_rd_valid && !rd_valid && !full_valid;
  assign stash_wr_grant = stash_wr_valid && !stash_rd_valid && !rd_valid && !full_valid;
  assign stash_access = stash_rd_grant || stash_wr_grant;
  assign macro_address = rd_valid ? {rd_half, rd_index[6:0]}
                       : (full_valid ? full_address
                       : {wr_half, stash_rd_valid ? stash_rd_addr : stash_wr_addr});

  sram_256x256 u_sram (
    .clk          (clk),
    .chip_enable  (rd_valid || full_valid || stash_access),
    .write_enable (!rd_valid && !stash_rd_grant),
    .address      (macro_address),
    .write_data   (full_valid ? full_word : stash_wr_data),
    .read_data    (read_word),
    .scan_en      (scan_en)
  );

  assign stash_rd_word = read_word;

  // Select the tone lane beside the macro (edge 3)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
      read_lane <= '0;
    end else begin
      read_done <= rd_valid;
      read_lane <= rd_index[9:7];
    end
  end

  // Take the term switch with the tone (edge 2)
  // It needs no reset, because it follows its register in every cycle.
  always_ff @(posedge clk) begin
    lane_enable <= !term_off;
  end

  // A switched-off term loads a zero lane, which clears its product and its gradient
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rd_lane <= '0;
    end else if (read_done) begin
      rd_lane <= lane_enable ? read_word[32*read_lane +: 32] : '0;
    end
  end

endmodule
