// Radix-2 butterfly of a feedback stage
module asp_fft_butterfly #(
  parameter int WIDTH_IN = 16,
  parameter int WIDTH_OUT = 16,
  parameter bit HALVE = 1'b0
) (
  input  logic inverse,
  input  logic butterfly,
  input  logic signed [WIDTH_IN-1:0] forward_i,
  input  logic signed [WIDTH_IN-1:0] forward_q,
  input  logic signed [WIDTH_IN-1:0] inverse_i,
  input  logic signed [WIDTH_IN-1:0] inverse_q,
  input  logic [2*WIDTH_OUT-1:0] read_sample,
  output logic [2*WIDTH_OUT-1:0] out_sample,
  output logic [2*WIDTH_OUT-1:0] write_sample
);

  logic signed [WIDTH_OUT-1:0] in_i;
  logic signed [WIDTH_OUT-1:0] in_q;
  logic signed [WIDTH_OUT-1:0] delayed_i;
  logic signed [WIDTH_OUT-1:0] delayed_q;
  logic signed [WIDTH_OUT-1:0] sum_i;
  logic signed [WIDTH_OUT-1:0] sum_q;
  logic signed [WIDTH_OUT-1:0] difference_i;
  logic signed [WIDTH_OUT-1:0] difference_q;

  // select the input of the pass direction
  assign in_i = inverse ? WIDTH_OUT'(inverse_i) : WIDTH_OUT'(forward_i);
  assign in_q = inverse ? WIDTH_OUT'(inverse_q) : WIDTH_OUT'(forward_q);

  assign delayed_i = read_sample[2*WIDTH_OUT-1:WIDTH_OUT];
  assign delayed_q = read_sample[WIDTH_OUT-1:0];

  // add and subtract the delayed sample and the new one
  if (HALVE) begin : g_halve
    logic signed [WIDTH_OUT:0] half_difference_i;
    logic signed [WIDTH_OUT:0] half_difference_q;

    assign sum_i = WIDTH_OUT'(((WIDTH_OUT+1)'(delayed_i) + (WIDTH_OUT+1)'(in_i) + (WIDTH_OUT+1)'(1)) >>> 1);
    assign sum_q = WIDTH_OUT'(((WIDTH_OUT+1)'(delayed_q) + (WIDTH_OUT+1)'(in_q) + (WIDTH_OUT+1)'(1)) >>> 1);
    assign half_difference_i = (WIDTH_OUT+1)'(((WIDTH_OUT+2)'(delayed_i) - (WIDTH_OUT+2)'(in_i) + (WIDTH_OUT+2)'(1)) >>> 1);
    assign half_difference_q = (WIDTH_OUT+1)'(((WIDTH_OUT+2)'(delayed_q) - (WIDTH_OUT+2)'(in_q) + (WIDTH_OUT+2)'(1)) >>> 1);

    // A half sum always fits. A half difference reaches +2**(WIDTH_OUT-1) for the two
    // extremes, and saturates.
    assign difference_i = half_difference_i[WIDTH_OUT] != half_difference_i[WIDTH_OUT-1] ? {1'b0, {(WIDTH_OUT-1){1'b1}}} : half_difference_i[WIDTH_OUT-1:0];
    assign difference_q = half_difference_q[WIDTH_OUT] != half_difference_q[WIDTH_OUT-1] ? {1'b0, {(WIDTH_OUT-1){1'b1}}} : half_difference_q[WIDTH_OUT-1:0];
  end else begin : g_full
    assign sum_i = delayed_i + in_i;
    assign sum_q = delayed_q + in_q;
    assign difference_i = delayed_i - in_i;
    assign difference_q = delayed_q - in_q;
  end

  // pass the delayed sample or the sum on, store the new sample or the difference
  assign out_sample = butterfly ? {sum_i, sum_q} : read_sample;
  assign write_sample = butterfly ? {difference_i, difference_q} : {in_i, in_q};

endmodule
