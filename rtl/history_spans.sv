// History span registers

module history_spans (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        write_valid,
  input  logic [14:0] write_index,
  input  logic        write_new_run,
  input  logic        silence_clear,
  output logic        newest_valid,
  output logic [14:0] newest_start,
  output logic [14:0] newest_end,
  output logic        previous_valid,
  output logic [14:0] previous_start,
  output logic [14:0] previous_end
);

  logic        update_pending;
  logic        candidate_newest_valid;
  logic [14:0] candidate_newest_start;
  logic [14:0] candidate_newest_end;
  logic        candidate_previous_valid;
  logic [14:0] candidate_previous_start;
  logic [14:0] candidate_previous_end;
  logic [14:0] newest_length;
  logic [14:0] previous_age;

  // The update takes two cycles, which is safe because history writes come at
  // least 7 cycles apart.

  // Form the unclamped spans of a write or silence clear
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      update_pending <= 1'b0;
      candidate_newest_valid <= 1'b0;
      candidate_newest_start <= '0;
      candidate_newest_end <= '0;
      candidate_previous_valid <= 1'b0;
      candidate_previous_start <= '0;
      candidate_previous_end <= '0;
    end else begin
      update_pending <= write_valid | silence_clear;
      candidate_newest_valid <= newest_valid & ~silence_clear;
      candidate_newest_start <= newest_start;
      candidate_newest_end <= newest_end;
      candidate_previous_valid <= previous_valid & ~silence_clear;
      candidate_previous_start <= previous_start;
      candidate_previous_end <= previous_end;
      if (write_valid) begin
        candidate_newest_end <= write_index;
        if (write_new_run) begin
          candidate_newest_valid <= 1'b1;
          candidate_newest_start <= write_index;
          candidate_previous_valid <= newest_valid & ~silence_clear;
          candidate_previous_start <= newest_start;
          candidate_previous_end <= newest_end;
        end
      end
    end
  end

  assign newest_length = candidate_newest_end - candidate_newest_start;
  assign previous_age = candidate_newest_end - candidate_previous_end;

  // Clamp the newest span and drop an overwritten previous span
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      newest_valid <= 1'b0;
      newest_start <= '0;
      newest_end <= '0;
      previous_valid <= 1'b0;
      previous_start <= '0;
      previous_end <= '0;
    end else if (update_pending) begin
      newest_valid <= candidate_newest_valid;
      newest_start <= candidate_newest_start;
      newest_end <= candidate_newest_end;
      if (newest_length > 15'd2047) begin
        newest_start <= candidate_newest_end - 15'd2047;
      end
      previous_valid <= candidate_previous_valid & (previous_age <= 15'd2047);
      previous_start <= candidate_previous_start;
      previous_end <= candidate_previous_end;
    end
  end

endmodule
