// Coupling bank

module coupling_bank (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic [9:0]  rd_index,
  output logic [31:0] rd_lane,
  input  logic        step_valid,
  input  logic [9:0]  step_index,
  input  logic [15:0] step_i,
  input  logic [15:0] step_q,
  input  logic        axi_req,
  input  logic        axi_write,
  input  logic [9:0]  axi_index,
  input  logic [31:0] axi_wdata,
  output logic        axi_ack,
  output logic [31:0] axi_rdata,
  input  logic        axi_cancel,
  output logic        pending,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_addr
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    KIND_NONE  = 2'd0,
    KIND_STEP  = 2'd1,
    KIND_WRITE = 2'd2,
    KIND_READ  = 2'd3
  } kind_t;

  kind_t       queue_kind  [0:DEPTH-1];
  logic [9:0]  queue_index [0:DEPTH-1];
  logic [31:0] queue_data  [0:DEPTH-1];
  logic [1:0]  head;
  logic [2:0]  count;
  logic [1:0]  tail;

  logic [127:0] buffer_data;
  logic [7:0]   buffer_word;
  logic         buffer_valid;
  logic         buffer_dirty;
  logic         merge_active;
  logic         read_outstanding;

  kind_t        head_kind;
  logic [9:0]   head_index;
  logic [31:0]  head_data;
  logic         head_present;
  logic         buffer_hit;
  logic         modifies;
  logic         take_from_read;
  logic         take_from_buffer;
  logic         complete;
  logic         drop;
  logic         pop;
  logic         write_needed;
  logic         slot_free;
  logic         write_merged;
  logic         write_back;
  logic         merge_read;
  logic         answer;
  logic         push_step;
  logic         push_axi;

  logic [127:0] source_word;
  logic [31:0]  old_lane;
  logic [16:0]  sum_i;
  logic [16:0]  sum_q;
  logic [15:0]  new_i;
  logic [15:0]  new_q;
  logic [31:0]  new_lane;
  logic [127:0] merged_word;

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] read_word;
  logic         read_done;
  logic [1:0]   read_lane;

  // Decode the queue head
  assign head_kind = queue_kind[head];
  assign head_index = queue_index[head];
  assign head_data = queue_data[head];
  assign head_present = count != 3'd0;
  assign tail = head + count[1:0];

  assign buffer_hit = buffer_valid && buffer_word == head_index[7:0];
  assign modifies = head_kind == KIND_STEP || head_kind == KIND_WRITE;
  assign take_from_read = merge_active;
  assign take_from_buffer = !merge_active && head_present && head_kind != KIND_NONE && buffer_hit;
  assign drop = !merge_active && head_present && head_kind == KIND_NONE;
  assign complete = take_from_read || take_from_buffer;
  assign pop = complete || drop;
  assign write_needed = modifies || buffer_dirty;

  // Merge the head entry into the newest copy of its word
  assign source_word = merge_active ? read_word : buffer_data;
  assign old_lane = source_word[32*head_index[9:8] +: 32];
  assign sum_i = {old_lane[31], old_lane[31:16]} + {head_data[31], head_data[31:16]};
  assign sum_q = {old_lane[15], old_lane[15:0]} + {head_data[15], head_data[15:0]};
  assign new_i = sum_i[16] != sum_i[15] ? {sum_i[16], {15{~sum_i[16]}}} : sum_i[15:0];
  assign new_q = sum_q[16] != sum_q[15] ? {sum_q[16], {15{~sum_q[16]}}} : sum_q[15:0];

  always_comb begin
    case (head_kind)
      KIND_STEP:  new_lane = {new_i, new_q};
      KIND_WRITE: new_lane = head_data;
      default:    new_lane = old_lane;
    endcase
  end

  // Write lanes through constant slices, because the Verilog that Yosys
  // writes for a variable slice assignment simulates wrongly in Verilator
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (head_index[9:8] == 2'(lane)) begin
        merged_word[32*lane +: 32] = new_lane;
      end else begin
        merged_word[32*lane +: 32] = source_word[32*lane +: 32];
      end
    end
  end

  // Arbitrate the macro: sweep, tone read, then queue work
  assign slot_free = !sweep_active && !rd_valid;
  assign write_merged = slot_free && complete && write_needed;
  assign write_back = slot_free && !complete && buffer_dirty;
  assign merge_read = slot_free && !complete && !buffer_dirty && head_present && head_kind != KIND_NONE;

  assign macro_enable = sweep_active || rd_valid || write_merged || write_back || merge_read;
  assign macro_write = sweep_active || write_merged || write_back;

  always_comb begin
    if (sweep_active) begin
      macro_address = sweep_addr;
    end else if (rd_valid) begin
      macro_address = rd_index[7:0];
    end else if (write_back) begin
      macro_address = buffer_word;
    end else begin
      macro_address = head_index[7:0];
    end
  end

  always_comb begin
    if (sweep_active) begin
      macro_write_data = '0;
    end else if (write_merged) begin
      macro_write_data = merged_word;
    end else begin
      macro_write_data = buffer_data;
    end
  end

  sram_256x128 u_sram (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (read_word),
    .scan_en      (scan_en)
  );

  // Track the newest word. A dirty buffer is written back before any merge
  // read of another word, so the macro holds the newest copy of every word
  // but the buffer's.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      buffer_data <= '0;
      buffer_word <= '0;
      buffer_valid <= 1'b0;
      buffer_dirty <= 1'b0;
      merge_active <= 1'b0;
    end else begin
      merge_active <= merge_read;
      if (complete) begin
        buffer_data <= merged_word;
        buffer_word <= head_index[7:0];
        buffer_valid <= 1'b1;
        buffer_dirty <= write_needed && !slot_free;
      end else if (write_back) begin
        buffer_dirty <= 1'b0;
      end
    end
  end

  // Queue lane writes and reads, LMS steps first
  assign push_step = step_valid;
  assign push_axi = axi_req && !axi_ack && !read_outstanding && !step_valid && count < 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        queue_kind[e] <= KIND_NONE;
        queue_index[e] <= '0;
        queue_data[e] <= '0;
      end
      head <= '0;
      count <= '0;
    end else begin
      if (axi_cancel) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (queue_kind[e] == KIND_WRITE || queue_kind[e] == KIND_READ) begin
            queue_kind[e] <= KIND_NONE;
          end
        end
      end
      if (pop) begin
        queue_kind[head] <= KIND_NONE;
      end
      if (push_step) begin
        queue_kind[tail] <= KIND_STEP;
        queue_index[tail] <= step_index;
        queue_data[tail] <= {step_i, step_q};
      end else if (push_axi) begin
        queue_kind[tail] <= axi_write ? KIND_WRITE : KIND_READ;
        queue_index[tail] <= axi_index;
        queue_data[tail] <= axi_wdata;
      end
      head <= head + {1'b0, pop};
      count <= count + {2'b0, push_step || push_axi} - {2'b0, pop};
    end
  end

  // Report AXI entries still queued
  always_comb begin
    pending = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      pending = pending || queue_kind[e] == KIND_WRITE || queue_kind[e] == KIND_READ;
    end
  end

  // Check that no LMS step is ever dropped
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(push_step && !pop && count == 3'(DEPTH)));
    end
  end

  // Answer AXI accesses
  assign answer = complete && head_kind == KIND_READ && !axi_cancel;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      axi_ack <= 1'b0;
      axi_rdata <= '0;
      read_outstanding <= 1'b0;
    end else begin
      axi_ack <= (push_axi && axi_write) || answer;
      if (answer) begin
        axi_rdata <= old_lane;
      end
      if (push_axi && !axi_write) begin
        read_outstanding <= 1'b1;
      end else if (answer || axi_cancel) begin
        read_outstanding <= 1'b0;
      end
    end
  end

  // Select the tone lane beside the macro (edge 3)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
      read_lane <= '0;
    end else begin
      read_done <= rd_valid;
      read_lane <= rd_index[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rd_lane <= '0;
    end else if (read_done) begin
      rd_lane <= read_word[32*read_lane +: 32];
    end
  end

endmodule
