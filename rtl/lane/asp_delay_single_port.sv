// Single-port SRAM delay line, two samples a word
module asp_delay_single_port #(
  parameter int SPAN = 512,
  parameter int WIDTH = 16
) (
  input  logic clk,
  input  logic [$clog2(SPAN)-1:0] step_count,
  input  logic [2*WIDTH-1:0] write_sample,
  output logic [2*WIDTH-1:0] read_sample
);

  localparam int ADDRESS_BITS = $clog2(SPAN) - 1;

  logic [2*WIDTH-1:0] written;
  logic [2*WIDTH-1:0] held;
  logic [2*WIDTH-1:0] first;
  logic [2*WIDTH-1:0] second;
  logic [63:0] read_word;
  logic odd_step;
  logic [ADDRESS_BITS-1:0] pair_count;
  logic [ADDRESS_BITS-1:0] address;

  assign odd_step = step_count[0];
  assign pair_count = step_count[ADDRESS_BITS:1];

  // Hold the first sample of a pair one step longer than the second. The port reads in even
  // steps and writes in odd steps, and this extra step makes the loop length come out even.
  always_ff @(posedge clk) begin
    written <= write_sample;
    held <= written;
    first <= held;
  end

  // Write the pair in odd steps and read two words ahead in even steps, so that a sample
  // computed in step t is in the read register in step t + SPAN.
  assign address = odd_step ? pair_count : pair_count + ADDRESS_BITS'(2);

  if (SPAN == 512) begin : g_sram_256
    asp_sram_256x64 u_memory (
      .clk         (clk),
      .enable      (1'b1),
      .write_enable(odd_step),
      .address     (address),
      .write_data  ({first, held}),
      .read_data   (read_word)
    );
  end else begin : g_sram_128
    asp_sram_128x64 u_memory (
      .clk         (clk),
      .enable      (1'b1),
      .write_enable(odd_step),
      .address     (address),
      .write_data  ({first, held}),
      .read_data   (read_word)
    );
  end

  // unload the pair over two steps
  always_ff @(posedge clk) begin
    if (odd_step) begin
      read_sample <= read_word[63:32];
      second <= read_word[31:0];
    end else begin
      read_sample <= second;
    end
  end

endmodule
