// Spectrum bin rotation
module asp_bin_rotate (
  input  logic clk,
  input  logic rotate,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic outside,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic signed [7:0] cosine_high;
  logic signed [8:0] cosine_low;
  logic signed [7:0] sine_high;
  logic signed [8:0] sine_low;
  logic signed [23:0] i_cosine_high;
  logic signed [23:0] i_cosine_low;
  logic signed [23:0] q_sine_high;
  logic signed [23:0] q_sine_low;
  logic signed [23:0] i_sine_high;
  logic signed [23:0] i_sine_low;
  logic signed [23:0] q_cosine_high;
  logic signed [23:0] q_cosine_low;
  logic signed [15:0] early_i;
  logic signed [15:0] early_q;
  logic early_zero;
  logic signed [31:0] i_cosine;
  logic signed [31:0] q_sine;
  logic signed [31:0] i_sine;
  logic signed [31:0] q_cosine;
  logic signed [15:0] bypass_i;
  logic signed [15:0] bypass_q;
  logic zero;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;

  // split each factor into its signed high byte and unsigned low byte
  assign cosine_high = cosine[15:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sine_high = sine[15:8];
  assign sine_low = {1'b0, sine[7:0]};

  // Multiply over two steps, as a full product misses the clock. The first step forms the
  // partial products of the two factor bytes.
  always_ff @(posedge clk) begin
    i_cosine_high <= in_i * cosine_high;
    i_cosine_low <= in_i * cosine_low;
    q_sine_high <= in_q * sine_high;
    q_sine_low <= in_q * sine_low;
    i_sine_high <= in_i * sine_high;
    i_sine_low <= in_i * sine_low;
    q_cosine_high <= in_q * cosine_high;
    q_cosine_low <= in_q * cosine_low;
    early_i <= in_i;
    early_q <= in_q;
    early_zero <= outside;
  end

  // add the partial products
  always_ff @(posedge clk) begin
    i_cosine <= (32'(i_cosine_high) <<< 8) + 32'(i_cosine_low);
    q_sine <= (32'(q_sine_high) <<< 8) + 32'(q_sine_low);
    i_sine <= (32'(i_sine_high) <<< 8) + 32'(i_sine_low);
    q_cosine <= (32'(q_cosine_high) <<< 8) + 32'(q_cosine_low);
    bypass_i <= early_i;
    bypass_q <= early_q;
    zero <= early_zero;
  end

  // combine the products, round and scale
  assign scaled_i = 19'((34'(i_cosine) - 34'(q_sine) + 34'(2 ** 14)) >>> 15);
  assign scaled_q = 19'((34'(i_sine) + 34'(q_cosine) + 34'(2 ** 14)) >>> 15);

  // saturate to 16 bits
  assign rotated_i = scaled_i > 19'sd32767 ? 16'sd32767 : scaled_i < -19'sd32768 ? -16'sd32768 : scaled_i[15:0];
  assign rotated_q = scaled_q > 19'sd32767 ? 16'sd32767 : scaled_q < -19'sd32768 ? -16'sd32768 : scaled_q[15:0];

  // zero outside the band, bypass without rotation
  assign out_i = !rotate ? bypass_i : zero ? '0 : rotated_i;
  assign out_q = !rotate ? bypass_q : zero ? '0 : rotated_q;

endmodule
