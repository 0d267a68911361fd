// Pipelined integer square root
module asp_square_root #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic clk,
  input  logic [24:0] radicand,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic [24:0] root,
  output logic [SIDE_WIDTH-1:0] side_out
);

  // The root is floor(sqrt(radicand * 2**24)), found one bit an iteration from the top by
  // non-restoring recurrence, two iterations a step. After iteration j the remainder fits
  // j + 3 bits and the root has j + 1 bits, so each iteration is exact at that width.
  localparam int ITERATIONS = 25;

  for (genvar j = 0; j < ITERATIONS; j++) begin : g_iteration
    logic [j+1:0] remainder_in;
    logic [j:0] root_in;
    logic [SIDE_WIDTH-1:0] side_iteration;
    logic [j:0] partial_root;

    // The last iteration needs only the top pair and the remainder's sign.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] pairs_in;
    logic [j+2:0] remainder;
    /* verilator lint_on UNUSEDSIGNAL */

    // The radicand's pairs of bits come from the top of a word shifted left each iteration,
    // and the last twelve pairs are the zeros of the factor 2**24.
    if (j == 0) begin : g_source
      assign remainder_in = '0;
      assign root_in = '0;
      assign pairs_in = {1'b0, radicand};
      assign side_iteration = side_in;
    end else begin : g_source
      assign remainder_in = g_iteration[j-1].g_link.remainder_out;
      assign root_in = {1'b0, g_iteration[j-1].g_link.root_out};
      assign pairs_in = g_iteration[j-1].g_link.pairs_out;
      assign side_iteration = g_iteration[j-1].g_link.side;
    end

    // Subtract 4q + 1 after a remainder of zero or more, else add 4q + 3. Both are a
    // single addition of 4q + 3 with q inverted for the subtraction.
    assign remainder = (j+3)'({remainder_in, pairs_in[25:24]} + {root_in ^ {(j+1){!remainder_in[j+1]}}, 2'b11});
    assign partial_root = (j+1)'({root_in, !remainder[j+2]});

    // register every second iteration
    if (j == ITERATIONS - 1) begin : g_link
      logic [j:0] root_out;
      logic [SIDE_WIDTH-1:0] side;

      always_ff @(posedge clk) begin
        root_out <= partial_root;
        side <= side_iteration;
      end
    end else if (j % 2 == 1) begin : g_link
      logic [j+2:0] remainder_out;
      logic [j:0] root_out;
      logic [25:0] pairs_out;
      logic [SIDE_WIDTH-1:0] side;

      always_ff @(posedge clk) begin
        remainder_out <= remainder;
        root_out <= partial_root;
        pairs_out <= pairs_in << 2;
        side <= side_iteration;
      end
    end else begin : g_link
      logic [j+2:0] remainder_out;
      logic [j:0] root_out;
      logic [25:0] pairs_out;
      logic [SIDE_WIDTH-1:0] side;

      assign remainder_out = remainder;
      assign root_out = partial_root;
      assign pairs_out = pairs_in << 2;
      assign side = side_iteration;
    end
  end

  assign root = g_iteration[ITERATIONS-1].g_link.root_out;
  assign side_out = g_iteration[ITERATIONS-1].g_link.side;

endmodule
