// Pipelined divider
module asp_divide #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic clk,
  input  logic [19:0] dividend,
  input  logic [24:0] root,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic [31:0] quotient,
  output logic [SIDE_WIDTH-1:0] side_out
);

  // The quotient is floor(dividend * 2**36 / (2**24 + root)), one bit an iteration by
  // non-restoring recurrence, two iterations a step. The divisor lies in 2**24 to 2**25, so
  // the remainder stays within 26 bits and every iteration is exact modulo 2**26.
  localparam int ITERATIONS = 32;

  for (genvar n = 0; n < ITERATIONS; n++) begin : g_iteration
    logic [25:0] remainder_in;
    logic [24:0] root_in;
    logic [n:0] quotient_in;
    logic [SIDE_WIDTH-1:0] side_iteration;
    logic [25:0] divisor;
    logic [n:0] partial_quotient;

    // The last iteration needs only the remainder's sign.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] remainder;
    /* verilator lint_on UNUSEDSIGNAL */

    // The dividend's bits above 2**32 form the first remainder, which is below the divisor.
    if (n == 0) begin : g_source
      assign remainder_in = {2'b00, dividend, 4'b0000};
      assign root_in = root;
      assign quotient_in = '0;
      assign side_iteration = side_in;
    end else begin : g_source
      assign remainder_in = g_iteration[n-1].g_link.remainder_out;
      assign root_in = g_iteration[n-1].g_link.root_out;
      assign quotient_in = {1'b0, g_iteration[n-1].g_link.quotient_out};
      assign side_iteration = g_iteration[n-1].g_link.side;
    end

    assign divisor = 26'(root_in) + 26'(2 ** 24);

    // subtract after a remainder of zero or more, else add
    assign remainder = {remainder_in[24:0], 1'b0} + (divisor ^ {26{!remainder_in[25]}}) + 26'(!remainder_in[25]);
    assign partial_quotient = (n+1)'({quotient_in, !remainder[25]});

    // register every second iteration
    if (n == ITERATIONS - 1) begin : g_link
      logic [n:0] quotient_out;
      logic [SIDE_WIDTH-1:0] side;

      always_ff @(posedge clk) begin
        quotient_out <= partial_quotient;
        side <= side_iteration;
      end
    end else if (n % 2 == 1) begin : g_link
      logic [25:0] remainder_out;
      logic [24:0] root_out;
      logic [n:0] quotient_out;
      logic [SIDE_WIDTH-1:0] side;

      always_ff @(posedge clk) begin
        remainder_out <= remainder;
        root_out <= root_in;
        quotient_out <= partial_quotient;
        side <= side_iteration;
      end
    end else begin : g_link
      logic [25:0] remainder_out;
      logic [24:0] root_out;
      logic [n:0] quotient_out;
      logic [SIDE_WIDTH-1:0] side;

      assign remainder_out = remainder;
      assign root_out = root_in;
      assign quotient_out = partial_quotient;
      assign side = side_iteration;
    end
  end

  assign quotient = g_iteration[ITERATIONS-1].g_link.quotient_out;
  assign side_out = g_iteration[ITERATIONS-1].g_link.side;

endmodule
