// Feedback stage with a flip-flop delay line
module asp_fft_stage_flops #(
  parameter int SPAN = 16,
  parameter int WIDTH_IN = 20,
  parameter int WIDTH_OUT = 21
) (
  input  logic clk,
  input  logic inverse,
  input  logic butterfly,
  input  logic signed [WIDTH_IN-1:0] forward_i,
  input  logic signed [WIDTH_IN-1:0] forward_q,
  input  logic signed [WIDTH_IN-1:0] inverse_i,
  input  logic signed [WIDTH_IN-1:0] inverse_q,
  output logic signed [WIDTH_OUT-1:0] out_i,
  output logic signed [WIDTH_OUT-1:0] out_q
);

  // A packed array keeps synthesis from taking the line for a memory, which renames its bits
  logic [SPAN-1:0][2*WIDTH_OUT-1:0] line;
  logic [2*WIDTH_OUT-1:0] out_sample;
  logic [2*WIDTH_OUT-1:0] write_sample;

  asp_fft_butterfly #(
    .WIDTH_IN (WIDTH_IN),
    .WIDTH_OUT(WIDTH_OUT),
    .HALVE    (1'b0)
  ) u_butterfly (
    .inverse     (inverse),
    .butterfly   (butterfly),
    .forward_i   (forward_i),
    .forward_q   (forward_q),
    .inverse_i   (inverse_i),
    .inverse_q   (inverse_q),
    .read_sample (line[SPAN-1]),
    .out_sample  (out_sample),
    .write_sample(write_sample)
  );

  always_ff @(posedge clk) begin
    out_i <= out_sample[2*WIDTH_OUT-1:WIDTH_OUT];
    out_q <= out_sample[WIDTH_OUT-1:0];
  end

  // shift the delay line
  always_ff @(posedge clk) begin
    line[0] <= write_sample;
    for (int k = 1; k < SPAN; k++) begin
      line[k] <= line[k-1];
    end
  end

endmodule
