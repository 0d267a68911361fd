// Frame-memory write path
module asp_write_path (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        lane_valid,
  input  logic [3:0][255:0] lane_data,
  input  logic [3:0][23:0]  lane_address,
  output logic [3:0]        lane_taken,
  output logic [3:0]        lane_accepted,
  input  logic              turn_write_valid,
  input  logic [23:0]       turn_write_address,
  input  logic [255:0]      turn_write_data,
  output logic              turn_write_ready,
  output logic              turn_write_pending,
  output logic              fmw_valid,
  input  logic              fmw_ready,
  output logic [23:0]       fmw_addr,
  output logic [255:0]      fmw_data
);

  logic [3:0]   lane_select;
  logic         lane_any;
  logic         turn_select;
  logic [255:0] data;
  logic [23:0]  address;
  logic         port_free;
  logic         load;
  logic         port_clk;
  logic [3:0]   source_lane;
  logic         source_turn;

  // Choose the lowest lane with a beat, else the corner turn
  // The choice uses registered state only, so fmw_ready just enables the load.
  assign lane_any = lane_valid != 4'd0;
  assign turn_select = !lane_any;

  always_comb begin
    lane_select = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (lane_valid[k]) begin
        lane_select = 4'd1 << k;
      end
    end
  end

  always_comb begin
    address = turn_select ? turn_write_address : 24'd0;
    data = turn_select ? turn_write_data : 256'd0;
    for (int k = 0; k < 4; k++) begin
      if (lane_select[k]) begin
        address = address | lane_address[k];
        data = data | lane_data[k];
      end
    end
  end

  // port register
  assign port_free = !fmw_valid || fmw_ready;
  assign load = port_free && (lane_any || turn_write_valid);
  assign lane_taken = {4{port_free}} & lane_select;
  assign turn_write_ready = port_free && turn_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmw_valid <= 1'b0;
      source_lane <= 4'd0;
      source_turn <= 1'b0;
    end else if (port_free) begin
      fmw_valid <= load;
      source_lane <= lane_select;
      source_turn <= turn_select && turn_write_valid;
    end
  end

  asp_icg u_port_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    fmw_addr <= address;
    fmw_data <= data;
  end

  // acceptance by source
  assign lane_accepted = {4{fmw_valid && fmw_ready}} & source_lane;
  assign turn_write_pending = fmw_valid && source_turn;

endmodule
