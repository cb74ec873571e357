// Transmit history write guard

module history_guard #(
  parameter int TERMS = 3
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 in_valid,
  input  logic [10:0]          in_addr,
  input  logic [39*TERMS-1:0]  in_data,
  input  logic                 in_new_run,
  input  logic                 guard_on,
  input  logic [10:0]          guard_window_start,
  input  logic [10:0]          drain_limit,
  input  logic                 feed_done,
  output logic                 empty,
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
  logic              held_new_run;
  logic [ENTRY-1:0]  held_entry;
  logic [10:0]       in_offset;
  logic              direct;
  logic              arrive;
  logic              run_change;

  logic [8:0]        write_seq;
  logic [8:0]        read_seq;
  logic [8:0]        unread;
  logic [8:0]        previous_count;
  logic [8:0]        newest_count;
  logic [ENTRY-1:0]  first_entry;
  logic              pair_pending;
  logic [6:0]        pair_word;
  logic              loading;
  logic              loading_half;
  logic              readable;
  logic              take_first;
  logic              read_step;

  logic [ENTRY-1:0]  slot_entry [2];
  logic [10:0]       slot_offset [2];
  logic [1:0]        slot_valid;
  logic              fill_slot;
  logic              head_slot;
  logic [10:0]       drain_limit_held;
  logic              room;
  logic              write_back;
  logic [ENTRY-1:0]  load_entry;

  // Register each front-end write, marking one that must wait
  // A write waits while the guard holds an earlier one, so that writes reach
  // the history in their order, or when it lands in a window address that
  // the last window (term 0) has still to read.
  assign in_offset = in_addr - guard_window_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
      held_defer <= 1'b0;
      held_new_run <= 1'b0;
      held_entry <= '0;
    end else begin
      held_valid <= in_valid;
      held_defer <= in_valid & (~empty | (guard_on & ~in_offset[10] & (in_offset >= drain_limit)));
      held_new_run <= in_valid & in_new_run;
      if (in_valid) begin
        held_entry <= {in_data, in_addr};
      end
    end
  end

  assign direct = held_valid & ~held_defer;
  assign arrive = held_valid & held_defer;
  assign run_change = held_valid & held_new_run;

  // Write to the bank, the front end ahead of the oldest held entry
  // The limit is a cycle old, which is safe because it only grows while the guard holds a write.
  assign write_back = slot_valid[head_slot] & ~direct
                    & (slot_offset[head_slot][10] | (slot_offset[head_slot] < drain_limit_held));

  assign bank_wr_valid = direct | write_back;
  assign bank_wr_addr = direct ? held_entry[10:0] : slot_entry[head_slot][10:0];
  assign bank_wr_data = direct ? held_entry[ENTRY-1:11] : slot_entry[head_slot][ENTRY-1:11];

  // Pair held entries into stash words, entry n in half n[0] of word n[7:1]
  assign stash_wr_valid = pair_pending;
  assign stash_wr_addr = pair_word;
  assign stash_wr_data = 256'({held_entry, first_entry});

  // Read the oldest unread entry into two slots, from the stash or the unpaired register
  // A slot written back in this cycle counts as free, so the stash drains at one entry a cycle.
  assign unread = write_seq - read_seq;
  assign room = (32'(slot_valid[0]) + 32'(slot_valid[1]) + 32'(loading) - 32'(write_back)) < 2;
  assign readable = (unread != '0) & ~pair_pending & ~(write_seq[0] & (unread == 9'd1));
  assign stash_rd_valid = readable & room & ~run_change;
  assign stash_rd_addr = read_seq[7:1];
  assign take_first = write_seq[0] & (unread == 9'd1) & ~pair_pending & room & ~loading
                    & ~arrive & ~run_change;
  assign read_step = (stash_rd_valid & stash_rd_grant) | take_first;

  assign load_entry = loading ? (loading_half ? stash_rd_word[ENTRY +: ENTRY] : stash_rd_word[ENTRY-1:0])
                              : first_entry;

  assign empty = (unread == '0) & ~pair_pending & (slot_valid == '0) & ~loading & ~arrive;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_seq <= '0;
      read_seq <= '0;
      previous_count <= '0;
      newest_count <= '0;
      first_entry <= '0;
      pair_pending <= 1'b0;
      pair_word <= '0;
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

      // Append an arriving entry, pairing an odd one with the entry before it
      if (arrive) begin
        write_seq <= write_seq + 9'd1;
        if (write_seq[0]) begin
          pair_pending <= 1'b1;
          pair_word <= write_seq[7:1];
        end else begin
          first_entry <= held_entry;
        end
      end
      if (pair_pending & stash_wr_grant) begin
        pair_pending <= 1'b0;
      end

      // Drop the unread entries of the run before the previous one when a run starts
      // Only the newest two runs can hold a present sample, and every later
      // write to one of their indices is held behind the dropped entries.
      if (run_change) begin
        read_seq <= read_seq + previous_count;
        previous_count <= newest_count;
        newest_count <= 9'(arrive);
      end else begin
        if (read_step) begin
          read_seq <= read_seq + 9'd1;
        end
        if (read_step & (previous_count != '0)) begin
          previous_count <= previous_count - 9'd1;
        end
        newest_count <= newest_count + 9'(arrive) - 9'(read_step & (previous_count == '0));
      end

      // Step through the stash entries
      loading <= stash_rd_valid & stash_rd_grant;
      if (stash_rd_valid & stash_rd_grant) begin
        loading_half <= read_seq[0];
      end

      // Free the slot written back, which a fill in the same cycle may take again
      if (write_back) begin
        slot_valid[head_slot] <= 1'b0;
        head_slot <= ~head_slot;
      end

      // Fill a slot from the stash, or from the unpaired entry
      if (loading | take_first) begin
        slot_entry[fill_slot] <= load_entry;
        slot_offset[fill_slot] <= load_entry[10:0] - guard_window_start;
        slot_valid[fill_slot] <= 1'b1;
        fill_slot <= ~fill_slot;
      end
    end
  end

  // Check the stash bounds, the run counts, and that it is empty when the transform ends
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(arrive && pair_pending));
      assert (unread <= 9'd256);
      assert (previous_count + newest_count == unread);
      assert (!(direct && slot_valid != '0));
      assert (!(feed_done && !empty));
    end
  end

endmodule
