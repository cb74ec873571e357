// Signed-power-of-two product in carry-save form

module spt_product #(
  parameter int          WIDTH    = 30,
  parameter int          COUNT    = 3,
  parameter logic [2:0]  NEGATIVE = 3'b000,
  parameter logic [14:0] POWER    = 15'd0
) (
  input  logic [18:0]      sample,
  output logic [WIDTH-1:0] product_sum,
  output logic [WIDTH-1:0] product_carry
);

  logic [WIDTH-1:0] extended;
  logic [WIDTH-1:0] operand [3];

  assign extended = {{(WIDTH-19){sample[18]}}, sample};

  // A negated term enters as its complement; its +1 is added here or by the taps
  for (genvar term = 0; term < 3; term++) begin : g_term
    logic [WIDTH-1:0] shifted;

    assign shifted = extended << POWER[5*term +: 5];
    assign operand[term] = NEGATIVE[term] ? ~shifted : shifted;
  end

  if (COUNT == 3) begin : g_three
    carry_save_adder #(
      .WIDTH (WIDTH)
    ) u_row (
      .a        (operand[0]),
      .b        (operand[1]),
      .c        (operand[2]),
      .carry_in (NEGATIVE[0]),
      .sum      (product_sum),
      .carry    (product_carry)
    );
  end else if (COUNT == 2) begin : g_two
    assign product_sum = operand[0];
    assign product_carry = operand[1];
  end else begin : g_one
    assign product_sum = operand[0];
    assign product_carry = '0;
  end

endmodule
