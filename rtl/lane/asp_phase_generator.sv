// Bin phase generator
module asp_phase_generator (
  input  logic clk,
  input  logic [9:0] position,
  input  logic [9:0] row_index,
  input  logic [15:0] frac_a,
  input  logic [31:0] coef_b,
  input  logic [33:0] coef_c,
  input  logic [9:0] k_limit,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine,
  output logic outside
);

  localparam logic signed [53:0] UNIT = 54'sd1 <<< 50;

  logic signed [9:0] k1;
  logic signed [9:0] k2;
  logic [9:0] magnitude1;
  logic [9:0] magnitude2;
  logic [18:0] square1;
  logic [18:0] square2;
  logic outside_square;
  logic [19:0] k_square;
  logic outside_sum;
  logic [36:0] product_part [4];
  logic [19:0] k_square_part;
  logic outside_part;
  logic [41:0] product_low;
  logic [41:0] product_high;
  logic [19:0] k_square_product;
  logic outside_product;
  logic signed [53:0] difference;
  logic [24:0] clamped;
  logic [19:0] k_square_clamped;
  logic outside_clamped;
  logic [24:0] root;
  logic [19:0] k_square_root;
  logic outside_root;
  logic [31:0] quotient;
  logic outside_quotient;
  logic [41:0] fraction_part [4];
  logic outside_fraction_part;
  logic [29:0] fraction_low;
  logic [29:0] fraction_high;
  logic outside_fraction;
  logic [15:0] fraction;
  logic outside_phase;
  logic [9:0] angle;
  logic [7:0] offset;
  logic [7:0] table_index;
  logic [1:0] table_quadrant;
  logic table_swap;
  logic outside_table;
  logic [15:0] table_cosine;
  logic [14:0] table_sine;
  logic [15:0] octant_cosine_value;
  logic [14:0] octant_sine_value;
  logic [1:0] octant_quadrant;
  logic octant_swap;
  logic outside_octant;
  logic signed [17:0] octant_cosine;
  logic signed [17:0] octant_sine;
  logic signed [17:0] full_cosine;
  logic signed [17:0] full_sine;

  // read positions as signed bin indices
  assign k1 = {position[0], position[1], position[2], position[3], position[4], position[5], position[6], position[7], position[8], position[9]};
  assign k2 = {row_index[0], row_index[1], row_index[2], row_index[3], row_index[4], row_index[5], row_index[6], row_index[7], row_index[8], row_index[9]};

  always_ff @(posedge clk) begin
    magnitude1 <= k1 < 0 ? 10'(-k1) : 10'(k1);
    magnitude2 <= k2 < 0 ? 10'(-k2) : 10'(k2);
  end

  // square both indices and test the band limit
  always_ff @(posedge clk) begin
    square1 <= 19'(magnitude1) * 19'(magnitude1);
    square2 <= 19'(magnitude2) * 19'(magnitude2);
    outside_square <= magnitude1 > k_limit || magnitude2 > k_limit;
  end

  always_ff @(posedge clk) begin
    k_square <= 20'(square1) + 20'(square2);
    outside_sum <= outside_square;
  end

  // multiply by coef_b in parts of five bits
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      product_part[n] <= 37'(coef_b) * 37'(k_square[5*n +: 5]);
    end
    k_square_part <= k_square;
    outside_part <= outside_sum;
  end

  // add the parts into two halves
  always_ff @(posedge clk) begin
    product_low <= 42'(product_part[0]) + (42'(product_part[1]) << 5);
    product_high <= 42'(product_part[2]) + (42'(product_part[3]) << 5);
    k_square_product <= k_square_part;
    outside_product <= outside_part;
  end

  // clamp 2**50 - coef_b * K, keep bits 50:26
  // A negative difference marks an evanescent bin, which is zeroed like one outside the band.
  assign difference = UNIT - 54'(product_low) - (54'(product_high) <<< 10);

  always_ff @(posedge clk) begin
    clamped <= difference < 0 ? '0 : difference[50:26];
    k_square_clamped <= k_square_product;
    outside_clamped <= outside_product || difference < 0;
  end

  asp_square_root #(
    .SIDE_WIDTH(21)
  ) u_square_root (
    .clk     (clk),
    .radicand(clamped),
    .side_in ({k_square_clamped, outside_clamped}),
    .root    (root),
    .side_out({k_square_root, outside_root})
  );

  asp_divide #(
    .SIDE_WIDTH(1)
  ) u_divide (
    .clk     (clk),
    .dividend(k_square_root),
    .root    (root),
    .side_in (outside_root),
    .quotient(quotient),
    .side_out(outside_quotient)
  );

  // multiply by coef_c in parts of eight bits
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      fraction_part[n] <= 42'(coef_c) * 42'(quotient[8*n +: 8]);
    end
    outside_fraction_part <= outside_quotient;
  end

  // Add the parts into two halves. Only the bits that reach bits 45:30 of the whole
  // product are kept.
  always_ff @(posedge clk) begin
    fraction_low <= 30'((48'(fraction_part[0]) + (48'(fraction_part[1]) << 8)) >> 16);
    fraction_high <= 30'(48'(fraction_part[2]) + (48'(fraction_part[3]) << 8));
    outside_fraction <= outside_fraction_part;
  end

  always_ff @(posedge clk) begin
    fraction <= 16'((fraction_low + fraction_high) >> 14);
    outside_phase <= outside_fraction;
  end

  // subtract from frac_a, round to 1024ths
  assign angle = 10'((frac_a - fraction + 16'd32) >> 6);
  assign offset = angle[7:0];

  always_ff @(posedge clk) begin
    table_quadrant <= angle[9:8];
    table_swap <= offset > 8'd128;
    table_index <= offset > 8'd128 ? 8'd0 - offset : offset;
    outside_table <= outside_phase;
  end

  asp_phase_table u_table (
    .index (table_index),
    .cosine(table_cosine),
    .sine  (table_sine)
  );

  // register the table's values
  always_ff @(posedge clk) begin
    octant_cosine_value <= table_cosine;
    octant_sine_value <= table_sine;
    octant_quadrant <= table_quadrant;
    octant_swap <= table_swap;
    outside_octant <= outside_table;
  end

  // unfold cosine and sine of the whole angle
  assign octant_cosine = octant_swap ? 18'(octant_sine_value) : 18'(octant_cosine_value);
  assign octant_sine = octant_swap ? 18'(octant_cosine_value) : 18'(octant_sine_value);

  always_comb begin
    case (octant_quadrant)
      2'd1: begin
        full_cosine = -octant_sine;
        full_sine = octant_cosine;
      end
      2'd2: begin
        full_cosine = -octant_cosine;
        full_sine = -octant_sine;
      end
      2'd3: begin
        full_cosine = octant_sine;
        full_sine = -octant_cosine;
      end
      default: begin
        full_cosine = octant_cosine;
        full_sine = octant_sine;
      end
    endcase
  end

  // The table holds +1.0 as 32768, which the 16-bit factor clamps to 32767.
  always_ff @(posedge clk) begin
    cosine <= full_cosine > 18'sd32767 ? 16'sd32767 : full_cosine[15:0];
    sine <= full_sine > 18'sd32767 ? 16'sd32767 : full_sine[15:0];
    outside <= outside_octant;
  end

endmodule
