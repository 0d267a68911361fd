// Register-file delay line, one sample a word
module asp_delay_word #(
  parameter int SPAN = 64,
  parameter int WIDTH = 23
) (
  input  logic clk,
  input  logic [$clog2(SPAN)-1:0] step_count,
  input  logic [2*WIDTH-1:0] write_sample,
  output logic [2*WIDTH-1:0] read_sample
);

  localparam int ADDRESS_BITS = $clog2(SPAN);

  logic [2*WIDTH-1:0] written;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;

  // register the butterfly result
  always_ff @(posedge clk) begin
    written <= write_sample;
  end

  // Read three words ahead of the write, so that a sample computed in step t is in the read
  // register in step t + SPAN.
  assign write_address = step_count;
  assign read_address = write_address + ADDRESS_BITS'(3);

  if (SPAN == 64) begin : g_regfile_64
    logic [63:0] write_word;

    // Each half of the word pads its sample to 32 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // I in the upper half, Q in the lower half
    assign write_word = {(32 - WIDTH)'(0), written[2*WIDTH-1:WIDTH], (32 - WIDTH)'(0), written[WIDTH-1:0]};

    asp_regfile_64x64 u_memory (
      .clk          (clk),
      .read_enable  (1'b1),
      .read_address (read_address),
      .read_data    (read_word),
      .write_enable (1'b1),
      .write_address(write_address),
      .write_data   (write_word)
    );

    always_ff @(posedge clk) begin
      read_sample <= {read_word[32+WIDTH-1:32], read_word[WIDTH-1:0]};
    end
  end else begin : g_regfile_32
    logic [45:0] write_word;

    // Each half of the word pads its sample to 23 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_word = {(23 - WIDTH)'(0), written[2*WIDTH-1:WIDTH], (23 - WIDTH)'(0), written[WIDTH-1:0]};

    asp_regfile_32x46 u_memory (
      .clk          (clk),
      .read_enable  (1'b1),
      .read_address (read_address),
      .read_data    (read_word),
      .write_enable (1'b1),
      .write_address(write_address),
      .write_data   (write_word)
    );

    always_ff @(posedge clk) begin
      read_sample <= {read_word[23+WIDTH-1:23], read_word[WIDTH-1:0]};
    end
  end

endmodule
