// Lane with registers at its ports
module asp_lane (clk, in_data, inverse, row_index, out_data, out_first);
  input clk;
  input in_data;
  input inverse;
  input [1:0] row_index;
  output out_data;
  output out_first;

  wire clock_root;
  wire in_data_q;
  wire inverse_q;
  wire [1:0] row_index_q;
  wire first_next;
  wire out_mixed;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_root));

  // Register the inputs
  DFFHQNx1_ASAP7_75t_L in_data_reg (.CLK(clock_root), .D(in_data), .QN(in_data_q));
  DFFHQNx1_ASAP7_75t_L inverse_reg (.CLK(clock_root), .D(inverse), .QN(inverse_q));
  DFFHQNx1_ASAP7_75t_L row_index_reg_0 (.CLK(clock_root), .D(row_index[0]), .QN(row_index_q[0]));
  DFFHQNx1_ASAP7_75t_L row_index_reg_1 (.CLK(clock_root), .D(row_index[1]), .QN(row_index_q[1]));

  // Register the outputs
  XOR2xp5_ASAP7_75t_L out_mix (.A(in_data_q), .B(inverse_q), .Y(out_mixed));
  DFFHQNx1_ASAP7_75t_L out_data_reg (.CLK(clock_root), .D(out_mixed), .QN(out_data));
  AND2x2_ASAP7_75t_L first_gate (.A(row_index_q[0]), .B(row_index_q[1]), .Y(first_next));
  DFFHQNx1_ASAP7_75t_L out_first_reg (.CLK(clock_root), .D(first_next), .QN(out_first));
endmodule
