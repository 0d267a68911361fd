// FFT lane partition
module asp_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic [31:0] in_data,
  input  logic [9:0] row_index,
  output logic out_valid,
  output logic out_first,
  output logic [31:0] out_data,
  input  logic inverse,
  input  logic rotate,
  input  logic [2:0] scale,
  input  logic [15:0] frac_a,
  input  logic [31:0] coef_b,
  input  logic [33:0] coef_c,
  input  logic [9:0] k_limit,
  input  logic scan_en,
  // The flow stitches the scan chains to scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic [1:0] spare_in,
  output logic [1:0] spare_out
);

  // Port registers
  logic reset_n_q;
  logic in_valid_q;
  logic in_first_q;
  logic [31:0] in_data_q;
  logic [9:0] row_index_q;
  logic inverse_q;
  logic rotate_q;
  logic [2:0] scale_q;
  logic [15:0] frac_a_q;
  logic [31:0] coef_b_q;
  logic [33:0] coef_c_q;
  logic [9:0] k_limit_q;
  logic out_valid_q;
  logic out_first_q;
  logic [31:0] out_data_q;

  // The spare input flops wait for the respin to use them.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [1:0] spare_in_q;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic [1:0] spare_out_q;
  logic [1:0] spare_low;

  // Static control copies
  logic [12:0] inverse_station;
  logic [9:0] inverse_stage;
  logic [8:0] inverse_rotator;
  logic inverse_output;
  logic rotate_bin;
  logic [2:0] scale_forward;
  logic [2:0] scale_inverse;
  logic [15:0] frac_a_phase;
  logic [31:0] coef_b_phase;
  logic [33:0] coef_c_phase;
  logic [9:0] k_limit_phase;

  // Step control
  localparam int PHASE_DELAY = 41;

  logic advance;
  logic step;
  logic step_clk;
  logic [8:0] step_count;

  // Input register and row positions
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic [9:0] input_position;
  logic input_valid;
  logic [9:0] row_current;
  logic [9:0] row_phase;

  // Stations
  logic [9:0] stage_position [10];
  logic stage_valid [10];
  logic [9:0] output_position;
  logic output_valid;

  // The rotators and the phase generator use positions only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] twiddle3_position;
  logic twiddle3_valid;
  logic [9:0] twiddle7_position;
  logic twiddle7_valid;
  logic [9:0] phase_position;
  logic phase_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] butterfly_next;
  logic [9:0] butterfly_ahead;
  logic [9:0] butterfly;

  // Butterfly outputs
  logic signed [15:0] stage0_i;
  logic signed [15:0] stage0_q;
  logic signed [15:0] stage1_i;
  logic signed [15:0] stage1_q;
  logic signed [15:0] stage2_i;
  logic signed [15:0] stage2_q;
  logic signed [22:0] stage3_i;
  logic signed [22:0] stage3_q;
  logic signed [21:0] stage4_i;
  logic signed [21:0] stage4_q;
  logic signed [20:0] stage5_i;
  logic signed [20:0] stage5_q;
  logic signed [19:0] stage6_i;
  logic signed [19:0] stage6_q;
  logic signed [20:0] stage7_i;
  logic signed [20:0] stage7_q;
  logic signed [21:0] stage8_i;
  logic signed [21:0] stage8_q;
  logic signed [22:0] stage9_i;
  logic signed [22:0] stage9_q;

  // Rotator outputs
  logic signed [15:0] rotate0_i;
  logic signed [15:0] rotate0_q;
  logic signed [15:0] rotate1_i;
  logic signed [15:0] rotate1_q;
  logic signed [15:0] rotate2_i;
  logic signed [15:0] rotate2_q;
  logic signed [21:0] rotate3_i;
  logic signed [21:0] rotate3_q;
  logic signed [20:0] rotate4_i;
  logic signed [20:0] rotate4_q;
  logic signed [19:0] rotate5_i;
  logic signed [19:0] rotate5_q;
  logic signed [19:0] rotate6_i;
  logic signed [19:0] rotate6_q;
  logic signed [20:0] rotate7_i;
  logic signed [20:0] rotate7_q;
  logic signed [21:0] rotate8_i;
  logic signed [21:0] rotate8_q;

  // Narrowing and output
  logic signed [15:0] narrow_forward_i;
  logic signed [15:0] narrow_forward_q;
  logic signed [15:0] forward_result_i;
  logic signed [15:0] forward_result_q;
  logic signed [15:0] inverse_narrow_i;
  logic signed [15:0] inverse_narrow_q;
  logic inverse_saturated_i;
  logic inverse_saturated_q;
  logic signed [15:0] narrow_inverse_i;
  logic signed [15:0] narrow_inverse_q;
  logic signed [15:0] phase_cosine;
  logic signed [15:0] phase_sine;
  logic phase_outside;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;

  // The saturation event drives nothing until the respin adds its sticky flag.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic sat_event;
  /* verilator lint_on UNUSEDSIGNAL */

  // register every port beside its pin
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    in_valid_q <= in_valid;
    in_first_q <= in_first;
    in_data_q <= in_data;
    row_index_q <= row_index;
    inverse_q <= inverse;
    rotate_q <= rotate;
    scale_q <= scale;
    frac_a_q <= frac_a;
    coef_b_q <= coef_b;
    coef_c_q <= coef_c;
    k_limit_q <= k_limit;
    spare_in_q <= spare_in;
    spare_out_q <= spare_low;
  end

  // The spare output flops take their D from tie cells, which the respin reconnects.
  asp_tie_lo u_spare_low0 (
    .low(spare_low[0])
  );

  asp_tie_lo u_spare_low1 (
    .low(spare_low[1])
  );

  assign spare_out = spare_out_q;

  // Give every unit that reads a static control its own copy, one cycle after the port
  // register. The copies carry keep, because synthesis would otherwise merge them back into
  // one flip-flop with a long fanout tree. The controls are stable 8 cycles before a pass
  // starts, so the extra cycle changes nothing.
  for (genvar n = 0; n < 13; n++) begin : g_inverse_station
    (* keep *) always_ff @(posedge clk) begin
      inverse_station[n] <= inverse_q;
    end
  end

  for (genvar n = 0; n < 10; n++) begin : g_inverse_stage
    (* keep *) always_ff @(posedge clk) begin
      inverse_stage[n] <= inverse_q;
    end
  end

  for (genvar n = 0; n < 9; n++) begin : g_inverse_rotator
    (* keep *) always_ff @(posedge clk) begin
      inverse_rotator[n] <= inverse_q;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    inverse_output <= inverse_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    scale_forward <= scale_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    scale_inverse <= scale_q;
  end

  // copy the constants beside their units
  always_ff @(posedge clk) begin
    rotate_bin <= rotate_q;
    frac_a_phase <= frac_a_q;
    coef_b_phase <= coef_b_q;
    coef_c_phase <= coef_c_q;
    k_limit_phase <= k_limit_q;
  end

  // The flow stitches the scan chains.
  assign scan_out = 4'b0000;

  // The pipeline clock runs in every step and throughout reset, so that the position
  // registers clear.
  assign step = in_valid_q && reset_n_q;
  assign advance = in_valid_q || !reset_n_q;

  asp_icg u_step_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  // count steps for the delay-line addresses
  always_ff @(posedge step_clk) begin
    if (!reset_n_q) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 9'd1;
    end
  end

  // take the sample and its position
  always_ff @(posedge step_clk) begin
    input_i <= in_data_q[31:16];
    input_q <= in_data_q[15:0];
  end

  always_ff @(posedge step_clk) begin
    if (!reset_n_q) begin
      input_position <= '0;
      input_valid <= 1'b0;
    end else if (in_first_q) begin
      input_position <= '0;
      input_valid <= 1'b1;
    end else begin
      input_position <= input_position + 10'd1;
      input_valid <= input_valid && input_position != 10'd1023;
    end
  end

  // Hold the row index of the newest row. Rows start at least 1024 steps apart, and the
  // phase station starts the row 1012 steps after its first sample, so it takes the index
  // from here before the next row arrives.
  always_ff @(posedge step_clk) begin
    if (in_first_q) begin
      row_current <= row_index_q;
    end
  end

  always_ff @(posedge step_clk) begin
    if (stage_position[4] == 10'(PHASE_DELAY - 1)) begin
      row_phase <= row_current;
    end
  end

  // The stations of the butterfly inputs run two steps ahead of the samples.
  asp_lane_station #(
    .FORWARD_DELAY(1),
    .INVERSE_DELAY(258)
  ) u_station0 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[0]),
    .forward_position(input_position),
    .forward_valid   (input_valid),
    .inverse_position(stage_position[1]),
    .inverse_valid   (stage_valid[1]),
    .position        (stage_position[0]),
    .valid           (stage_valid[0])
  );

  asp_lane_station #(
    .FORWARD_DELAY(512),
    .INVERSE_DELAY(132)
  ) u_station1 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[1]),
    .forward_position(input_position),
    .forward_valid   (input_valid),
    .inverse_position(stage_position[2]),
    .inverse_valid   (stage_valid[2]),
    .position        (stage_position[1]),
    .valid           (stage_valid[1])
  );

  asp_lane_station #(
    .FORWARD_DELAY(260),
    .INVERSE_DELAY(67)
  ) u_station2 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[2]),
    .forward_position(stage_position[1]),
    .forward_valid   (stage_valid[1]),
    .inverse_position(stage_position[3]),
    .inverse_valid   (stage_valid[3]),
    .position        (stage_position[2]),
    .valid           (stage_valid[2])
  );

  asp_lane_station #(
    .FORWARD_DELAY(130),
    .INVERSE_DELAY(37)
  ) u_station3 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[3]),
    .forward_position(stage_position[2]),
    .forward_valid   (stage_valid[2]),
    .inverse_position(stage_position[4]),
    .inverse_valid   (stage_valid[4]),
    .position        (stage_position[3]),
    .valid           (stage_valid[3])
  );

  asp_lane_station #(
    .FORWARD_DELAY(69),
    .INVERSE_DELAY(18)
  ) u_station4 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[4]),
    .forward_position(stage_position[3]),
    .forward_valid   (stage_valid[3]),
    .inverse_position(stage_position[5]),
    .inverse_valid   (stage_valid[5]),
    .position        (stage_position[4]),
    .valid           (stage_valid[4])
  );

  asp_lane_station #(
    .FORWARD_DELAY(34),
    .INVERSE_DELAY(12)
  ) u_station5 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[5]),
    .forward_position(stage_position[4]),
    .forward_valid   (stage_valid[4]),
    .inverse_position(stage_position[6]),
    .inverse_valid   (stage_valid[6]),
    .position        (stage_position[5]),
    .valid           (stage_valid[5])
  );

  asp_lane_station #(
    .FORWARD_DELAY(20),
    .INVERSE_DELAY(6)
  ) u_station6 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[6]),
    .forward_position(stage_position[5]),
    .forward_valid   (stage_valid[5]),
    .inverse_position(stage_position[7]),
    .inverse_valid   (stage_valid[7]),
    .position        (stage_position[6]),
    .valid           (stage_valid[6])
  );

  asp_lane_station #(
    .FORWARD_DELAY(10),
    .INVERSE_DELAY(7)
  ) u_station7 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[7]),
    .forward_position(stage_position[6]),
    .forward_valid   (stage_valid[6]),
    .inverse_position(stage_position[8]),
    .inverse_valid   (stage_valid[8]),
    .position        (stage_position[7]),
    .valid           (stage_valid[7])
  );

  asp_lane_station #(
    .FORWARD_DELAY(9),
    .INVERSE_DELAY(1)
  ) u_station8 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[8]),
    .forward_position(stage_position[7]),
    .forward_valid   (stage_valid[7]),
    .inverse_position(input_position),
    .inverse_valid   (input_valid),
    .position        (stage_position[8]),
    .valid           (stage_valid[8])
  );

  asp_lane_station #(
    .FORWARD_DELAY(4),
    .INVERSE_DELAY(1)
  ) u_station9 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[9]),
    .forward_position(stage_position[8]),
    .forward_valid   (stage_valid[8]),
    .inverse_position(input_position),
    .inverse_valid   (input_valid),
    .position        (stage_position[9]),
    .valid           (stage_valid[9])
  );

  // The stations of the twiddle multipliers run two steps ahead of their inputs.
  asp_lane_station #(
    .FORWARD_DELAY(65),
    .INVERSE_DELAY(33)
  ) u_station_twiddle3 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[10]),
    .forward_position(stage_position[3]),
    .forward_valid   (stage_valid[3]),
    .inverse_position(stage_position[4]),
    .inverse_valid   (stage_valid[4]),
    .position        (twiddle3_position),
    .valid           (twiddle3_valid)
  );

  asp_lane_station #(
    .FORWARD_DELAY(5),
    .INVERSE_DELAY(3)
  ) u_station_twiddle7 (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[11]),
    .forward_position(stage_position[7]),
    .forward_valid   (stage_valid[7]),
    .inverse_position(stage_position[8]),
    .inverse_valid   (stage_valid[8]),
    .position        (twiddle7_position),
    .valid           (twiddle7_valid)
  );

  // The output station follows the sample that the output register takes next.
  asp_lane_station #(
    .FORWARD_DELAY(7),
    .INVERSE_DELAY(515)
  ) u_station_output (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (inverse_station[12]),
    .forward_position(stage_position[9]),
    .forward_valid   (stage_valid[9]),
    .inverse_position(stage_position[0]),
    .inverse_valid   (stage_valid[0]),
    .position        (output_position),
    .valid           (output_valid)
  );

  // The phase station runs 41 steps ahead of the forward narrowing register. It tracks
  // the same point in both directions, so it needs no copy of inverse.
  asp_lane_station #(
    .FORWARD_DELAY(PHASE_DELAY),
    .INVERSE_DELAY(PHASE_DELAY)
  ) u_station_phase (
    .clk             (step_clk),
    .reset_n         (reset_n_q),
    .inverse         (1'b0),
    .forward_position(stage_position[4]),
    .forward_valid   (stage_valid[4]),
    .inverse_position(stage_position[4]),
    .inverse_valid   (stage_valid[4]),
    .position        (phase_position),
    .valid           (phase_valid)
  );

  // Delay each stage's butterfly bit by the two steps of station lead. The first stage of
  // either direction reads it from the input position instead.
  always_ff @(posedge step_clk) begin
    for (int s = 0; s < 10; s++) begin
      butterfly_ahead[s] <= stage_position[s][9-s];
    end
    butterfly_next <= butterfly_ahead;
  end

  assign butterfly[0] = inverse_stage[0] ? butterfly_next[0] : input_position[9];
  assign butterfly[8:1] = butterfly_next[8:1];
  assign butterfly[9] = inverse_stage[9] ? input_position[0] : butterfly_next[9];

  // Stage 0, span 512
  asp_fft_stage_memory #(
    .SPAN     (512),
    .WIDTH_IN (16),
    .WIDTH_OUT(16)
  ) u_stage0 (
    .clk       (step_clk),
    .inverse   (inverse_stage[0]),
    .step_count(step_count),
    .butterfly (butterfly[0]),
    .forward_i (input_i),
    .forward_q (input_q),
    .inverse_i (rotate0_i),
    .inverse_q (rotate0_q),
    .out_i     (stage0_i),
    .out_q     (stage0_q)
  );

  asp_rotate_quarter #(
    .WIDTH        (16),
    .FORWARD_WIDTH(16),
    .INVERSE_WIDTH(16),
    .HIGH_BIT     (9),
    .LOW_BIT      (8)
  ) u_rotate0 (
    .clk             (step_clk),
    .inverse         (inverse_rotator[0]),
    .forward_position(stage_position[1]),
    .inverse_position(stage_position[0]),
    .forward_i       (stage0_i),
    .forward_q       (stage0_q),
    .inverse_i       (stage1_i),
    .inverse_q       (stage1_q),
    .out_i           (rotate0_i),
    .out_q           (rotate0_q)
  );

  // Stage 1, span 256
  asp_fft_stage_memory #(
    .SPAN     (256),
    .WIDTH_IN (16),
    .WIDTH_OUT(16)
  ) u_stage1 (
    .clk       (step_clk),
    .inverse   (inverse_stage[1]),
    .step_count(step_count[7:0]),
    .butterfly (butterfly[1]),
    .forward_i (rotate0_i),
    .forward_q (rotate0_q),
    .inverse_i (rotate1_i),
    .inverse_q (rotate1_q),
    .out_i     (stage1_i),
    .out_q     (stage1_q)
  );

  asp_rotate_w16 #(
    .WIDTH        (16),
    .FORWARD_WIDTH(16),
    .INVERSE_WIDTH(16),
    .TOP_BIT      (9)
  ) u_rotate1 (
    .clk             (step_clk),
    .inverse         (inverse_rotator[1]),
    .forward_position(stage_position[2]),
    .inverse_position(stage_position[1]),
    .forward_i       (stage1_i),
    .forward_q       (stage1_q),
    .inverse_i       (stage2_i),
    .inverse_q       (stage2_q),
    .out_i           (rotate1_i),
    .out_q           (rotate1_q)
  );

  // Stage 2, span 128
  asp_fft_stage_memory #(
    .SPAN     (128),
    .WIDTH_IN (16),
    .WIDTH_OUT(16)
  ) u_stage2 (
    .clk       (step_clk),
    .inverse   (inverse_stage[2]),
    .step_count(step_count[6:0]),
    .butterfly (butterfly[2]),
    .forward_i (rotate1_i),
    .forward_q (rotate1_q),
    .inverse_i (rotate2_i),
    .inverse_q (rotate2_q),
    .out_i     (stage2_i),
    .out_q     (stage2_q)
  );

  asp_rotate_quarter #(
    .WIDTH        (16),
    .FORWARD_WIDTH(16),
    .INVERSE_WIDTH(16),
    .HIGH_BIT     (7),
    .LOW_BIT      (6)
  ) u_rotate2 (
    .clk             (step_clk),
    .inverse         (inverse_rotator[2]),
    .forward_position(stage_position[3]),
    .inverse_position(stage_position[2]),
    .forward_i       (stage2_i),
    .forward_q       (stage2_q),
    .inverse_i       (narrow_inverse_i),
    .inverse_q       (narrow_inverse_q),
    .out_i           (rotate2_i),
    .out_q           (rotate2_q)
  );

  // Stage 3, span 64
  asp_fft_stage_memory #(
    .SPAN     (64),
    .WIDTH_IN (22),
    .WIDTH_OUT(23)
  ) u_stage3 (
    .clk       (step_clk),
    .inverse   (inverse_stage[3]),
    .step_count(step_count[5:0]),
    .butterfly (butterfly[3]),
    .forward_i (22'(rotate2_i)),
    .forward_q (22'(rotate2_q)),
    .inverse_i (rotate3_i),
    .inverse_q (rotate3_q),
    .out_i     (stage3_i),
    .out_q     (stage3_q)
  );

  // narrow the inverse pass after stage 3
  asp_narrow #(
    .WIDTH(23)
  ) u_narrow_inverse_i (
    .value    (stage3_i),
    .shift    (scale_inverse),
    .narrowed (inverse_narrow_i),
    .saturated(inverse_saturated_i)
  );

  asp_narrow #(
    .WIDTH(23)
  ) u_narrow_inverse_q (
    .value    (stage3_q),
    .shift    (scale_inverse),
    .narrowed (inverse_narrow_q),
    .saturated(inverse_saturated_q)
  );

  always_ff @(posedge step_clk) begin
    narrow_inverse_i <= inverse_narrow_i;
    narrow_inverse_q <= inverse_narrow_q;
  end

  // flag a saturated narrowing
  assign sat_event = step && inverse_q && stage_valid[2] && (inverse_saturated_i || inverse_saturated_q);

  asp_rotate_twiddle #(
    .WIDTH        (22),
    .FORWARD_WIDTH(17),
    .INVERSE_WIDTH(22),
    .POINTS       (1024)
  ) u_rotate3 (
    .clk      (step_clk),
    .inverse  (inverse_rotator[3]),
    .position (twiddle3_position),
    .forward_i(22'(stage3_i)),
    .forward_q(22'(stage3_q)),
    .inverse_i(stage4_i),
    .inverse_q(stage4_q),
    .out_i    (rotate3_i),
    .out_q    (rotate3_q)
  );

  // Stage 4, span 32
  asp_fft_stage_memory #(
    .SPAN     (32),
    .WIDTH_IN (21),
    .WIDTH_OUT(22)
  ) u_stage4 (
    .clk       (step_clk),
    .inverse   (inverse_stage[4]),
    .step_count(step_count[4:0]),
    .butterfly (butterfly[4]),
    .forward_i (21'(rotate3_i)),
    .forward_q (21'(rotate3_q)),
    .inverse_i (rotate4_i),
    .inverse_q (rotate4_q),
    .out_i     (stage4_i),
    .out_q     (stage4_q)
  );

  asp_rotate_quarter #(
    .WIDTH        (21),
    .FORWARD_WIDTH(18),
    .INVERSE_WIDTH(21),
    .HIGH_BIT     (5),
    .LOW_BIT      (4)
  ) u_rotate4 (
    .clk             (step_clk),
    .inverse         (inverse_rotator[4]),
    .forward_position(stage_position[5]),
    .inverse_position(stage_position[4]),
    .forward_i       (21'(stage4_i)),
    .forward_q       (21'(stage4_q)),
    .inverse_i       (stage5_i),
    .inverse_q       (stage5_q),
    .out_i           (rotate4_i),
    .out_q           (rotate4_q)
  );

  // Stage 5, span 16
  asp_fft_stage_flops #(
    .SPAN     (16),
    .WIDTH_IN (20),
    .WIDTH_OUT(21)
  ) u_stage5 (
    .clk       (step_clk),
    .inverse   (inverse_stage[5]),
    .butterfly (butterfly[5]),
    .forward_i (20'(rotate4_i)),
    .forward_q (20'(rotate4_q)),
    .inverse_i (rotate5_i),
    .inverse_q (rotate5_q),
    .out_i     (stage5_i),
    .out_q     (stage5_q)
  );

  asp_rotate_w16 #(
    .WIDTH        (20),
    .FORWARD_WIDTH(19),
    .INVERSE_WIDTH(20),
    .TOP_BIT      (5)
  ) u_rotate5 (
    .clk             (step_clk),
    .inverse         (inverse_rotator[5]),
    .forward_position(stage_position[6]),
    .inverse_position(stage_position[5]),
    .forward_i       (20'(stage5_i)),
    .forward_q       (20'(stage5_q)),
    .inverse_i       (stage6_i),
    .inverse_q       (stage6_q),
    .out_i           (rotate5_i),
    .out_q           (rotate5_q)
  );

  // Stage 6, span 8
  asp_fft_stage_flops #(
    .SPAN     (8),
    .WIDTH_IN (19),
    .WIDTH_OUT(20)
  ) u_stage6 (
    .clk       (step_clk),
    .inverse   (inverse_stage[6]),
    .butterfly (butterfly[6]),
    .forward_i (19'(rotate5_i)),
    .forward_q (19'(rotate5_q)),
    .inverse_i (19'(rotate6_i)),
    .inverse_q (19'(rotate6_q)),
    .out_i     (stage6_i),
    .out_q     (stage6_q)
  );

  asp_rotate_quarter #(
    .WIDTH        (20),
    .FORWARD_WIDTH(20),
    .INVERSE_WIDTH(19),
    .HIGH_BIT     (3),
    .LOW_BIT      (2)
  ) u_rotate6 (
    .clk             (step_clk),
    .inverse         (inverse_rotator[6]),
    .forward_position(stage_position[7]),
    .inverse_position(stage_position[6]),
    .forward_i       (stage6_i),
    .forward_q       (stage6_q),
    .inverse_i       (20'(stage7_i)),
    .inverse_q       (20'(stage7_q)),
    .out_i           (rotate6_i),
    .out_q           (rotate6_q)
  );

  // Stage 7, span 4
  asp_fft_stage_flops #(
    .SPAN     (4),
    .WIDTH_IN (20),
    .WIDTH_OUT(21)
  ) u_stage7 (
    .clk       (step_clk),
    .inverse   (inverse_stage[7]),
    .butterfly (butterfly[7]),
    .forward_i (rotate6_i),
    .forward_q (rotate6_q),
    .inverse_i (20'(rotate7_i)),
    .inverse_q (20'(rotate7_q)),
    .out_i     (stage7_i),
    .out_q     (stage7_q)
  );

  asp_rotate_twiddle #(
    .WIDTH        (21),
    .FORWARD_WIDTH(21),
    .INVERSE_WIDTH(18),
    .POINTS       (64)
  ) u_rotate7 (
    .clk      (step_clk),
    .inverse  (inverse_rotator[7]),
    .position (twiddle7_position),
    .forward_i(stage7_i),
    .forward_q(stage7_q),
    .inverse_i(21'(stage8_i)),
    .inverse_q(21'(stage8_q)),
    .out_i    (rotate7_i),
    .out_q    (rotate7_q)
  );

  // Stage 8, span 2
  asp_fft_stage_flops #(
    .SPAN     (2),
    .WIDTH_IN (21),
    .WIDTH_OUT(22)
  ) u_stage8 (
    .clk       (step_clk),
    .inverse   (inverse_stage[8]),
    .butterfly (butterfly[8]),
    .forward_i (rotate7_i),
    .forward_q (rotate7_q),
    .inverse_i (21'(rotate8_i)),
    .inverse_q (21'(rotate8_q)),
    .out_i     (stage8_i),
    .out_q     (stage8_q)
  );

  asp_rotate_quarter #(
    .WIDTH        (22),
    .FORWARD_WIDTH(22),
    .INVERSE_WIDTH(17),
    .HIGH_BIT     (1),
    .LOW_BIT      (0)
  ) u_rotate8 (
    .clk             (step_clk),
    .inverse         (inverse_rotator[8]),
    .forward_position(stage_position[9]),
    .inverse_position(stage_position[8]),
    .forward_i       (stage8_i),
    .forward_q       (stage8_q),
    .inverse_i       (22'(stage9_i)),
    .inverse_q       (22'(stage9_q)),
    .out_i           (rotate8_i),
    .out_q           (rotate8_q)
  );

  // Stage 9, span 1
  asp_fft_stage_flops #(
    .SPAN     (1),
    .WIDTH_IN (22),
    .WIDTH_OUT(23)
  ) u_stage9 (
    .clk       (step_clk),
    .inverse   (inverse_stage[9]),
    .butterfly (butterfly[9]),
    .forward_i (rotate8_i),
    .forward_q (rotate8_q),
    .inverse_i (22'(input_i)),
    .inverse_q (22'(input_q)),
    .out_i     (stage9_i),
    .out_q     (stage9_q)
  );

  // narrow the forward pass after stage 9
  /* verilator lint_off PINCONNECTEMPTY */
  asp_narrow #(
    .WIDTH(23)
  ) u_narrow_forward_i (
    .value    (stage9_i),
    .shift    (scale_forward),
    .narrowed (forward_result_i),
    .saturated()
  );

  asp_narrow #(
    .WIDTH(23)
  ) u_narrow_forward_q (
    .value    (stage9_q),
    .shift    (scale_forward),
    .narrowed (forward_result_q),
    .saturated()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge step_clk) begin
    narrow_forward_i <= forward_result_i;
    narrow_forward_q <= forward_result_q;
  end

  // Phase generator and bin rotation
  asp_phase_generator u_phase (
    .clk      (step_clk),
    .position (phase_position),
    .row_index(row_phase),
    .frac_a   (frac_a_phase),
    .coef_b   (coef_b_phase),
    .coef_c   (coef_c_phase),
    .k_limit  (k_limit_phase),
    .cosine   (phase_cosine),
    .sine     (phase_sine),
    .outside  (phase_outside)
  );

  asp_bin_rotate u_bin_rotate (
    .clk    (step_clk),
    .rotate (rotate_bin),
    .in_i   (narrow_forward_i),
    .in_q   (narrow_forward_q),
    .cosine (phase_cosine),
    .sine   (phase_sine),
    .outside(phase_outside),
    .out_i  (rotated_i),
    .out_q  (rotated_q)
  );

  // drive the output pins from registers
  always_ff @(posedge step_clk) begin
    out_data_q <= inverse_output ? {stage0_i, stage0_q} : {rotated_i, rotated_q};
  end

  always_ff @(posedge clk) begin
    out_valid_q <= step && output_valid;
    out_first_q <= step && output_valid && output_position == 10'd0;
  end

  assign out_valid = out_valid_q;
  assign out_first = out_first_q;
  assign out_data = out_data_q;

endmodule
