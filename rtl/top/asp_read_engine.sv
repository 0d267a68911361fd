// Frame-memory read engine
module asp_read_engine (
  input  logic             clk,
  input  logic             rst_n,
  output logic             blocked,
  input  logic [23:0]      source_base,
  input  logic [23:0]      layer_base,
  input  logic [3:0]       field_want,
  input  logic [3:0]       layer_want,
  input  logic [3:0][5:0]  field_fill,
  input  logic [3:0][5:0]  layer_fill,
  input  logic [3:0][16:0] field_offset,
  input  logic [3:0][15:0] layer_offset,
  output logic [3:0]       field_grant,
  output logic [3:0]       layer_grant,
  input  logic             turn_read_valid,
  input  logic [23:0]      turn_read_address,
  output logic             turn_read_ready,
  output logic             fmr_req_valid,
  input  logic             fmr_req_ready,
  output logic [23:0]      fmr_req_addr,
  input  logic             fmr_rsp_valid,
  input  logic [255:0]     fmr_rsp_data,
  output logic [3:0]       return_field,
  output logic [3:0]       return_layer,
  output logic             return_turn,
  output logic [255:0]     return_data
);

  localparam logic [3:0] TAG_TURN = 4'd8;

  // Returns of reads accepted before a reset arrive up to 16 cycles after it.
  localparam logic [4:0] WINDOW = 5'd20;

  logic [4:0]  window_count;

  // selection
  logic [1:0]  last_lane;
  logic [3:0]  lane_want;
  logic        select_space;
  logic [1:0]  grant_lane;
  logic        grant_layer;
  logic [3:0]  prefer_layer;
  logic        lane_push;
  logic        turn_push;
  logic        push;
  logic [3:0]  push_tag;

  // selected request
  logic        selected;
  logic [23:0] selected_base;
  logic [23:0] selected_value;
  logic [23:0] selected_address;

  // issue queue
  logic [23:0] queue_address [3];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [1:0]  queue_count;

  // request register and credits
  logic [4:0]  credit_limit;
  logic [4:0]  credit_count;
  (* keep *) logic [4:0] credit_up;
  (* keep *) logic [4:0] credit_down;
  logic        credit_return;
  logic        credit_open;
  logic        request_free;
  logic        request_load;

  // destination tags
  logic [3:0]  tag_queue [32];
  logic [4:0]  tag_write_pointer;
  logic [4:0]  tag_read_pointer;
  logic [4:0]  tag_read_next;
  logic [3:0]  next_tag;
  logic        return_valid;
  logic [8:0]  return_destination;

  // reset window
  // The engine issues nothing and drops every return until the window ends. Its flag is a
  // register of its own, since it gates the credit loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= WINDOW;
      blocked <= 1'b1;
    end else if (window_count != 5'd0) begin
      window_count <= window_count - 5'd1;
      blocked <= window_count != 5'd1;
    end
  end

  asp_credit_limit u_credit_limit (
    .clk   (clk),
    .limit (credit_limit)
  );

  // Serve the next lane after the last one served
  // The selected stage and the queue hold at most three requests.
  assign lane_want = field_want | layer_want;
  assign select_space = 3'(queue_count) + 3'(selected) < 3'd3 && !blocked;

  always_comb begin
    grant_lane = last_lane;
    for (int i = 4; i >= 1; i--) begin
      if (lane_want[last_lane + 2'(i)]) begin
        grant_lane = last_lane + 2'(i);
      end
    end
  end

  // Take the stream of the lane whose read-ahead lasts fewer steps
  // A field beat lasts 8 steps and a layer beat 16. The comparison is registered, so it
  // may be a cycle old, which only changes the order of two wanted reads.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      prefer_layer[k] <= {1'b0, field_fill[k]} > {layer_fill[k], 1'b0};
    end
  end

  assign grant_layer = layer_want[grant_lane] && (!field_want[grant_lane] || prefer_layer[grant_lane]);

  assign lane_push = select_space && lane_want != 4'd0;
  assign turn_read_ready = select_space && lane_want == 4'd0;
  assign turn_push = turn_read_ready && turn_read_valid;
  assign push = lane_push || turn_push;
  assign push_tag = lane_push ? {1'b0, grant_layer, grant_lane} : TAG_TURN;

  always_comb begin
    field_grant = 4'd0;
    layer_grant = 4'd0;
    field_grant[grant_lane] = lane_push && !grant_layer;
    layer_grant[grant_lane] = lane_push && grant_layer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
      selected <= 1'b0;
    end else begin
      if (lane_push) begin
        last_lane <= grant_lane;
      end
      selected <= push;
    end
  end

  // Hold the lane offset or the corner-turn address for one cycle, with its region base
  // The corner turn's addresses are absolute, so their base is zero.
  always_ff @(posedge clk) begin
    if (push) begin
      if (lane_push) begin
        selected_base <= grant_layer ? layer_base : source_base;
        selected_value <= grant_layer ? 24'(layer_offset[grant_lane]) : 24'(field_offset[grant_lane]);
      end else begin
        selected_base <= 24'd0;
        selected_value <= turn_read_address;
      end
    end
  end

  // Add the region base in a cycle of its own
  assign selected_address = selected_base + selected_value;

  // issue queue
  always_ff @(posedge clk) begin
    if (selected) begin
      queue_address[queue_write_pointer] <= selected_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (selected) begin
        queue_write_pointer <= queue_write_pointer == 2'd2 ? 2'd0 : queue_write_pointer + 2'd1;
      end
      if (request_load) begin
        queue_read_pointer <= queue_read_pointer == 2'd2 ? 2'd0 : queue_read_pointer + 2'd1;
      end
      if (selected && !request_load) begin
        queue_count <= queue_count + 2'd1;
      end else if (!selected && request_load) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // credit loop
  // fmr_rsp_valid comes straight from its pin, so a credit is reused in the cycle of
  // its return. Everything else on this path is decided from registers. The next counts
  // are kept as nets, so that synthesis leaves the pins at the last multiplexer.
  assign credit_up = credit_count + 5'd1;
  assign credit_down = credit_count - 5'd1;
  assign credit_return = fmr_rsp_valid && !blocked;
  assign credit_open = credit_count < credit_limit || credit_return;
  assign request_free = !fmr_req_valid || fmr_req_ready;
  assign request_load = queue_count != 2'd0 && credit_open && request_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 5'd0;
      fmr_req_valid <= 1'b0;
    end else begin
      if (request_load && !credit_return) begin
        credit_count <= credit_up;
      end else if (!request_load && credit_return) begin
        credit_count <= credit_down;
      end
      fmr_req_valid <= request_load || !request_free;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      fmr_req_addr <= queue_address[queue_read_pointer];
    end
  end

  // destination tags in request order
  always_ff @(posedge clk) begin
    if (push) begin
      tag_queue[tag_write_pointer] <= push_tag;
    end
  end

  // Decode the destination of the next return a cycle ahead
  // A tag is written at least four cycles before its return, so the lookahead never
  // reads an entry that is being written for the same return.
  assign tag_read_next = tag_read_pointer + 5'(return_valid);
  assign next_tag = tag_queue[tag_read_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= 5'd0;
      tag_read_pointer <= 5'd0;
      return_destination <= 9'd0;
    end else begin
      tag_write_pointer <= tag_write_pointer + 5'(push);
      tag_read_pointer <= tag_read_next;
      return_destination <= 9'd1 << next_tag;
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= fmr_rsp_data;
  end

  assign return_field = {4{return_valid}} & return_destination[3:0];
  assign return_layer = {4{return_valid}} & return_destination[7:4];
  assign return_turn = return_valid && return_destination[8];

endmodule
