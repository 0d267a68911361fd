// Lane output collection
module asp_lane_collect #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic [23:0]  destination_base,
  input  logic         out_valid,
  input  logic         out_first,
  input  logic [31:0]  out_data,
  output logic         ready_valid,
  output logic [255:0] ready_data,
  output logic [23:0]  ready_address,
  input  logic         taken,
  input  logic         accepted,
  output logic [4:0]   occupancy_next,
  output logic         handed_all,
  output logic [15:0]  accepted_count
);

  logic         shift_clk;
  logic         ready_clk;
  logic [255:0] packing;
  logic [3:0]   packed_count;
  logic [3:0]   packed_next;
  logic         transfer;
  logic [15:0]  transfer_count;
  (* keep *) logic [15:0] accepted_up;

  // Pack eight samples a beat, element 0 in the low bits
  // The packing register is the first register behind the lane's output pins.
  asp_icg u_shift_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    packing <= {out_data, packing[255:32]};
  end

  // Move a full beat to the ready register while new samples keep arriving
  assign transfer = packed_count == 4'd8 && !ready_valid;
  assign packed_next = (transfer ? 4'd0 : packed_count) + 4'(out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      packed_count <= 4'd0;
    end else begin
      packed_count <= packed_next;
    end
  end

  // Beats leave in row order, so the transfer count gives the write address
  asp_icg u_ready_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    ready_data <= packing;
    ready_address <= destination_base + 24'({transfer_count[14:7], LANE, transfer_count[6:0]});
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      ready_valid <= 1'b0;
      transfer_count <= 16'd0;
      accepted_count <= 16'd0;
    end else begin
      if (transfer) begin
        ready_valid <= 1'b1;
      end else if (taken) begin
        ready_valid <= 1'b0;
      end
      if (transfer) begin
        transfer_count <= transfer_count + 16'd1;
      end
      if (accepted) begin
        accepted_count <= accepted_up;
      end
    end
  end

  assign handed_all = transfer_count[15] && !ready_valid;

  // Prepare the next write count, kept as a net so that fmw_ready only enables its load
  assign accepted_up = accepted_count + 16'd1;

  // Bound the next occupancy from above, as if the ready beat stayed
  assign occupancy_next = 5'(packed_next) + (ready_valid || transfer ? 5'd8 : 5'd0);

`ifndef SYNTHESIS
  // A row starts on a beat boundary and never meets a full packing register
  always @(posedge clk) begin
    if (rst_n && out_valid && out_first && packed_count != 4'd0 && packed_count != 4'd8) begin
      $error("lane %0d: row start off a beat boundary", LANE);
    end
    if (rst_n && out_valid && packed_count == 4'd8 && !transfer) begin
      $error("lane %0d: output sample lost", LANE);
    end
  end
`endif

endmodule
