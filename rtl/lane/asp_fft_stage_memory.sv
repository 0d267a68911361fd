// Feedback stage with a memory delay line
module asp_fft_stage_memory #(
  parameter int SPAN = 512,
  parameter int WIDTH_IN = 16,
  parameter int WIDTH_OUT = 16
) (
  input  logic clk,
  input  logic inverse,
  input  logic [$clog2(SPAN)-1:0] step_count,
  input  logic butterfly,
  input  logic signed [WIDTH_IN-1:0] forward_i,
  input  logic signed [WIDTH_IN-1:0] forward_q,
  input  logic signed [WIDTH_IN-1:0] inverse_i,
  input  logic signed [WIDTH_IN-1:0] inverse_q,
  output logic signed [WIDTH_OUT-1:0] out_i,
  output logic signed [WIDTH_OUT-1:0] out_q
);

  logic [2*WIDTH_OUT-1:0] read_sample;
  logic [2*WIDTH_OUT-1:0] out_sample;
  logic [2*WIDTH_OUT-1:0] write_sample;

  asp_fft_butterfly #(
    .WIDTH_IN (WIDTH_IN),
    .WIDTH_OUT(WIDTH_OUT),
    .HALVE    (SPAN >= 128)
  ) u_butterfly (
    .inverse     (inverse),
    .butterfly   (butterfly),
    .forward_i   (forward_i),
    .forward_q   (forward_q),
    .inverse_i   (inverse_i),
    .inverse_q   (inverse_q),
    .read_sample (read_sample),
    .out_sample  (out_sample),
    .write_sample(write_sample)
  );

  always_ff @(posedge clk) begin
    out_i <= out_sample[2*WIDTH_OUT-1:WIDTH_OUT];
    out_q <= out_sample[WIDTH_OUT-1:0];
  end

  // delay line of SPAN steps, less the write and read registers
  if (SPAN >= 256) begin : g_single_port
    asp_delay_single_port #(
      .SPAN (SPAN),
      .WIDTH(WIDTH_OUT)
    ) u_delay (
      .clk         (clk),
      .step_count  (step_count),
      .write_sample(write_sample),
      .read_sample (read_sample)
    );
  end else if (SPAN == 128) begin : g_pair
    asp_delay_pair #(
      .WIDTH(WIDTH_OUT)
    ) u_delay (
      .clk         (clk),
      .step_count  (step_count),
      .write_sample(write_sample),
      .read_sample (read_sample)
    );
  end else begin : g_word
    asp_delay_word #(
      .SPAN (SPAN),
      .WIDTH(WIDTH_OUT)
    ) u_delay (
      .clk         (clk),
      .step_count  (step_count),
      .write_sample(write_sample),
      .read_sample (read_sample)
    );
  end

endmodule
