// Four lanes, their inverse input tied low
module asp_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output [3:0] data_out;

  wire clock_tree;
  wire tie_low;
  wire tie_high;
  wire data_in_q;
  wire lane_in_q;
  wire lane_in;
  wire [3:0] lane_out;
  wire [3:0] lane_out_buffered;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_tree));

  DFFHQNx1_ASAP7_75t_L data_in_reg (.CLK(clock_tree), .D(data_in), .QN(data_in_q));
  DFFHQNx1_ASAP7_75t_L lane_in_reg (.CLK(clock_tree), .D(data_in_q), .QN(lane_in_q));
  BUFx2_ASAP7_75t_L lane_in_buffer (.A(lane_in_q), .Y(lane_in));

  // Number the lanes on row_index, tie inverse low and leave out_first unread
  TIELOx1_ASAP7_75t_L tie_low_cell (.L(tie_low));
  TIEHIx1_ASAP7_75t_L tie_high_cell (.H(tie_high));
  asp_lane \lane[0].u_lane  (.clk(clock_tree), .in_data(lane_in), .inverse(tie_low), .row_index({tie_low, tie_low}),
    .out_data(lane_out[0]), .out_first());
  asp_lane \lane[1].u_lane  (.clk(clock_tree), .in_data(lane_in), .inverse(tie_low), .row_index({tie_low, tie_high}),
    .out_data(lane_out[1]), .out_first());
  asp_lane \lane[2].u_lane  (.clk(clock_tree), .in_data(lane_in), .inverse(tie_low), .row_index({tie_high, tie_low}),
    .out_data(lane_out[2]), .out_first());
  asp_lane \lane[3].u_lane  (.clk(clock_tree), .in_data(lane_in), .inverse(tie_low), .row_index({tie_high, tie_high}),
    .out_data(lane_out[3]), .out_first());

  BUFx2_ASAP7_75t_L lane_out_buffer_0 (.A(lane_out[0]), .Y(lane_out_buffered[0]));
  BUFx2_ASAP7_75t_L lane_out_buffer_1 (.A(lane_out[1]), .Y(lane_out_buffered[1]));
  BUFx2_ASAP7_75t_L lane_out_buffer_2 (.A(lane_out[2]), .Y(lane_out_buffered[2]));
  BUFx2_ASAP7_75t_L lane_out_buffer_3 (.A(lane_out[3]), .Y(lane_out_buffered[3]));

  DFFHQNx1_ASAP7_75t_L lane_out_reg_0 (.CLK(clock_tree), .D(lane_out_buffered[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L lane_out_reg_1 (.CLK(clock_tree), .D(lane_out_buffered[1]), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_L lane_out_reg_2 (.CLK(clock_tree), .D(lane_out_buffered[2]), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_L lane_out_reg_3 (.CLK(clock_tree), .D(lane_out_buffered[3]), .QN(data_out[3]));
endmodule
