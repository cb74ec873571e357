// AXI4-Lite register file

module axi_registers #(
  parameter int TERMS = 3
) (
  input  logic               aclk,
  input  logic               aresetn,

  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [11:0]        s_axi_araddr,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               irq,

  output logic               cancel_enable,
  output logic               lms_enable,
  output logic [31:0]        offset_freq,
  output logic [5*TERMS-1:0] term_shift,
  output logic [5*TERMS-1:0] lms_shift,
  output logic [TERMS-1:0]   term_off,
  output logic [TERMS-1:0]   lms_hold,

  input  logic               core_ready,
  input  logic               coupling_pending,
  input  logic               fft_busy,
  input  logic [3:0]         half_state,
  input  logic [15:0]        uncancelled_count,
  input  logic [15:0]        lost_count,
  input  logic [15:0]        dropped_count,

  output logic               cpl_req,
  output logic               cpl_write,
  output logic [1:0]         cpl_term,
  output logic [9:0]         cpl_index,
  output logic [31:0]        cpl_wdata,
  input  logic               cpl_ack,
  input  logic [31:0]        cpl_rdata,
  input  logic               cpl_error
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  // Register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_OFFSET_FREQ = 12'h014;
  localparam logic [11:0] ADDRESS_TERM_SHIFT = 12'h018;
  localparam logic [11:0] ADDRESS_LMS_SHIFT = 12'h01C;
  localparam logic [11:0] ADDRESS_UNCANCELLED_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_LOST_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_DROPPED_COUNT = 12'h028;
  localparam logic [11:0] ADDRESS_TERM_OFF = 12'h02C;
  localparam logic [11:0] ADDRESS_COUPLING_INDEX = 12'h030;
  localparam logic [11:0] ADDRESS_COUPLING_DATA = 12'h034;
  localparam logic [11:0] ADDRESS_LMS_HOLD = 12'h038;

  // Register defaults
  localparam logic [31:0] ID_VALUE = 32'h52534943;
  localparam logic [14:0] TERM_SHIFT_DEFAULT = 15'h35AD;
  localparam logic [14:0] LMS_SHIFT_DEFAULT = 15'h5294;

  typedef enum logic [1:0] {
    COUPLING_IDLE,
    COUPLING_REQUEST,
    COUPLING_RELEASE
  } coupling_state_t;

  function automatic logic address_listed(input logic [11:0] address);
    case (address)
      ADDRESS_ID,
      ADDRESS_CONTROL,
      ADDRESS_STATUS,
      ADDRESS_IRQ_STATUS,
      ADDRESS_IRQ_ENABLE,
      ADDRESS_OFFSET_FREQ,
      ADDRESS_TERM_SHIFT,
      ADDRESS_LMS_SHIFT,
      ADDRESS_UNCANCELLED_COUNT,
      ADDRESS_LOST_COUNT,
      ADDRESS_DROPPED_COUNT,
      ADDRESS_TERM_OFF,
      ADDRESS_COUPLING_INDEX,
      ADDRESS_COUPLING_DATA,
      ADDRESS_LMS_HOLD: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // AXI reset register
  logic axi_rst_n;

  reset_register u_axi_reset (
    .clk       (aclk),
    .reset_in  (aresetn),
    .reset_out (axi_rst_n)
  );

  // Register state
  logic [1:0]  control;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [14:0] term_shift_field;
  logic [14:0] lms_shift_field;
  logic [9:0]  coupling_index;
  logic [1:0]  coupling_term;

  assign cancel_enable = control[0];
  assign lms_enable = control[1];
  assign term_shift = term_shift_field[5*TERMS-1:0];
  assign lms_shift = lms_shift_field[5*TERMS-1:0];

  // Channel slots
  logic        awvalid_seen;
  logic        write_address_full;
  logic [11:0] write_address;
  logic        wvalid_seen;
  logic        write_data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic        arvalid_seen;
  logic        read_address_full;
  logic [11:0] read_address;

  // Coupling handshake state
  coupling_state_t coupling_state;
  logic            coupling_for_write;
  logic            coupling_blocked;
  logic            coupling_refused;
  logic            coupling_free;
  logic            coupling_finish;
  logic [1:0]      coupling_response;

  assign coupling_refused = coupling_blocked | ~core_ready;
  assign coupling_free = coupling_state == COUPLING_IDLE;
  assign coupling_finish = (coupling_state == COUPLING_REQUEST) & (cpl_ack | ~core_ready);
  assign coupling_response = (cpl_ack & ~cpl_error) ? RESPONSE_OKAY : RESPONSE_SLVERR;

  // Write decisions
  logic       write_pending;
  logic       write_active;
  logic       write_to_coupling;
  logic       write_register;
  logic       write_refused;
  logic       write_start;
  logic       write_finish;
  logic       write_complete;
  logic [1:0] write_response;

  assign write_pending = write_address_full & write_data_full & ~s_axi_bvalid;
  assign write_active = (coupling_state == COUPLING_REQUEST) & coupling_for_write;
  assign write_to_coupling = write_address == ADDRESS_COUPLING_DATA;
  assign write_register = write_pending & ~write_to_coupling;
  assign write_refused = write_pending & write_to_coupling & ~write_active & coupling_refused;
  assign write_start = write_pending & write_to_coupling & ~write_active & ~coupling_refused & coupling_free;
  assign write_finish = write_active & coupling_finish;
  assign write_complete = write_register | write_refused | write_finish;

  always_comb begin
    if (write_register) begin
      write_response = address_listed(write_address) ? RESPONSE_OKAY : RESPONSE_DECERR;
    end else if (write_refused) begin
      write_response = RESPONSE_SLVERR;
    end else begin
      write_response = coupling_response;
    end
  end

  // Read decisions
  logic        read_pending;
  logic        read_active;
  logic        read_from_coupling;
  logic        read_register;
  logic        read_refused;
  logic        read_start;
  logic        read_finish;
  logic        read_complete;
  logic [1:0]  read_response;
  logic [31:0] read_value;
  logic [31:0] read_data;

  assign read_pending = read_address_full & ~s_axi_rvalid;
  assign read_active = (coupling_state == COUPLING_REQUEST) & ~coupling_for_write;
  assign read_from_coupling = read_address == ADDRESS_COUPLING_DATA;
  assign read_register = read_pending & ~read_from_coupling;
  assign read_refused = read_pending & read_from_coupling & ~read_active & coupling_refused;
  assign read_start = read_pending & read_from_coupling & ~read_active & ~coupling_refused & coupling_free & ~write_start;
  assign read_finish = read_active & coupling_finish;
  assign read_complete = read_register | read_refused | read_finish;

  always_comb begin
    case (read_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = 32'(control);
      ADDRESS_STATUS: read_value = 32'({half_state, 3'(TERMS), fft_busy, coupling_pending, core_ready});
      ADDRESS_IRQ_STATUS: read_value = 32'(irq_status);
      ADDRESS_IRQ_ENABLE: read_value = 32'(irq_enable);
      ADDRESS_OFFSET_FREQ: read_value = offset_freq;
      ADDRESS_TERM_SHIFT: read_value = 32'(term_shift_field);
      ADDRESS_LMS_SHIFT: read_value = 32'(lms_shift_field);
      ADDRESS_UNCANCELLED_COUNT: read_value = 32'(uncancelled_count);
      ADDRESS_LOST_COUNT: read_value = 32'(lost_count);
      ADDRESS_DROPPED_COUNT: read_value = 32'(dropped_count);
      ADDRESS_TERM_OFF: read_value = 32'(term_off);
      ADDRESS_COUPLING_INDEX: read_value = {14'b0, coupling_term, 6'b0, coupling_index};
      ADDRESS_LMS_HOLD: read_value = 32'(lms_hold);
      default: read_value = '0;
    endcase
  end

  always_comb begin
    if (read_register) begin
      read_response = address_listed(read_address) ? RESPONSE_OKAY : RESPONSE_DECERR;
      read_data = read_value;
    end else if (read_refused) begin
      read_response = RESPONSE_SLVERR;
      read_data = '0;
    end else begin
      read_response = coupling_response;
      read_data = (coupling_response == RESPONSE_OKAY) ? cpl_rdata : '0;
    end
  end

  // Raise each ready for one cycle after its registered valid, so that at
  // most one transfer is taken before the slot shows full
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      awvalid_seen <= 1'b0;
      s_axi_awready <= 1'b0;
      write_address_full <= 1'b0;
      write_address <= '0;
    end else begin
      awvalid_seen <= s_axi_awvalid;
      s_axi_awready <= awvalid_seen & ~s_axi_awready & ~write_address_full;
      if (s_axi_awready) begin
        write_address_full <= s_axi_awvalid;
        write_address <= s_axi_awaddr;
      end else if (write_complete) begin
        write_address_full <= 1'b0;
      end
    end
  end

  // Write data channel
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      wvalid_seen <= 1'b0;
      s_axi_wready <= 1'b0;
      write_data_full <= 1'b0;
      write_data <= '0;
      write_strobes <= '0;
    end else begin
      wvalid_seen <= s_axi_wvalid;
      s_axi_wready <= wvalid_seen & ~s_axi_wready & ~write_data_full;
      if (s_axi_wready) begin
        write_data_full <= s_axi_wvalid;
        write_data <= s_axi_wdata;
        write_strobes <= s_axi_wstrb;
      end else if (write_complete) begin
        write_data_full <= 1'b0;
      end
    end
  end

  // Read address channel
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      arvalid_seen <= 1'b0;
      s_axi_arready <= 1'b0;
      read_address_full <= 1'b0;
      read_address <= '0;
    end else begin
      arvalid_seen <= s_axi_arvalid;
      s_axi_arready <= arvalid_seen & ~s_axi_arready & ~read_address_full;
      if (s_axi_arready) begin
        read_address_full <= s_axi_arvalid;
        read_address <= s_axi_araddr;
      end else if (read_complete) begin
        read_address_full <= 1'b0;
      end
    end
  end

  // Write response, released by bready in the same cycle
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (write_complete) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_response;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Read response, released by rready in the same cycle
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else if (read_complete) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_response;
      s_axi_rdata <= read_data;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // Merge the write strobes
  logic [31:0] strobe_mask;
  logic [1:0]  control_merged;
  logic [2:0]  irq_enable_merged;
  logic [31:0] offset_freq_merged;
  logic [14:0] term_shift_merged;
  logic [14:0] lms_shift_merged;
  logic [9:0]  coupling_index_merged;
  logic [1:0]  coupling_term_merged;
  logic [TERMS-1:0] term_off_merged;
  logic [TERMS-1:0] lms_hold_merged;

  assign strobe_mask = {{8{write_strobes[3]}}, {8{write_strobes[2]}}, {8{write_strobes[1]}}, {8{write_strobes[0]}}};
  assign control_merged = (control & ~strobe_mask[1:0]) | (write_data[1:0] & strobe_mask[1:0]);
  assign irq_enable_merged = (irq_enable & ~strobe_mask[2:0]) | (write_data[2:0] & strobe_mask[2:0]);
  assign offset_freq_merged = (offset_freq & ~strobe_mask) | (write_data & strobe_mask);
  assign term_shift_merged = (term_shift_field & ~strobe_mask[14:0]) | (write_data[14:0] & strobe_mask[14:0]);
  assign lms_shift_merged = (lms_shift_field & ~strobe_mask[14:0]) | (write_data[14:0] & strobe_mask[14:0]);
  assign coupling_index_merged = (coupling_index & ~strobe_mask[9:0]) | (write_data[9:0] & strobe_mask[9:0]);
  assign coupling_term_merged = (coupling_term & ~strobe_mask[17:16]) | (write_data[17:16] & strobe_mask[17:16]);
  assign term_off_merged = (term_off & ~strobe_mask[TERMS-1:0]) | (write_data[TERMS-1:0] & strobe_mask[TERMS-1:0]);
  assign lms_hold_merged = (lms_hold & ~strobe_mask[TERMS-1:0]) | (write_data[TERMS-1:0] & strobe_mask[TERMS-1:0]);

  // Read-write registers
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      control <= '0;
      irq_enable <= '0;
      offset_freq <= '0;
      term_shift_field <= TERM_SHIFT_DEFAULT;
      lms_shift_field <= LMS_SHIFT_DEFAULT;
      term_off <= '0;
      lms_hold <= '0;
      coupling_index <= '0;
      coupling_term <= '0;
    end else if (write_register) begin
      case (write_address)
        ADDRESS_CONTROL: control <= control_merged;
        ADDRESS_IRQ_ENABLE: irq_enable <= irq_enable_merged;
        ADDRESS_OFFSET_FREQ: offset_freq <= offset_freq_merged;
        ADDRESS_TERM_SHIFT: term_shift_field <= term_shift_merged;
        ADDRESS_LMS_SHIFT: lms_shift_field <= lms_shift_merged;
        ADDRESS_TERM_OFF: term_off <= term_off_merged;
        ADDRESS_LMS_HOLD: lms_hold <= lms_hold_merged;
        ADDRESS_COUPLING_INDEX: begin
          coupling_index <= coupling_index_merged;
          coupling_term <= coupling_term_merged;
        end
        default: begin
        end
      endcase
    end
  end

  // Counter change detection
  logic        counts_sampled;
  logic [15:0] uncancelled_previous;
  logic [15:0] lost_previous;
  logic [15:0] dropped_previous;
  logic [2:0]  count_changed;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;

  assign count_changed[0] = counts_sampled & (uncancelled_count != uncancelled_previous);
  assign count_changed[1] = counts_sampled & (lost_count != lost_previous);
  assign count_changed[2] = counts_sampled & (dropped_count != dropped_previous);

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      counts_sampled <= 1'b0;
      uncancelled_previous <= '0;
      lost_previous <= '0;
      dropped_previous <= '0;
    end else begin
      counts_sampled <= 1'b1;
      uncancelled_previous <= uncancelled_count;
      lost_previous <= lost_count;
      dropped_previous <= dropped_count;
    end
  end

  // Interrupt status and line
  always_comb begin
    irq_clear = '0;
    irq_enable_next = irq_enable;
    if (write_register && write_address == ADDRESS_IRQ_STATUS && write_strobes[0]) begin
      irq_clear = write_data[2:0];
    end
    if (write_register && write_address == ADDRESS_IRQ_ENABLE) begin
      irq_enable_next = irq_enable_merged;
    end
  end

  // A change in the cycle of a clear leaves its bit set, so no event is lost
  assign irq_status_next = (irq_status & ~irq_clear) | count_changed;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Coupling handshake
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      coupling_state <= COUPLING_IDLE;
      coupling_for_write <= 1'b0;
      cpl_req <= 1'b0;
      cpl_write <= 1'b0;
      cpl_term <= '0;
      cpl_index <= '0;
      cpl_wdata <= '0;
    end else begin
      if (coupling_state == COUPLING_IDLE) begin
        if (write_start || read_start) begin
          coupling_for_write <= write_start;
          cpl_req <= 1'b1;
          cpl_write <= write_start;
          cpl_term <= coupling_term;
          cpl_index <= coupling_index;
          cpl_wdata <= write_data;
          coupling_state <= COUPLING_REQUEST;
        end
      end else if (coupling_state == COUPLING_REQUEST) begin
        if (coupling_finish) begin
          cpl_req <= 1'b0;
          coupling_state <= COUPLING_RELEASE;
        end
      end else if (!cpl_ack) begin
        coupling_state <= COUPLING_IDLE;
      end
    end
  end

  // Refuse coupling accesses after an AXI reset until the banks hold no old
  // entry, so that an old answer can never complete a new read
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      coupling_blocked <= 1'b1;
    end else if (!coupling_pending) begin
      coupling_blocked <= 1'b0;
    end
  end

endmodule
