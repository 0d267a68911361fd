// Rotator by powers of W16
module asp_rotate_w16 #(
  parameter int WIDTH = 16,
  parameter int FORWARD_WIDTH = 16,
  parameter int INVERSE_WIDTH = 16,
  parameter int TOP_BIT = 9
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

  localparam int PRODUCT = WIDTH + 14;
  localparam int SUM = WIDTH + 16;
  localparam logic signed [SUM-1:0] FORWARD_LOWEST = SUM'(-(2 ** (FORWARD_WIDTH - 1)));
  localparam logic signed [SUM-1:0] FORWARD_HIGHEST = SUM'(2 ** (FORWARD_WIDTH - 1) - 1);
  localparam logic signed [SUM-1:0] INVERSE_LOWEST = SUM'(-(2 ** (INVERSE_WIDTH - 1)));
  localparam logic signed [SUM-1:0] INVERSE_HIGHEST = SUM'(2 ** (INVERSE_WIDTH - 1) - 1);

  // Magnitudes of the factors' cosine and sine parts
  localparam logic [2:0] ZERO = 3'd0;
  localparam logic [2:0] SMALL = 3'd1;
  localparam logic [2:0] MIDDLE = 3'd2;
  localparam logic [2:0] LARGE = 3'd3;
  localparam logic [2:0] UNITY = 3'd4;

  logic [9:0] position;
  logic [1:0] column;
  logic [1:0] row;
  logic [3:0] exponent;
  logic [2:0] cosine_size;
  logic [2:0] sine_size;
  logic cosine_negative;
  logic sine_negative;
  logic signed [WIDTH-1:0] in_i;
  logic signed [WIDTH-1:0] in_q;
  logic signed [PRODUCT-1:0] i_small;
  logic signed [PRODUCT-1:0] i_middle;
  logic signed [PRODUCT-1:0] i_large;
  logic signed [PRODUCT-1:0] i_unity;
  logic signed [PRODUCT-1:0] q_small;
  logic signed [PRODUCT-1:0] q_middle;
  logic signed [PRODUCT-1:0] q_large;
  logic signed [PRODUCT-1:0] q_unity;
  logic signed [PRODUCT-1:0] i_cosine;
  logic signed [PRODUCT-1:0] q_sine;
  logic signed [PRODUCT-1:0] i_sine;
  logic signed [PRODUCT-1:0] q_cosine;
  logic signed [PRODUCT-1:0] i_cosine_size;
  logic signed [PRODUCT-1:0] q_cosine_size;
  logic signed [PRODUCT-1:0] i_sine_size;
  logic signed [PRODUCT-1:0] q_sine_size;
  logic sine_negative_pass;
  logic negate_cosine;
  logic negate_sine;
  logic signed [SUM-1:0] sum_i;
  logic signed [SUM-1:0] sum_q;
  logic signed [SUM-1:0] lowest;
  logic signed [SUM-1:0] highest;

  // The position belongs to the sample now in the input register.
  assign position = inverse ? inverse_position : forward_position;
  assign column = {position[TOP_BIT-2], position[TOP_BIT-3]};
  assign row = {position[TOP_BIT-1], position[TOP_BIT]};
  assign exponent = {2'b00, column} * {2'b00, row};

  // map the exponent to a factor
  always_comb begin
    case (exponent)
      4'd1: begin
        cosine_size = LARGE;
        sine_size = SMALL;
        cosine_negative = 1'b0;
        sine_negative = 1'b1;
      end
      4'd2: begin
        cosine_size = MIDDLE;
        sine_size = MIDDLE;
        cosine_negative = 1'b0;
        sine_negative = 1'b1;
      end
      4'd3: begin
        cosine_size = SMALL;
        sine_size = LARGE;
        cosine_negative = 1'b0;
        sine_negative = 1'b1;
      end
      4'd4: begin
        cosine_size = ZERO;
        sine_size = UNITY;
        cosine_negative = 1'b0;
        sine_negative = 1'b1;
      end
      4'd6: begin
        cosine_size = MIDDLE;
        sine_size = MIDDLE;
        cosine_negative = 1'b1;
        sine_negative = 1'b1;
      end
      4'd9: begin
        cosine_size = LARGE;
        sine_size = SMALL;
        cosine_negative = 1'b1;
        sine_negative = 1'b0;
      end
      default: begin
        cosine_size = UNITY;
        sine_size = ZERO;
        cosine_negative = 1'b0;
        sine_negative = 1'b0;
      end
    endcase
  end

  // register the sample of the pass direction
  always_ff @(posedge clk) begin
    in_i <= inverse ? inverse_i : forward_i;
    in_q <= inverse ? inverse_q : forward_q;
  end

  // multiply by 6270, 11585, 15137 and 16384
  assign i_small = (PRODUCT'(in_i) <<< 13) - (PRODUCT'(in_i) <<< 11) + (PRODUCT'(in_i) <<< 7) - (PRODUCT'(in_i) <<< 1);
  assign i_middle = (PRODUCT'(in_i) <<< 14) - (PRODUCT'(in_i) <<< 12) - (PRODUCT'(in_i) <<< 10) + (PRODUCT'(in_i) <<< 8) + (PRODUCT'(in_i) <<< 6) + PRODUCT'(in_i);
  assign i_large = (PRODUCT'(in_i) <<< 14) - (PRODUCT'(in_i) <<< 10) - (PRODUCT'(in_i) <<< 8) + (PRODUCT'(in_i) <<< 5) + PRODUCT'(in_i);
  assign i_unity = PRODUCT'(in_i) <<< 14;
  assign q_small = (PRODUCT'(in_q) <<< 13) - (PRODUCT'(in_q) <<< 11) + (PRODUCT'(in_q) <<< 7) - (PRODUCT'(in_q) <<< 1);
  assign q_middle = (PRODUCT'(in_q) <<< 14) - (PRODUCT'(in_q) <<< 12) - (PRODUCT'(in_q) <<< 10) + (PRODUCT'(in_q) <<< 8) + (PRODUCT'(in_q) <<< 6) + PRODUCT'(in_q);
  assign q_large = (PRODUCT'(in_q) <<< 14) - (PRODUCT'(in_q) <<< 10) - (PRODUCT'(in_q) <<< 8) + (PRODUCT'(in_q) <<< 5) + PRODUCT'(in_q);
  assign q_unity = PRODUCT'(in_q) <<< 14;

  // Select the magnitude products and register them, inverted where the factor's part is
  // negative. The ones that complete the negations are added in the next step.
  always_comb begin
    case (cosine_size)
      SMALL: begin
        i_cosine_size = i_small;
        q_cosine_size = q_small;
      end
      MIDDLE: begin
        i_cosine_size = i_middle;
        q_cosine_size = q_middle;
      end
      LARGE: begin
        i_cosine_size = i_large;
        q_cosine_size = q_large;
      end
      UNITY: begin
        i_cosine_size = i_unity;
        q_cosine_size = q_unity;
      end
      default: begin
        i_cosine_size = '0;
        q_cosine_size = '0;
      end
    endcase
    case (sine_size)
      SMALL: begin
        i_sine_size = i_small;
        q_sine_size = q_small;
      end
      MIDDLE: begin
        i_sine_size = i_middle;
        q_sine_size = q_middle;
      end
      LARGE: begin
        i_sine_size = i_large;
        q_sine_size = q_large;
      end
      UNITY: begin
        i_sine_size = i_unity;
        q_sine_size = q_unity;
      end
      default: begin
        i_sine_size = '0;
        q_sine_size = '0;
      end
    endcase
  end

  // The conjugate factor of the inverse pass negates the sine part.
  assign sine_negative_pass = sine_negative ^ inverse;

  always_ff @(posedge clk) begin
    i_cosine <= i_cosine_size ^ {PRODUCT{cosine_negative}};
    q_cosine <= q_cosine_size ^ {PRODUCT{cosine_negative}};
    i_sine <= i_sine_size ^ {PRODUCT{sine_negative_pass}};
    q_sine <= q_sine_size ^ {PRODUCT{!sine_negative_pass}};
    negate_cosine <= cosine_negative;
    negate_sine <= sine_negative_pass;
  end

  // Form i*c - q*d and i*d + q*c, with the rounding constant
  assign sum_i = SUM'(i_cosine) + SUM'(q_sine) + SUM'(negate_cosine) + SUM'(!negate_sine) + SUM'(2 ** 13);
  assign sum_q = SUM'(i_sine) + SUM'(q_cosine) + SUM'(negate_sine) + SUM'(negate_cosine) + SUM'(2 ** 13);

  assign lowest = inverse ? INVERSE_LOWEST : FORWARD_LOWEST;
  assign highest = inverse ? INVERSE_HIGHEST : FORWARD_HIGHEST;

  // scale down by 2**14 and saturate at the width of the pass
  always_ff @(posedge clk) begin
    out_i <= (sum_i >>> 14) > highest ? highest[WIDTH-1:0] : (sum_i >>> 14) < lowest ? lowest[WIDTH-1:0] : WIDTH'(sum_i >>> 14);
    out_q <= (sum_q >>> 14) > highest ? highest[WIDTH-1:0] : (sum_q >>> 14) < lowest ? lowest[WIDTH-1:0] : WIDTH'(sum_q >>> 14);
  end

endmodule
