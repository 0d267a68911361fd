// Twiddle multiplier
module asp_rotate_twiddle #(
  parameter int WIDTH = 22,
  parameter int FORWARD_WIDTH = 17,
  parameter int INVERSE_WIDTH = 22,
  parameter int POINTS = 1024
) (
  input  logic clk,
  input  logic inverse,
  // The 64-point factors read the low six bits only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0] position,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [WIDTH-1:0] forward_i,
  input  logic signed [WIDTH-1:0] forward_q,
  input  logic signed [WIDTH-1:0] inverse_i,
  input  logic signed [WIDTH-1:0] inverse_q,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  localparam int PRODUCT = WIDTH + 16;
  localparam int SUM = WIDTH + 17;
  localparam logic signed [SUM-1:0] FORWARD_LOWEST = SUM'(-(2 ** (FORWARD_WIDTH - 1)));
  localparam logic signed [SUM-1:0] FORWARD_HIGHEST = SUM'(2 ** (FORWARD_WIDTH - 1) - 1);
  localparam logic signed [SUM-1:0] INVERSE_LOWEST = SUM'(-(2 ** (INVERSE_WIDTH - 1)));
  localparam logic signed [SUM-1:0] INVERSE_HIGHEST = SUM'(2 ** (INVERSE_WIDTH - 1) - 1);

  logic [9:0] angle;
  logic [7:0] offset;
  logic [1:0] quadrant;
  logic [7:0] table_index;
  logic table_exchange;
  logic table_cosine_negative;
  logic table_sine_negative;
  logic [14:0] table_cosine;
  logic [13:0] table_sine;
  logic signed [15:0] cosine_size;
  logic signed [15:0] sine_size;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] factor_real;
  logic signed [15:0] factor_difference;
  logic signed [15:0] factor_sum;
  logic signed [WIDTH-1:0] in_i;
  logic signed [WIDTH-1:0] in_q;
  logic signed [WIDTH:0] in_sum;
  logic signed [PRODUCT-1:0] common;
  logic signed [PRODUCT-1:0] i_part;
  logic signed [PRODUCT-1:0] q_part;
  logic signed [SUM-1:0] sum_i;
  logic signed [SUM-1:0] sum_q;
  logic signed [SUM-1:0] lowest;
  logic signed [SUM-1:0] highest;

  // Form the exponent in 1024ths of a turn. The position leads the sample by two steps.
  if (POINTS == 1024) begin : g_points_1024
    assign angle = position[5:0] * {position[6], position[7], position[8], position[9]};
  end else begin : g_points_64
    logic [5:0] exponent;

    assign exponent = position[1:0] * {position[2], position[3], position[4], position[5]};
    assign angle = {exponent, 4'b0000};
  end

  // fold the angle into the first octant
  assign quadrant = angle[9:8];
  assign offset = angle[7:0];

  // The quadrant and the fold decide which table value each part takes, and its sign. The
  // forward factor is cos - j sin, so its sine part takes the opposite sign.
  always_ff @(posedge clk) begin
    table_exchange <= quadrant[0] ^ (offset > 8'd128);
    table_cosine_negative <= quadrant[0] ^ quadrant[1];
    table_sine_negative <= quadrant[1] ^ !inverse;
    table_index <= offset > 8'd128 ? 8'd0 - offset : offset;
  end

  asp_twiddle_table u_table (
    .index (table_index),
    .cosine(table_cosine),
    .sine  (table_sine)
  );

  // unfold cosine and sine of the whole angle
  assign cosine_size = table_exchange ? 16'(table_sine) : 16'(table_cosine);
  assign sine_size = table_exchange ? 16'(table_cosine) : 16'(table_sine);

  always_ff @(posedge clk) begin
    cosine <= table_cosine_negative ? -cosine_size : cosine_size;
    sine <= table_sine_negative ? -sine_size : sine_size;
  end

  // Register the factor's real part and the sums that a three-multiplier product needs. The
  // sums of two table values stay within 16 bits, as their magnitude is at most 23170.
  always_ff @(posedge clk) begin
    factor_real <= cosine;
    factor_difference <= sine - cosine;
    factor_sum <= cosine + sine;
  end

  // register the sample of the pass direction beside its factor
  always_ff @(posedge clk) begin
    in_i <= inverse ? inverse_i : forward_i;
    in_q <= inverse ? inverse_q : forward_q;
    in_sum <= inverse ? (WIDTH+1)'(inverse_i) + (WIDTH+1)'(inverse_q) : (WIDTH+1)'(forward_i) + (WIDTH+1)'(forward_q);
  end

  // multiply c(i + q), i(d - c), q(c + d)
  always_ff @(posedge clk) begin
    common <= PRODUCT'(in_sum) * PRODUCT'(factor_real);
    i_part <= PRODUCT'(in_i) * PRODUCT'(factor_difference);
    q_part <= PRODUCT'(in_q) * PRODUCT'(factor_sum);
  end

  // combine the products and round
  assign sum_i = SUM'(common) - SUM'(q_part) + SUM'(2 ** 13);
  assign sum_q = SUM'(common) + SUM'(i_part) + SUM'(2 ** 13);

  assign lowest = inverse ? INVERSE_LOWEST : FORWARD_LOWEST;
  assign highest = inverse ? INVERSE_HIGHEST : FORWARD_HIGHEST;

  // scale down by 2**14 and saturate at the width of the pass
  always_ff @(posedge clk) begin
    out_i <= (sum_i >>> 14) > highest ? highest[WIDTH-1:0] : (sum_i >>> 14) < lowest ? lowest[WIDTH-1:0] : WIDTH'(sum_i >>> 14);
    out_q <= (sum_q >>> 14) > highest ? highest[WIDTH-1:0] : (sum_q >>> 14) < lowest ? lowest[WIDTH-1:0] : WIDTH'(sum_q >>> 14);
  end

endmodule
