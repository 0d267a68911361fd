// Narrowing to 16 bits
module asp_narrow #(
  parameter int WIDTH = 23
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic [2:0] shift,
  output logic signed [15:0] narrowed,
  output logic saturated
);

  logic signed [WIDTH:0] shifted;
  logic signed [WIDTH:0] rounded;

  // Shift 2 * value right by the shift, add one and halve. This is round_shift for every
  // shift, including zero.
  assign shifted = $signed({value, 1'b0}) >>> shift;
  assign rounded = (shifted + (WIDTH+1)'(1)) >>> 1;

  // saturate to 16 bits
  assign saturated = rounded > (WIDTH+1)'(32767) || rounded < -(WIDTH+1)'(32768);
  assign narrowed = rounded > (WIDTH+1)'(32767) ? 16'sd32767 : rounded < -(WIDTH+1)'(32768) ? -16'sd32768 : rounded[15:0];

endmodule
