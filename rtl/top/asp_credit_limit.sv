// Read credit limit
module asp_credit_limit (
  input  logic       clk,
  output logic [4:0] limit
);

  localparam logic [4:0] BASE_LIMIT = 5'd16;

  logic [4:0] tie;

  // The limit is 16 in the base and 24 after the respin, which moves the D input of
  // bit 3 to a high tie. Each bit has its own tie cell and its flip-flop is kept, so
  // synthesis neither merges nor folds the comparator that reads the limit.
  (* keep *) logic [4:0] limit_q;

  for (genvar b = 0; b < 5; b++) begin : bit_tie
    if (BASE_LIMIT[b]) begin : high
      asp_tie_hi u_tie (
        .high (tie[b])
      );
    end else begin : low
      asp_tie_lo u_tie (
        .low (tie[b])
      );
    end
  end

  always_ff @(posedge clk) begin
    limit_q <= tie;
  end

  assign limit = limit_q;

endmodule
