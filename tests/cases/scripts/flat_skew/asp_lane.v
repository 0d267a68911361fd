// Lane with one input and one output port register
module asp_lane (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  wire clock_root;
  wire in_data_q;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_root));
  DFFHQNx1_ASAP7_75t_L in_data_reg (.CLK(clock_root), .D(in_data), .QN(in_data_q));
  DFFHQNx1_ASAP7_75t_L out_data_reg (.CLK(clock_root), .D(in_data_q), .QN(out_data));
endmodule
