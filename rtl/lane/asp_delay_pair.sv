// Register-file delay line, two samples a word
module asp_delay_pair #(
  parameter int WIDTH = 16
) (
  input  logic clk,
  input  logic [6:0] step_count,
  input  logic [2*WIDTH-1:0] write_sample,
  output logic [2*WIDTH-1:0] read_sample
);

  logic [2*WIDTH-1:0] written;
  logic [2*WIDTH-1:0] held;
  logic [2*WIDTH-1:0] second;
  logic [63:0] read_word;
  logic odd_step;
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign odd_step = step_count[0];

  // register the butterfly result and the one before it
  always_ff @(posedge clk) begin
    written <= write_sample;
    held <= written;
  end

  // Write each pair in an even step and read two words ahead in the same step, so that a
  // sample computed in step t is in the read register in step t + 128.
  assign write_address = step_count[6:1];
  assign read_address = write_address + 6'd2;

  asp_regfile_64x64 u_memory (
    .clk          (clk),
    .read_enable  (!odd_step),
    .read_address (read_address),
    .read_data    (read_word),
    .write_enable (!odd_step),
    .write_address(write_address),
    .write_data   ({held, written})
  );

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
