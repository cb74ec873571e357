// Two short scan chains, a spare flop with its scan input untied

module scan_fixture(clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire gated_clk;
  wire q0, q1, q2, q3, q4;
  wire link0, link1, link2;
  wire enable0, enable1;
  wire spare_0_low, spare_0_high;

  BUFx2_ASAP7_75t_R enable_buffer0 (.A(scan_en), .Y(enable0));
  BUFx2_ASAP7_75t_R enable_buffer1 (.A(enable0), .Y(enable1));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(data_in), .SE(enable0), .SI(scan_in[0]), .QN(q0));
  INVx1_ASAP7_75t_R link_inverter (.A(q0), .Y(link0));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(clk), .D(q0), .SE(enable0), .SI(link0), .QN(q1));
  BUFx2_ASAP7_75t_R out_buffer0 (.A(q1), .Y(scan_out[0]));

  BUFx2_ASAP7_75t_SL in_buffer1 (.A(scan_in[1]), .Y(link1));
  SDFHx2_ASAP7_75t_R flop2 (.CLK(gated_clk), .D(q1), .SE(enable1), .SI(link1), .QN(q2));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(gated_clk), .D(q4), .SE(enable1), .SI(q2), .QN(q3));
  HB1xp67_ASAP7_75t_R hold_buffer (.A(q3), .Y(link2));
  SDFHx1_ASAP7_75t_R flop4 (.CLK(clk), .D(q3), .SE(enable1), .SI(link2), .QN(q4));
  INVx1_ASAP7_75t_R data_inverter (.A(q4), .Y(data_out));

  TIELOx1_ASAP7_75t_R spare_0_tie_low (.L(spare_0_low));
  TIEHIx1_ASAP7_75t_R spare_0_tie_high (.H(spare_0_high));
  SDFHx1_ASAP7_75t_R spare_0_flop (.CLK(spare_0_low), .D(spare_0_low), .SE(spare_0_low), .SI(q0), .QN());
  NAND2x1_ASAP7_75t_R spare_0_nand_0 (.A(spare_0_high), .B(spare_0_high), .Y());
  assign scan_out[1] = q4;
endmodule
