// Coupling bank access

module coupling_access #(
  parameter int TERMS = 3
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                sweep_active,

  input  logic                cpl_req,
  input  logic                cpl_write,
  input  logic [1:0]          cpl_term,
  input  logic [9:0]          cpl_index,
  input  logic [31:0]         cpl_wdata,
  output logic                cpl_ack,
  output logic [31:0]         cpl_rdata,
  output logic                cpl_error,
  output logic                cpl_pending,

  output logic [TERMS-1:0]    bank_req,
  output logic                bank_write,
  output logic [9:0]          bank_index,
  output logic [31:0]         bank_wdata,
  input  logic [TERMS-1:0]    bank_ack,
  input  logic [32*TERMS-1:0] bank_rdata,
  output logic                bank_cancel,
  input  logic [TERMS-1:0]    bank_pending
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BANK,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t access_state;
  logic [1:0]    bank_term;
  logic          term_invalid;
  logic          bank_acknowledged;

  assign term_invalid = 32'(cpl_term) >= TERMS;
  assign bank_acknowledged = |(bank_ack & bank_req);

  // Access sequence
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_state <= ACCESS_IDLE;
      bank_term <= '0;
      bank_req <= '0;
      bank_write <= 1'b0;
      bank_index <= '0;
      bank_wdata <= '0;
      bank_cancel <= 1'b0;
      cpl_ack <= 1'b0;
      cpl_rdata <= '0;
      cpl_error <= 1'b0;
    end else begin
      bank_cancel <= 1'b0;
      if (access_state == ACCESS_IDLE) begin
        if (cpl_req && (term_invalid || sweep_active)) begin
          cpl_ack <= 1'b1;
          cpl_error <= 1'b1;
          cpl_rdata <= '0;
          access_state <= ACCESS_ACKNOWLEDGE;
        end else if (cpl_req) begin
          bank_req <= TERMS'(1) << cpl_term;
          bank_term <= cpl_term;
          bank_write <= cpl_write;
          bank_index <= cpl_index;
          bank_wdata <= cpl_wdata;
          access_state <= ACCESS_BANK;
        end

      // A request that falls unanswered was cut off by an AXI reset
      end else if (access_state == ACCESS_BANK) begin
        if (!cpl_req) begin
          bank_req <= '0;
          bank_cancel <= 1'b1;
          access_state <= ACCESS_IDLE;
        end else if (bank_acknowledged) begin
          bank_req <= '0;
          cpl_ack <= 1'b1;
          cpl_error <= 1'b0;
          cpl_rdata <= bank_rdata[32*bank_term +: 32];
          access_state <= ACCESS_ACKNOWLEDGE;
        end

      end else if (!cpl_req) begin
        cpl_ack <= 1'b0;
        access_state <= ACCESS_IDLE;
      end
    end
  end

  // Pending while any part of an access remains
  assign cpl_pending = (|bank_pending) | (access_state != ACCESS_IDLE) | bank_cancel;

endmodule
