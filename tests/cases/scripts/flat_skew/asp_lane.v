// Lane with one input and one output port register
module asp_lane (clk, in_data, row_index, out_data, out_first);
  input clk;
  input in_data;
  input [1:0] row_index;
  output out_data;
  output out_first;

  wire clock_root;
  wire in_data_q;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_root));
  DFFHQNx1_ASAP7_75t_L in_data_reg (.CLK(clock_root), .D(in_data), .QN(in_data_q));
  DFFHQNx1_ASAP7_75t_L out_data_reg (.CLK(clock_root), .D(in_data_q), .QN(out_data));

  // Drive out_first without a register and leave row_index unread
  // A register here would move the mean clock arrival that the skew is measured from.
  BUFx2_ASAP7_75t_L out_first_buffer (.A(in_data_q), .Y(out_first));
endmodule
