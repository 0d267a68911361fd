// Row position tracker
module asp_lane_station #(
  parameter int FORWARD_DELAY = 1,
  parameter int INVERSE_DELAY = 1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic inverse,
  input  logic [9:0] forward_position,
  input  logic forward_valid,
  input  logic [9:0] inverse_position,
  input  logic inverse_valid,
  output logic [9:0] position,
  output logic valid
);

  localparam logic [9:0] FORWARD_LAST = 10'(FORWARD_DELAY - 1);
  localparam logic [9:0] INVERSE_LAST = 10'(INVERSE_DELAY - 1);

  logic start;
  logic start_valid;

  // A row reaches this point the step after its first sample was DELAY - 1 positions past
  // the upstream point. Between row starts the position keeps counting.
  assign start = inverse ? inverse_position == INVERSE_LAST : forward_position == FORWARD_LAST;
  assign start_valid = inverse ? inverse_valid : forward_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
      valid <= 1'b0;
    end else if (start) begin
      position <= '0;
      valid <= start_valid;
    end else begin
      position <= position + 10'd1;
      valid <= valid && position != 10'd1023;
    end
  end

endmodule
