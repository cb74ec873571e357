// Transmit history write guard

module history_guard #(
  parameter int TERMS = 3
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 in_valid,
  input  logic [10:0]          in_addr,
  input  logic [39*TERMS-1:0]  in_data,
  input  logic                 guard_on,
  input  logic [10:0]          guard_window_start,
  input  logic [10:0]          drain_limit,
  input  logic                 feed_done,
  output logic                 bank_wr_valid,
  output logic [10:0]          bank_wr_addr,
  output logic [39*TERMS-1:0]  bank_wr_data,
  output logic                 stash_wr_valid,
  output logic [6:0]           stash_wr_addr,
  output logic [255:0]         stash_wr_data,
  input  logic                 stash_wr_grant,
  output logic                 stash_rd_valid,
  output logic [6:0]           stash_rd_addr,
  input  logic                 stash_rd_grant,
  input  logic [255:0]         stash_rd_word
);

  localparam int ENTRY = 11 + 39 * TERMS;

  logic              held_valid;
  logic              held_defer;
  logic [ENTRY-1:0]  held_entry;
  logic [10:0]       in_offset;
  logic              direct;
  logic              arrive;

  logic              first_valid;
  logic [ENTRY-1:0]  first_entry;
  logic              pair_pending;
  logic [6:0]        write_pointer;
  logic [6:0]        read_pointer;
  logic [7:0]        word_count;
  logic              next_half;
  logic              loading;
  logic              loading_half;

  logic [ENTRY-1:0]  slot_entry [2];
  logic [9:0]        slot_offset [2];
  logic [1:0]        slot_valid;
  logic              fill_slot;
  logic              head_slot;
  logic [10:0]       drain_limit_held;
  logic              room;
  logic              take_first;
  logic              write_back;
  logic              word_in;
  logic              word_out;
  logic [ENTRY-1:0]  load_entry;
  logic [9:0]        load_offset;

  // Register each front-end write, marking one that lands in an unread window
  // A write to an address that the last window (term 0) has still to read is
  // held back until it is read, so every transform sees its window as it stood
  // at the start.
  assign in_offset = in_addr - guard_window_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
      held_defer <= 1'b0;
      held_entry <= '0;
    end else begin
      held_valid <= in_valid;
      held_defer <= in_valid & guard_on & ~in_offset[10] & (in_offset >= drain_limit);
      if (in_valid) begin
        held_entry <= {in_data, in_addr};
      end
    end
  end

  assign direct = held_valid & ~held_defer;
  assign arrive = held_valid & held_defer;

  // Write to the bank, the front end ahead of the oldest held entry
  // The limit is a cycle old, which is safe because it only grows during a transform.
  assign write_back = slot_valid[head_slot] & ~direct
                    & ({1'b0, slot_offset[head_slot]} < drain_limit_held);

  assign bank_wr_valid = direct | write_back;
  assign bank_wr_addr = direct ? held_entry[10:0] : slot_entry[head_slot][10:0];
  assign bank_wr_data = direct ? held_entry[ENTRY-1:11] : slot_entry[head_slot][ENTRY-1:11];

  // Pair held entries into stash words
  assign stash_wr_valid = pair_pending;
  assign stash_wr_addr = write_pointer;
  assign stash_wr_data = 256'({held_entry, first_entry});

  // Read the stash one entry at a time into two slots
  assign room = (32'(slot_valid[0]) + 32'(slot_valid[1]) + 32'(loading)) < 2;
  assign stash_rd_valid = ~pair_pending & room & (word_count != '0);
  assign stash_rd_addr = read_pointer;
  assign take_first = ~pair_pending & room & ~loading & (word_count == '0)
                    & first_valid & ~arrive;

  assign word_in = pair_pending & stash_wr_grant;
  assign word_out = stash_rd_valid & stash_rd_grant & next_half;

  assign load_entry = loading ? (loading_half ? stash_rd_word[ENTRY +: ENTRY] : stash_rd_word[ENTRY-1:0])
                              : first_entry;
  assign load_offset = 10'(load_entry[10:0] - guard_window_start);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_valid <= 1'b0;
      first_entry <= '0;
      pair_pending <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      word_count <= '0;
      next_half <= 1'b0;
      loading <= 1'b0;
      loading_half <= 1'b0;
      slot_entry[0] <= '0;
      slot_entry[1] <= '0;
      slot_offset[0] <= '0;
      slot_offset[1] <= '0;
      slot_valid <= '0;
      fill_slot <= 1'b0;
      head_slot <= 1'b0;
      drain_limit_held <= '0;
    end else begin
      drain_limit_held <= drain_limit;

      // Hold an arriving entry, or pair it with the one held
      if (arrive) begin
        if (first_valid) begin
          pair_pending <= 1'b1;
        end else begin
          first_valid <= 1'b1;
          first_entry <= held_entry;
        end
      end
      if (pair_pending & stash_wr_grant) begin
        pair_pending <= 1'b0;
        first_valid <= 1'b0;
        write_pointer <= write_pointer + 7'd1;
      end

      // Step through the stash words, half by half
      loading <= stash_rd_valid & stash_rd_grant;
      if (stash_rd_valid & stash_rd_grant) begin
        loading_half <= next_half;
        next_half <= ~next_half;
        if (next_half) begin
          read_pointer <= read_pointer + 7'd1;
        end
      end
      word_count <= word_count + 8'(word_in) - 8'(word_out);

      // Fill a slot from the stash, or from the entry not yet paired
      if (loading | take_first) begin
        slot_entry[fill_slot] <= load_entry;
        slot_offset[fill_slot] <= load_offset;
        slot_valid[fill_slot] <= 1'b1;
        fill_slot <= ~fill_slot;
      end
      if (take_first) begin
        first_valid <= 1'b0;
      end

      // Free the slot written back
      if (write_back) begin
        slot_valid[head_slot] <= 1'b0;
        head_slot <= ~head_slot;
      end
    end
  end

  // Check the stash bounds, and that it is empty before term 0's frame
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(arrive && pair_pending));
      assert (!(pair_pending && stash_wr_grant && word_count == 8'd128));
      assert (guard_on || word_count == '0);
      assert (!(feed_done && (first_valid || slot_valid != '0 || loading || word_count != '0)));
    end
  end

endmodule
