// SLVT share above the limit
module slvt_leaf (a, b, y);
  input a;
  input b;
  output y;
  wire n;
  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_L u_inv (.A(n), .Y(y));
endmodule

module slvt_over (clk, a, b, y);
  input clk;
  input a;
  input b;
  output [1:0] y;
  wire [1:0] d;
  wire [255:0] unused;
  slvt_leaf u_leaf0 (.a(a), .b(b), .y(d[0]));
  slvt_leaf u_leaf1 (.a(b), .b(a), .y(d[1]));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(d[0]), .QN(y[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(d[1]), .QN(y[1]));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram7_64x256 u_memory (.clk(clk), .rd_out(unused));
endmodule
