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

  always_ff @(posedge clk) begin
    i_cosine <= in_i * cosine;
    q_sine <= in_q * sine;
    i_sine <= in_i * sine;
    q_cosine <= in_q * cosine;
    bypass_i <= in_i;
    bypass_q <= in_q;
    zero <= outside;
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
