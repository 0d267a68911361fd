// Lane input staging
module asp_staging #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         use_field,
  input  logic         use_layer,
  output logic         field_want,
  output logic [5:0]   field_fill,
  output logic [16:0]  field_offset,
  input  logic         field_grant,
  output logic         layer_want,
  output logic [5:0]   layer_fill,
  output logic [15:0]  layer_offset,
  input  logic         layer_grant,
  input  logic         return_field,
  input  logic         return_layer,
  input  logic [255:0] return_data,
  input  logic         consume,
  output logic         sample_ready,
  output logic [31:0]  field_sample,
  output logic [15:0]  layer_pixel
);

  // Each stream has a ring of 32 words, enough for the 24 credits of the respin.
  localparam logic [5:0] RING = 6'd32;

  // Count up, down or hold
  function automatic logic [5:0] count(input logic [5:0] value, input logic up, input logic down);
    case ({up, down})
      2'b10: return value + 6'd1;
      2'b01: return value - 6'd1;
      default: return value;
    endcase
  endfunction

  // field stream
  logic [15:0]  field_requested;
  logic [15:0]  field_requested_up;
  logic [5:0]   field_reserved;
  logic [5:0]   field_stored;
  logic [4:0]   field_write_pointer;
  logic [4:0]   field_read_pointer;
  logic [3:0]   field_available;
  logic [3:0]   field_after_take;
  logic [3:0]   field_after_hold;
  logic [3:0]   field_available_next;
  logic         field_take;
  logic         field_want_granted;
  logic         field_want_held;
  logic         field_due;
  logic         field_read;
  logic         field_load;
  logic         field_clk;
  logic [255:0] field_beat;
  logic [127:0] field_hold;
  logic [12:0]  field_pick;
  logic [12:0][31:0] field_words;
  logic [31:0]  field_selected;

  // layer stream
  logic [14:0]  layer_requested;
  logic [14:0]  layer_requested_up;
  logic [5:0]   layer_reserved;
  logic [5:0]   layer_stored;
  logic [4:0]   layer_write_pointer;
  logic [4:0]   layer_read_pointer;
  logic [4:0]   layer_available;
  logic [4:0]   layer_after_take;
  logic [4:0]   layer_after_hold;
  logic [4:0]   layer_available_next;
  logic         ready_after_take;
  logic         ready_after_hold;
  logic         layer_take;
  logic         layer_want_granted;
  logic         layer_want_held;
  logic         layer_due;
  logic         layer_read;
  logic         layer_load;
  logic         layer_clk;
  logic [255:0] layer_beat;
  logic [95:0]  layer_hold;
  logic [22:0]  layer_pick;
  logic [22:0][15:0] layer_words;
  logic [15:0]  layer_selected;

  // macro port
  logic         port_write;
  logic         port_enable;
  logic [5:0]   port_address;
  logic [255:0] read_data;

  // requests
  // The read engine's grant comes back from the middle of the band, so each want is
  // registered from both outcomes of this cycle's grant.
  assign field_want_granted = use_field && !field_requested_up[15] && count(field_reserved, 1'b1, field_read) != RING;
  assign field_want_held = use_field && !field_requested[15] && count(field_reserved, 1'b0, field_read) != RING;
  assign layer_want_granted = use_layer && !layer_requested_up[14] && count(layer_reserved, 1'b1, layer_read) != RING;
  assign layer_want_held = use_layer && !layer_requested[14] && count(layer_reserved, 1'b0, layer_read) != RING;
  assign field_fill = field_reserved;
  assign layer_fill = layer_reserved;
  assign field_offset = {field_requested[14:7], LANE, field_requested[6:0]};
  assign layer_offset = {layer_requested[13:6], LANE, layer_requested[5:0]};

  // Read a beat once four field samples or six layer pixels are left
  // The beat loads one cycle after its read, so up to that many old samples move to the
  // hold register. The read does not wait for this cycle's consume, which arrives late
  // from the feed. Two cycles of slack let it wait behind two returns in a row, which
  // random latency can bring to one lane as a layer beat and then a field beat.
  assign field_take = consume && use_field;
  assign layer_take = consume && use_layer;
  assign field_due = use_field && field_stored != 6'd0 && !field_load && field_available <= 4'd4;
  assign layer_due = use_layer && layer_stored != 6'd0 && !layer_load && layer_available <= 5'd6;

  // Form both next levels and their decodes, so that consume only selects one
  assign field_after_take = field_load ? field_available + 4'd7 : field_available - 4'd1;
  assign field_after_hold = field_load ? field_available + 4'd8 : field_available;
  assign layer_after_take = layer_load ? layer_available + 5'd15 : layer_available - 5'd1;
  assign layer_after_hold = layer_load ? layer_available + 5'd16 : layer_available;
  assign field_available_next = field_take ? field_after_take : field_after_hold;
  assign ready_after_take = (!use_field || field_after_take != 4'd0) && (!use_layer || layer_after_take != 5'd0);
  assign ready_after_hold = (!use_field || field_after_hold != 4'd0) && (!use_layer || layer_after_hold != 5'd0);
  assign layer_available_next = layer_take ? layer_after_take : layer_after_hold;
  assign field_requested_up = field_requested + 16'd1;
  assign layer_requested_up = layer_requested + 15'd1;

  // Give the port to a return first, then to the field, then to the layer
  assign port_write = return_field || return_layer;
  assign field_read = field_due && !port_write;
  assign layer_read = layer_due && !port_write && !field_read;
  assign port_enable = port_write || field_read || layer_read;

  always_comb begin
    if (return_layer) begin
      port_address = {1'b1, layer_write_pointer};
    end else if (return_field) begin
      port_address = {1'b0, field_write_pointer};
    end else if (field_read) begin
      port_address = {1'b0, field_read_pointer};
    end else begin
      port_address = {1'b1, layer_read_pointer};
    end
  end

  asp_sram_64x256 u_sram (
    .clk          (clk),
    .enable       (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (return_data),
    .read_data    (read_data)
  );

  // ring state
  // Counters add the late grant, return and read signals only in their last multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      field_requested <= 16'd0;
      field_reserved <= 6'd0;
      field_stored <= 6'd0;
      field_write_pointer <= 5'd0;
      field_read_pointer <= 5'd0;
      field_available <= 4'd0;
      field_load <= 1'b0;
      field_want <= 1'b0;
      layer_requested <= 15'd0;
      layer_reserved <= 6'd0;
      layer_stored <= 6'd0;
      layer_write_pointer <= 5'd0;
      layer_read_pointer <= 5'd0;
      layer_available <= 5'd0;
      layer_load <= 1'b0;
      layer_want <= 1'b0;
      sample_ready <= 1'b0;
      field_pick <= 13'd1;
      layer_pick <= 23'd1;
    end else begin
      if (field_grant) begin
        field_requested <= field_requested_up;
      end
      if (return_field) begin
        field_write_pointer <= field_write_pointer + 5'd1;
      end
      if (field_read) begin
        field_read_pointer <= field_read_pointer + 5'd1;
      end
      field_reserved <= count(field_reserved, field_grant, field_read);
      field_stored <= count(field_stored, return_field, field_read);
      field_available <= field_available_next;
      field_load <= field_read;
      field_want <= field_grant ? field_want_granted : field_want_held;
      if (layer_grant) begin
        layer_requested <= layer_requested_up;
      end
      if (return_layer) begin
        layer_write_pointer <= layer_write_pointer + 5'd1;
      end
      if (layer_read) begin
        layer_read_pointer <= layer_read_pointer + 5'd1;
      end
      layer_reserved <= count(layer_reserved, layer_grant, layer_read);
      layer_stored <= count(layer_stored, return_layer, layer_read);
      layer_available <= layer_available_next;
      layer_load <= layer_read;
      layer_want <= layer_grant ? layer_want_granted : layer_want_held;
      sample_ready <= consume ? ready_after_take : ready_after_hold;
      field_pick <= field_take ? 13'd1 << field_after_take : 13'd1 << field_after_hold;
      layer_pick <= layer_take ? 23'd1 << layer_after_take : 23'd1 << layer_after_hold;
    end
  end

  // beat registers
  asp_icg u_field_gate (
    .clk         (clk),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  asp_icg u_layer_gate (
    .clk         (clk),
    .enable      (layer_load),
    .test_enable (scan_en),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge field_clk) begin
    field_beat <= read_data;
    field_hold <= field_beat[255:128];
  end

  always_ff @(posedge layer_clk) begin
    layer_beat <= read_data;
    layer_hold <= layer_beat[255:160];
  end

  // Select the oldest sample, held samples first
  // The level is also kept one-hot, so the selection is a plain AND-OR.
  assign field_words[12] = field_hold[31:0];
  assign field_words[11] = field_hold[63:32];
  assign field_words[10] = field_hold[95:64];
  assign field_words[9] = field_hold[127:96];
  assign field_words[0] = field_beat[255:224];

  for (genvar k = 1; k <= 8; k++) begin : field_beat_words
    assign field_words[k] = field_beat[32 * (8 - k) +: 32];
  end

  assign layer_words[22] = layer_hold[15:0];
  assign layer_words[21] = layer_hold[31:16];
  assign layer_words[20] = layer_hold[47:32];
  assign layer_words[19] = layer_hold[63:48];
  assign layer_words[18] = layer_hold[79:64];
  assign layer_words[17] = layer_hold[95:80];
  assign layer_words[0] = layer_beat[255:240];

  for (genvar k = 1; k <= 16; k++) begin : layer_beat_words
    assign layer_words[k] = layer_beat[16 * (16 - k) +: 16];
  end

  always_comb begin
    field_selected = 32'd0;
    for (int k = 0; k < 13; k++) begin
      field_selected = field_selected | (field_pick[k] ? field_words[k] : 32'd0);
    end
  end

  always_comb begin
    layer_selected = 16'd0;
    for (int k = 0; k < 23; k++) begin
      layer_selected = layer_selected | (layer_pick[k] ? layer_words[k] : 16'd0);
    end
  end

  // A stream that the pass does not read gives zero
  assign field_sample = use_field ? field_selected : 32'd0;
  assign layer_pixel = use_layer ? layer_selected : 16'd0;

endmodule
