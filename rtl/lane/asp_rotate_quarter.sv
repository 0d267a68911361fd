// Quarter-turn rotator
module asp_rotate_quarter #(
  parameter int WIDTH = 16,
  parameter int FORWARD_WIDTH = 16,
  parameter int INVERSE_WIDTH = 16,
  parameter int HIGH_BIT = 9,
  parameter int LOW_BIT = 8
) (
  input  logic clk,
  input  logic inverse,
  input  logic [9:0] forward_position,
  input  logic [9:0] inverse_position,
  input  logic signed [WIDTH-1:0] forward_i,
  input  logic signed [WIDTH-1:0] forward_q,
  input  logic signed [WIDTH-1:0] inverse_i,
  input  logic signed [WIDTH-1:0] inverse_q,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  localparam logic signed [WIDTH-1:0] FORWARD_LOWEST = WIDTH'(-(2 ** (FORWARD_WIDTH - 1)));
  localparam logic signed [WIDTH-1:0] FORWARD_HIGHEST = WIDTH'(2 ** (FORWARD_WIDTH - 1) - 1);
  localparam logic signed [WIDTH-1:0] INVERSE_LOWEST = WIDTH'(-(2 ** (INVERSE_WIDTH - 1)));
  localparam logic signed [WIDTH-1:0] INVERSE_HIGHEST = WIDTH'(2 ** (INVERSE_WIDTH - 1) - 1);

  logic [9:0] position;
  logic turn;
  logic signed [WIDTH-1:0] in_i;
  logic signed [WIDTH-1:0] in_q;
  logic signed [WIDTH-1:0] source;
  logic signed [WIDTH-1:0] negated;

  // The position leads the sample by one step, so the turn is registered.
  assign position = inverse ? inverse_position : forward_position;

  always_ff @(posedge clk) begin
    turn <= position[HIGH_BIT] & position[LOW_BIT];
  end

  assign in_i = inverse ? inverse_i : forward_i;
  assign in_q = inverse ? inverse_q : forward_q;

  // negate and saturate
  assign source = inverse ? in_q : in_i;

  always_comb begin
    if (inverse) begin
      negated = source == INVERSE_LOWEST ? INVERSE_HIGHEST : -source;
    end else begin
      negated = source == FORWARD_LOWEST ? FORWARD_HIGHEST : -source;
    end
  end

  // Turn by -j forward, (i, q) to (q, -i), and by +j inverse, (i, q) to (-q, i).
  always_ff @(posedge clk) begin
    if (turn) begin
      out_i <= inverse ? negated : in_q;
      out_q <= inverse ? in_i : negated;
    end else begin
      out_i <= in_i;
      out_q <= in_q;
    end
  end

endmodule
