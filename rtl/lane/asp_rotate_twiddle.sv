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
  localparam int COMMON_PARTIAL = WIDTH + 9;
  localparam int PARTIAL = WIDTH + 8;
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
  logic signed [7:0] real_high;
  logic signed [8:0] real_low;
  logic signed [7:0] difference_high;
  logic signed [8:0] difference_low;
  logic signed [7:0] sum_high;
  logic signed [8:0] sum_low;
  logic signed [WIDTH-1:0] in_i;
  logic signed [WIDTH-1:0] in_q;
  logic signed [WIDTH:0] in_sum;
  logic signed [COMMON_PARTIAL-1:0] common_high;
  logic signed [COMMON_PARTIAL-1:0] common_low;
  logic signed [PARTIAL-1:0] i_high;
  logic signed [PARTIAL-1:0] i_low;
  logic signed [PARTIAL-1:0] q_high;
  logic signed [PARTIAL-1:0] q_low;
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

  // split each factor into its signed high byte and unsigned low byte
  assign real_high = factor_real[15:8];
  assign real_low = {1'b0, factor_real[7:0]};
  assign difference_high = factor_difference[15:8];
  assign difference_low = {1'b0, factor_difference[7:0]};
  assign sum_high = factor_sum[15:8];
  assign sum_low = {1'b0, factor_sum[7:0]};

  // Multiply c(i + q), i(d - c) and q(c + d) over two steps, as a full product misses the
  // clock. The first step forms the partial products of the two factor bytes.
  always_ff @(posedge clk) begin
    common_high <= COMMON_PARTIAL'(in_sum) * COMMON_PARTIAL'(real_high);
    common_low <= COMMON_PARTIAL'(in_sum) * COMMON_PARTIAL'(real_low);
    i_high <= PARTIAL'(in_i) * PARTIAL'(difference_high);
    i_low <= PARTIAL'(in_i) * PARTIAL'(difference_low);
    q_high <= PARTIAL'(in_q) * PARTIAL'(sum_high);
    q_low <= PARTIAL'(in_q) * PARTIAL'(sum_low);
  end

  // add the partial products
  always_ff @(posedge clk) begin
    common <= (PRODUCT'(common_high) <<< 8) + PRODUCT'(common_low);
    i_part <= (PRODUCT'(i_high) <<< 8) + PRODUCT'(i_low);
    q_part <= (PRODUCT'(q_high) <<< 8) + PRODUCT'(q_low);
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
