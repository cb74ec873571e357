// Coupling bank stand-in

module coupling_bank_stub (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        sweep_active,
  input  logic        axi_req,
  input  logic        axi_write,
  input  logic [9:0]  axi_index,
  input  logic [31:0] axi_wdata,
  output logic        axi_ack,
  output logic [31:0] axi_rdata,
  input  logic        axi_cancel,
  output logic        pending,
  input  logic        hold_pending,
  input  int          accept_delay,
  input  int          issue_delay,
  output int          reads_issued,
  output int          cancels,
  output int          protocol_errors
);

  typedef struct {
    logic        write;
    logic [9:0]  index;
    logic [31:0] data;
  } entry_t;

  typedef enum {
    STUB_IDLE,
    STUB_ACCEPT,
    STUB_READ,
    STUB_DONE
  } stub_state_t;

  logic [31:0] lanes [1024];
  entry_t      queue [$];
  stub_state_t state = STUB_IDLE;
  int          accept_wait = 0;
  int          issue_wait = 0;
  logic        request_seen = 1'b0;
  logic        write_seen;
  logic [9:0]  index_seen;
  logic [31:0] data_seen;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      lanes[i] = '0;
    end
    axi_ack = 1'b0;
    axi_rdata = '0;
    pending = 1'b0;
    reads_issued = 0;
    cancels = 0;
    protocol_errors = 0;
  end

  // Report a protocol fault
  task automatic protocol_fault(input string message);
    protocol_errors++;
    $display("[%0t] bank stub %m: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (!core_rst_n) begin
      queue.delete();
      state <= STUB_IDLE;
      axi_ack <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      axi_ack <= 1'b0;

      // Check that no request comes during the sweep
      if (axi_req && sweep_active) begin
        protocol_fault("request during the sweep");
      end

      // Check that a request holds until its acknowledge
      if (request_seen && state != STUB_DONE) begin
        if (!axi_req && !axi_cancel) begin
          protocol_fault("request withdrawn without cancel");
        end
        if (axi_req && (axi_write != write_seen || axi_index != index_seen || axi_wdata != data_seen)) begin
          protocol_fault("request changed while held");
        end
      end
      request_seen <= axi_req && state != STUB_DONE;
      write_seen <= axi_write;
      index_seen <= axi_index;
      data_seen <= axi_wdata;

      // Drop queued AXI entries on cancel
      if (axi_cancel) begin
        cancels++;
        queue.delete();
        state <= STUB_IDLE;
      end else begin
        // Issue the oldest entry
        if (queue.size() > 0) begin
          if (issue_wait > 0) begin
            issue_wait <= issue_wait - 1;
          end else begin
            if (queue[0].write) begin
              lanes[queue[0].index] <= queue[0].data;
            end else begin
              axi_rdata <= lanes[queue[0].index];
              axi_ack <= 1'b1;
              reads_issued++;
              state <= STUB_DONE;
            end
            void'(queue.pop_front());
            issue_wait <= issue_delay;
          end
        end

        // Accept a new request
        case (state)
          STUB_IDLE: begin
            if (axi_req) begin
              accept_wait <= accept_delay;
              state <= STUB_ACCEPT;
            end
          end
          STUB_ACCEPT: begin
            if (accept_wait > 0) begin
              accept_wait <= accept_wait - 1;
            end else begin
              queue.push_back('{write: axi_write, index: axi_index, data: axi_wdata});
              if (queue.size() == 1) begin
                issue_wait <= issue_delay;
              end
              if (axi_write) begin
                axi_ack <= 1'b1;
                state <= STUB_DONE;
              end else begin
                state <= STUB_READ;
              end
            end
          end
          STUB_READ: begin
          end
          STUB_DONE: begin
            state <= STUB_IDLE;
          end
        endcase
      end
    end

    // Zero the lanes during the sweep
    if (sweep_active) begin
      for (int i = 0; i < 1024; i++) begin
        lanes[i] <= '0;
      end
    end

    pending <= core_rst_n && (queue.size() > 0 || hold_pending);
  end

endmodule
