// Scan chains with faults
module scan_break (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire zero;
  wire se;
  wire gated;
  wire stopped;
  wire [3:0] head;
  wire a1;
  wire a2;
  wire a2_bar;
  wire b1;
  wire b2;
  wire c1;
  wire c2;
  wire d1;
  wire d2;
  wire d_loose;

  TIELOx1_ASAP7_75t_L u_tie (.L(zero));
  BUFx2_ASAP7_75t_L u_se (.A(scan_en), .Y(se));
  BUFx2_ASAP7_75t_L u_in0 (.A(scan_in[0]), .Y(head[0]));
  BUFx2_ASAP7_75t_L u_in1 (.A(scan_in[1]), .Y(head[1]));
  BUFx2_ASAP7_75t_L u_in2 (.A(scan_in[2]), .Y(head[2]));
  BUFx2_ASAP7_75t_L u_in3 (.A(scan_in[3]), .Y(head[3]));

  // intact, through a clock gate held open by scan_en and an inverter
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(zero), .SE(se), .GCLK(gated));
  SDFHx1_ASAP7_75t_L u_a1 (.CLK(clk), .D(d), .SE(se), .SI(head[0]), .QN(a1));
  SDFHx1_ASAP7_75t_L u_a2 (.CLK(gated), .D(a1), .SE(se), .SI(a1), .QN(a2));
  INVx1_ASAP7_75t_L u_a2_bar (.A(a2), .Y(a2_bar));
  SDFHx1_ASAP7_75t_L u_a3 (.CLK(clk), .D(d), .SE(se), .SI(a2_bar), .QN(scan_out[0]));

  // fault: scan enable of the middle flop tied low
  SDFHx1_ASAP7_75t_L u_b1 (.CLK(clk), .D(d), .SE(se), .SI(head[1]), .QN(b1));
  SDFHx1_ASAP7_75t_L u_b2 (.CLK(clk), .D(zero), .SE(zero), .SI(b1), .QN(b2));
  SDFHx1_ASAP7_75t_L u_b3 (.CLK(clk), .D(d), .SE(se), .SI(b2), .QN(scan_out[1]));

  // fault: clock gate of the middle flop without scan enable
  ICGx1_ASAP7_75t_R u_stop (.CLK(clk), .ENA(zero), .SE(zero), .GCLK(stopped));
  SDFHx1_ASAP7_75t_L u_c1 (.CLK(clk), .D(d), .SE(se), .SI(head[2]), .QN(c1));
  SDFHx1_ASAP7_75t_L u_c2 (.CLK(stopped), .D(c1), .SE(se), .SI(c1), .QN(c2));
  SDFHx1_ASAP7_75t_L u_c3 (.CLK(clk), .D(d), .SE(se), .SI(c2), .QN(scan_out[2]));

  // fault: scan input of the middle flop left open
  SDFHx1_ASAP7_75t_L u_d1 (.CLK(clk), .D(d), .SE(se), .SI(head[3]), .QN(d1));
  SDFHx1_ASAP7_75t_L u_d2 (.CLK(clk), .D(d1), .SE(se), .SI(d_loose), .QN(d2));
  SDFHx1_ASAP7_75t_L u_d3 (.CLK(clk), .D(d), .SE(se), .SI(d2), .QN(scan_out[3]));
endmodule
