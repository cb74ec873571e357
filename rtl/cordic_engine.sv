// Serial CORDIC rotation engine

module cordic_engine #(
  parameter int TAG_WIDTH = 17
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 start,
  input  logic [17:0]          start_x,
  input  logic [17:0]          start_y,
  input  logic [31:0]          start_z,
  input  logic [TAG_WIDTH-1:0] start_tag,
  output logic                 done,
  output logic [17:0]          x,
  output logic [17:0]          y,
  output logic [TAG_WIDTH-1:0] tag
);

  localparam logic [3:0] LAST_ITERATION = 4'd13;

  logic        busy;
  logic [3:0]  iteration;
  logic [31:0] z;
  logic [31:0] angle;
  logic [17:0] shifted_x;
  logic [17:0] shifted_y;
  logic [17:0] first_x;
  logic [17:0] first_y;
  logic [31:0] first_z;

  // Arctangent table in 2^-32 turns
  always_comb begin
    case (iteration)
      4'd1:    angle = 32'd316933406;
      4'd2:    angle = 32'd167458907;
      4'd3:    angle = 32'd85004756;
      4'd4:    angle = 32'd42667331;
      4'd5:    angle = 32'd21354465;
      4'd6:    angle = 32'd10679838;
      4'd7:    angle = 32'd5340245;
      4'd8:    angle = 32'd2670163;
      4'd9:    angle = 32'd1335087;
      4'd10:   angle = 32'd667544;
      4'd11:   angle = 32'd333772;
      4'd12:   angle = 32'd166886;
      4'd13:   angle = 32'd83443;
      default: angle = 32'd536870912;
    endcase
  end

  // Iteration 0 is applied while loading, so that a new start can follow the last iteration at once
  always_comb begin
    if (!start_z[31]) begin
      first_x = start_x - start_y;
      first_y = start_y + start_x;
      first_z = start_z - 32'd536870912;
    end else begin
      first_x = start_x + start_y;
      first_y = start_y - start_x;
      first_z = start_z + 32'd536870912;
    end
  end

  assign shifted_x = $signed(x) >>> iteration;
  assign shifted_y = $signed(y) >>> iteration;

  // Iterations 1 to 13
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      iteration <= 4'd0;
      x <= '0;
      y <= '0;
      z <= '0;
      tag <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      iteration <= 4'd1;
      x <= first_x;
      y <= first_y;
      z <= first_z;
      tag <= start_tag;
    end else if (busy) begin
      if (!z[31]) begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        z <= z - angle;
      end else begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        z <= z + angle;
      end
      iteration <= iteration + 4'd1;
      busy <= iteration != LAST_ITERATION;
      done <= iteration == LAST_ITERATION;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
