// Transform delay line

module fft_delay #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        core_rst_n,
  // Lines in flip-flops have no macro to hold off
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        advance,
  input  logic [31:0] push_data,
  output logic [31:0] pop_data
);

  // Pick the storage by depth
  if (DEPTH == 512) begin : paired_512
    fft_delay_paired #(
      .ADDRESS_WIDTH (8)
    ) u_line (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .advance    (advance),
      .push_data  (push_data),
      .pop_data   (pop_data)
    );
  end else if (DEPTH == 256) begin : paired_256
    fft_delay_paired #(
      .ADDRESS_WIDTH (7)
    ) u_line (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .advance    (advance),
      .push_data  (push_data),
      .pop_data   (pop_data)
    );
  end else if (DEPTH == 128) begin : paired_128
    fft_delay_paired #(
      .ADDRESS_WIDTH (6)
    ) u_line (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .advance    (advance),
      .push_data  (push_data),
      .pop_data   (pop_data)
    );
  end else if (DEPTH == 64) begin : single_64
    fft_delay_single u_line (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .advance    (advance),
      .push_data  (push_data),
      .pop_data   (pop_data)
    );
  end else begin : flops
    fft_delay_flops #(
      .DEPTH (DEPTH)
    ) u_line (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .advance    (advance),
      .push_data  (push_data),
      .pop_data   (pop_data)
    );
  end

endmodule
