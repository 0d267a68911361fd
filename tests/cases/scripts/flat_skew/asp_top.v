// Four lanes, the clock of lane 2 about 200 ps late
module asp_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output [3:0] data_out;

  wire clock_tree;
  wire tie_low;
  wire tie_high;
  wire clock_late;
  wire [9:0] clock_delay;
  wire data_in_q;
  wire lane_in_q;
  wire lane_in;
  wire [12:0] data_delay;
  wire [3:0] lane_out;
  wire [3:0] lane_out_buffered;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_tree));

  // Eleven buffers delay the clock of lane 2 alone.
  BUFx2_ASAP7_75t_L clock_delay_0 (.A(clock_tree), .Y(clock_delay[0]));
  BUFx2_ASAP7_75t_L clock_delay_1 (.A(clock_delay[0]), .Y(clock_delay[1]));
  BUFx2_ASAP7_75t_L clock_delay_2 (.A(clock_delay[1]), .Y(clock_delay[2]));
  BUFx2_ASAP7_75t_L clock_delay_3 (.A(clock_delay[2]), .Y(clock_delay[3]));
  BUFx2_ASAP7_75t_L clock_delay_4 (.A(clock_delay[3]), .Y(clock_delay[4]));
  BUFx2_ASAP7_75t_L clock_delay_5 (.A(clock_delay[4]), .Y(clock_delay[5]));
  BUFx2_ASAP7_75t_L clock_delay_6 (.A(clock_delay[5]), .Y(clock_delay[6]));
  BUFx2_ASAP7_75t_L clock_delay_7 (.A(clock_delay[6]), .Y(clock_delay[7]));
  BUFx2_ASAP7_75t_L clock_delay_8 (.A(clock_delay[7]), .Y(clock_delay[8]));
  BUFx2_ASAP7_75t_L clock_delay_9 (.A(clock_delay[8]), .Y(clock_delay[9]));
  BUFx2_ASAP7_75t_L clock_delay_10 (.A(clock_delay[9]), .Y(clock_late));

  DFFHQNx1_ASAP7_75t_L data_in_reg (.CLK(clock_tree), .D(data_in), .QN(data_in_q));
  DFFHQNx1_ASAP7_75t_L lane_in_reg (.CLK(clock_tree), .D(data_in_q), .QN(lane_in_q));

  // Buffers on the shared lane input keep hold met at the late lane, so that only the skew fails.
  BUFx2_ASAP7_75t_L data_delay_0 (.A(lane_in_q), .Y(data_delay[0]));
  BUFx2_ASAP7_75t_L data_delay_1 (.A(data_delay[0]), .Y(data_delay[1]));
  BUFx2_ASAP7_75t_L data_delay_2 (.A(data_delay[1]), .Y(data_delay[2]));
  BUFx2_ASAP7_75t_L data_delay_3 (.A(data_delay[2]), .Y(data_delay[3]));
  BUFx2_ASAP7_75t_L data_delay_4 (.A(data_delay[3]), .Y(data_delay[4]));
  BUFx2_ASAP7_75t_L data_delay_5 (.A(data_delay[4]), .Y(data_delay[5]));
  BUFx2_ASAP7_75t_L data_delay_6 (.A(data_delay[5]), .Y(data_delay[6]));
  BUFx2_ASAP7_75t_L data_delay_7 (.A(data_delay[6]), .Y(data_delay[7]));
  BUFx2_ASAP7_75t_L data_delay_8 (.A(data_delay[7]), .Y(data_delay[8]));
  BUFx2_ASAP7_75t_L data_delay_9 (.A(data_delay[8]), .Y(data_delay[9]));
  BUFx2_ASAP7_75t_L data_delay_10 (.A(data_delay[9]), .Y(data_delay[10]));
  BUFx2_ASAP7_75t_L data_delay_11 (.A(data_delay[10]), .Y(data_delay[11]));
  BUFx2_ASAP7_75t_L data_delay_12 (.A(data_delay[11]), .Y(data_delay[12]));
  BUFx2_ASAP7_75t_L data_delay_13 (.A(data_delay[12]), .Y(lane_in));

  // Number the lanes on row_index and leave out_first unread
  TIELOx1_ASAP7_75t_L tie_low_cell (.L(tie_low));
  TIEHIx1_ASAP7_75t_L tie_high_cell (.H(tie_high));
  asp_lane \lane[0].u_lane  (.clk(clock_tree), .in_data(lane_in), .row_index({tie_low, tie_low}),
    .out_data(lane_out[0]), .out_first());
  asp_lane \lane[1].u_lane  (.clk(clock_tree), .in_data(lane_in), .row_index({tie_low, tie_high}),
    .out_data(lane_out[1]), .out_first());
  asp_lane \lane[2].u_lane  (.clk(clock_late), .in_data(lane_in), .row_index({tie_high, tie_low}),
    .out_data(lane_out[2]), .out_first());
  asp_lane \lane[3].u_lane  (.clk(clock_tree), .in_data(lane_in), .row_index({tie_high, tie_high}),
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
