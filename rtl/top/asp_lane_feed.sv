// Lane feed control
module asp_lane_feed (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pass_start,
  input  logic           outputs_done,
  input  logic [3:0]     sample_ready,
  input  logic [3:0][4:0] occupancy_next,
  output logic           move,
  output logic [3:0]     consume,
  output logic           lane_in_valid,
  output logic [3:0]     lane_in_first,
  output logic [3:0][9:0] lane_row_index
);

  // Lane k starts its rows 2k steps after lane 0, so the four lanes finish their
  // output beats in different cycles and the write port drains each one at once.
  localparam int LANE_STAGGER = 2;

  // A step reaches the output count four cycles after the cycle that decides it: top
  // input register, lane input register, lane output register, packing register. One
  // more is counted for margin.
  localparam int FLIGHT = 4;

  logic [3:0]        start_delay;
  logic              running;
  logic [18:0]       step;
  logic [18:0]       step_up;
  logic [3:0]        in_row;
  logic [3:0]        in_row_up;
  logic [3:0]        row_first;
  logic              tail_ready;
  logic              take;
  logic              valid_one;
  logic [3:0]        first_one;
  logic [7:0]        row_one;
  logic              valid_two;
  logic [3:0]        first_two;
  logic [7:0]        row_two;
  logic              send;
  logic [FLIGHT-2:0] flight;
  logic [FLIGHT-1:0] flight_next;
  logic [2:0]        in_flight_next;
  logic [3:0]        room_next;
  logic              room;

  // pass start
  // Wait 15 cycles so that the static lane inputs are stable well before the first
  // in_first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= 4'd0;
      running <= 1'b0;
    end else if (pass_start) begin
      start_delay <= 4'd15;
      running <= 1'b0;
    end else if (start_delay != 4'd0) begin
      start_delay <= start_delay - 4'd1;
      running <= start_delay == 4'd1;
    end else if (outputs_done) begin
      running <= 1'b0;
    end
  end

  // lane positions
  // Before its first row and after its last, a lane takes zero samples with in_first low.
  // The next step's positions are decoded ahead, so take only loads them.
  assign step_up = step + 19'd1;

  for (genvar k = 0; k < 4; k++) begin : position
    if (k == 0) begin : leading
      assign in_row_up[k] = step_up < 19'(2**18);
    end else begin : trailing
      assign in_row_up[k] = step_up >= 19'(LANE_STAGGER * k) && step_up < 19'(2**18 + LANE_STAGGER * k);
    end
    assign row_first[k] = in_row[k] && step[9:0] == 10'(LANE_STAGGER * k);
  end

  // tail of the input pipeline
  assign tail_ready = (~in_row | sample_ready) == 4'hf;
  assign take = move && running && tail_ready;
  assign consume = {4{take}} & in_row;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      step <= 19'd0;
      in_row <= 4'b0001;
    end else if (take) begin
      step <= step_up;
      in_row <= in_row_up;
    end
  end

  // Advance the pipeline unless a valid sample would reach a full output buffer
  // Every step in flight counts as an output sample, which is safe before the first
  // row is out and after the last. The room is decided a cycle ahead from an upper
  // bound of the occupancy, so move is a single gate from registers.
  assign move = !valid_two || room;
  assign send = move && valid_two;
  assign flight_next = {flight, send};

  always_comb begin
    in_flight_next = 3'd0;
    for (int i = 0; i < FLIGHT; i++) begin
      in_flight_next = in_flight_next + 3'(flight_next[i]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : output_room
    assign room_next[k] = 6'(occupancy_next[k]) + 6'(in_flight_next) < 6'd16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
      room <= 1'b0;
    end else begin
      flight <= flight_next[FLIGHT-2:0];
      room <= room_next == 4'hf;
    end
  end

  // pipeline control, alongside the layer mix stages
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      valid_one <= 1'b0;
      valid_two <= 1'b0;
    end else if (move) begin
      valid_one <= take;
      valid_two <= valid_one;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      first_one <= row_first & {4{take}};
      row_one <= step[17:10];
      first_two <= first_one;
      row_two <= row_one;
    end
  end

  // lane input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_valid <= 1'b0;
    end else begin
      lane_in_valid <= send;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : lane_inputs
    always_ff @(posedge clk) begin
      if (move) begin
        lane_in_first[k] <= first_two[k];
        lane_row_index[k] <= {row_two, 2'(k)};
      end
    end
  end

endmodule
