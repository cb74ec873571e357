// Transposed tap in carry-save form

module spt_tap #(
  parameter int WIDTH   = 30,
  parameter bit SINGLE  = 1'b0,
  parameter int DEFICIT = 0
) (
  input  logic [WIDTH-1:0] in_sum,
  input  logic [WIDTH-1:0] in_carry,
  input  logic [WIDTH-1:0] product_sum,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WIDTH-1:0] product_carry,
  // verilator lint_on UNUSEDSIGNAL
  output logic [WIDTH-1:0] out_sum,
  output logic [WIDTH-1:0] out_carry
);

  logic [WIDTH-1:0] middle_sum;
  logic [WIDTH-1:0] middle_carry;

  // The free carry inputs take the +1 of each negated term that the product left out
  carry_save_adder #(
    .WIDTH (WIDTH)
  ) u_first (
    .a        (in_sum),
    .b        (in_carry),
    .c        (product_sum),
    .carry_in (DEFICIT >= 1),
    .sum      (middle_sum),
    .carry    (middle_carry)
  );

  if (SINGLE) begin : g_single
    assign out_sum = middle_sum;
    assign out_carry = middle_carry;
  end else begin : g_pair
    carry_save_adder #(
      .WIDTH (WIDTH)
    ) u_second (
      .a        (middle_sum),
      .b        (middle_carry),
      .c        (product_carry),
      .carry_in (DEFICIT >= 2),
      .sum      (out_sum),
      .carry    (out_carry)
    );
  end

endmodule
