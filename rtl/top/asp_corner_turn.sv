// Tile corner turn
module asp_corner_turn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [23:0]  cmd_src_base,
  input  logic [23:0]  cmd_dst_base,
  input  logic [4:0]   cmd_tile_row,
  output logic         idle,
  output logic         rd_valid,
  output logic [23:0]  rd_addr,
  input  logic         rd_ready,
  input  logic         rsp_valid,
  input  logic [255:0] rsp_data,
  output logic         wr_valid,
  output logic [23:0]  wr_addr,
  output logic [255:0] wr_data,
  input  logic         wr_ready
);

  localparam int BANKS = 8;
  localparam int SLOTS = 256;
  localparam int OUTPUT_DEPTH = 3;

  // command state
  logic                         read_active;
  logic                         read_active_next;
  logic                         handoff_pending;
  logic                         handoff_next;
  logic [23:0]                  read_source;
  logic [23:0]                  read_destination;
  logic [4:0]                   read_tile_row;
  logic                         command_accept;

  // request issue, index is {tile, row, beat}
  logic [11:0]                  issue_index;
  logic [8:0]                   reserved_slots;
  logic                         issue_allowed;
  logic                         issue_load;
  logic                         issue_last;
  logic [16:0]                  issue_offset;
  logic [23:0]                  issue_address;

  // request queue
  logic [23:0]                  request_address [2];
  logic                         request_write_pointer;
  logic                         request_read_pointer;
  logic [1:0]                   request_count;
  logic                         request_take;

  // bank fill, index is {layout, half, row, beat}
  logic [BANKS-1:0][31:0]       arrival_samples;
  logic [BANKS-1:0][31:0]       arrival_rotated;
  logic [8:0]                   arrival_index;
  logic                         return_valid;
  logic [BANKS-1:0][31:0]       return_samples;
  logic [8:0]                   return_index;
  logic                         fill_tile_end;
  logic [1:0]                   filled_tiles;

  // drain, index is {tile, column, group}
  logic                         drain_active;
  logic [23:0]                  drain_destination;
  logic [4:0]                   drain_tile_row;
  logic [11:0]                  drain_index;
  logic                         drain_go;
  logic                         drain_tile_end;
  logic                         drain_last;
  logic                         drain_take;
  logic [16:0]                  drain_offset;
  logic [23:0]                  drain_address;

  // tile banks
  logic                         bank_enable;
  logic                         bank_write;
  logic [7:0]                   bank_address [BANKS];
  logic [31:0]                  bank_write_data [BANKS];
  logic [31:0]                  bank_read_data [BANKS];

  // write buffer
  logic                         read_valid;
  logic [2:0]                   read_rotation;
  logic [23:0]                  read_address;
  logic [BANKS-1:0][31:0]       drained_samples;
  logic [255:0]                 output_data [OUTPUT_DEPTH];
  logic [23:0]                  output_address [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0]      output_tail;
  logic [OUTPUT_DEPTH-1:0]      output_head;
  logic [1:0]                   output_count;
  logic [1:0]                   output_reserved;
  logic                         write_accept;

  // command handshake
  assign command_accept = cmd_valid && cmd_ready;

  always_comb begin
    read_active_next = read_active;
    if (command_accept) begin
      read_active_next = 1'b1;
    end else if (issue_load && issue_last) begin
      read_active_next = 1'b0;
    end
  end

  always_comb begin
    handoff_next = handoff_pending;
    if (command_accept) begin
      handoff_next = 1'b1;
    end else if (drain_take) begin
      handoff_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      handoff_pending <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      read_active <= read_active_next;
      handoff_pending <= handoff_next;
      cmd_ready <= !read_active_next && !handoff_next;
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept) begin
      read_source <= cmd_src_base;
      read_destination <= cmd_dst_base;
      read_tile_row <= cmd_tile_row;
    end
  end

  // request issue
  // Returns cannot be refused, so a request is raised only after its bank slot is reserved.
  // Requests wait in a queue of two, so that the read engine's late rd_ready only moves
  // the queue's read side and never the address logic.
  assign issue_allowed = read_active && reserved_slots != 9'(SLOTS);
  assign issue_load = issue_allowed && request_count != 2'd2;
  assign issue_last = &issue_index;
  assign issue_offset = {read_tile_row, issue_index[6:2], issue_index[11:7], issue_index[1:0]};
  assign issue_address = read_source + 24'(issue_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_index <= 12'd0;
    end else if (issue_load) begin
      issue_index <= issue_index + 12'd1;
    end
  end

  // request queue
  assign request_take = rd_valid && rd_ready;
  assign rd_valid = request_count != 2'd0;
  assign rd_addr = request_address[request_read_pointer];

  always_ff @(posedge clk) begin
    if (issue_load) begin
      request_address[request_write_pointer] <= issue_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write_pointer <= 1'b0;
      request_read_pointer <= 1'b0;
      request_count <= 2'd0;
    end else begin
      request_write_pointer <= request_write_pointer ^ issue_load;
      request_read_pointer <= request_read_pointer ^ request_take;
      request_count <= request_count + 2'(issue_load) - 2'(request_take);
    end
  end

  // slot reservations
  // Tiles k and k + 2 share a half in transposed layouts, so the drain of a column beat of
  // tile k frees exactly the slots of the row beat with the same index in tile k + 2.
  // A slot is released one cycle after its bank read to keep the drain decision off this counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_slots <= 9'd0;
    end else if (issue_load && !read_valid) begin
      reserved_slots <= reserved_slots + 9'd1;
    end else if (read_valid && !issue_load) begin
      reserved_slots <= reserved_slots - 9'd1;
    end
  end

  // return register
  // Rotate each row beat into bank order as it arrives. Sample j of row r goes to bank (r + j) mod 8.
  assign arrival_samples = rsp_data;

  always_comb begin
    for (int m = 0; m < BANKS; m++) begin
      arrival_rotated[m] = arrival_samples[3'(m) - arrival_index[4:2]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      arrival_index <= 9'd0;
    end else begin
      return_valid <= rsp_valid;
      if (rsp_valid) begin
        arrival_index <= arrival_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_samples <= arrival_rotated;
    return_index <= arrival_index;
  end

  // bank fill
  assign fill_tile_end = &return_index[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_tiles <= 2'd0;
    end else begin
      filled_tiles <= filled_tiles
                    + 2'(return_valid && fill_tile_end)
                    - 2'(drain_go && drain_tile_end);
    end
  end

  // drain
  // A returned beat takes the banks first, and the drain uses the remaining cycles.
  assign drain_go = drain_active
                 && !return_valid
                 && filled_tiles != 2'd0
                 && output_reserved != 2'(OUTPUT_DEPTH);
  assign drain_tile_end = &drain_index[6:0];
  assign drain_last = &drain_index;
  assign drain_take = handoff_pending && !drain_active;
  assign drain_offset = {drain_index[11:7], drain_index[6:2], drain_tile_row, drain_index[1:0]};
  assign drain_address = drain_destination + 24'(drain_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_index <= 12'd0;
    end else begin
      if (drain_take) begin
        drain_active <= 1'b1;
      end else if (drain_go && drain_last) begin
        drain_active <= 1'b0;
      end
      if (drain_go) begin
        drain_index <= drain_index + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      drain_destination <= read_destination;
      drain_tile_row <= read_tile_row;
    end
  end

  // tile banks
  // Sample (r, c) of a tile lies in bank (r + c) mod 8. Tile k uses half k mod 2, at word
  // {r, c / 8} in the direct layout (k / 2 even) and at word {c, r / 8} in the transposed one.
  assign bank_enable = return_valid || drain_go;
  assign bank_write = return_valid;

  for (genvar m = 0; m < BANKS; m++) begin : bank
    logic [2:0] fill_column;
    logic [2:0] drain_row;
    logic [7:0] fill_word;
    logic [7:0] drain_word;

    assign fill_column = 3'(m) - return_index[4:2];
    assign drain_row = 3'(m) - drain_index[4:2];
    assign fill_word = return_index[8] ? {return_index[7], return_index[1:0], fill_column, return_index[6:5]} : return_index[7:0];
    assign drain_word = drain_index[8] ? drain_index[7:0] : {drain_index[7], drain_index[1:0], drain_row, drain_index[6:5]};
    assign bank_write_data[m] = return_samples[m];
    assign bank_address[m] = return_valid ? fill_word : drain_word;

    asp_sram_256x32 u_sram (
      .clk         (clk),
      .enable      (bank_enable),
      .write_enable(bank_write),
      .address     (bank_address[m]),
      .write_data  (bank_write_data[m]),
      .read_data   (bank_read_data[m])
    );
  end

  // bank read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    read_rotation <= drain_index[4:2];
    read_address <= drain_address;
  end

  // Rotate the column beat back into row order. The macro output is unknown except
  // in the cycle after a read, so it is captured only when read_valid is high.
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      drained_samples[i] = bank_read_data[3'(i) + read_rotation];
    end
  end

  // write buffer
  // A bank read reserves its buffer entry, so the write port can stall at any time.
  assign write_accept = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_reserved <= 2'd0;
      output_count <= 2'd0;
      output_tail <= OUTPUT_DEPTH'(1);
      output_head <= OUTPUT_DEPTH'(1);
    end else begin
      output_reserved <= output_reserved + 2'(drain_go) - 2'(write_accept);
      output_count <= output_count + 2'(read_valid) - 2'(write_accept);
      if (read_valid) begin
        output_tail <= {output_tail[OUTPUT_DEPTH-2:0], output_tail[OUTPUT_DEPTH-1]};
      end
      if (write_accept) begin
        output_head <= {output_head[OUTPUT_DEPTH-2:0], output_head[OUTPUT_DEPTH-1]};
      end
    end
  end

  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : entry
    always_ff @(posedge clk) begin
      if (read_valid && output_tail[e]) begin
        output_data[e] <= drained_samples;
        output_address[e] <= read_address;
      end
    end
  end

  // select the head entry
  // The head pointer is one-hot, so the output is a single AND-OR level behind it.
  always_comb begin
    wr_data = '0;
    wr_addr = '0;
    for (int e = 0; e < OUTPUT_DEPTH; e++) begin
      wr_data = wr_data | ({256{output_head[e]}} & output_data[e]);
      wr_addr = wr_addr | ({24{output_head[e]}} & output_address[e]);
    end
  end

  assign wr_valid = output_count != 2'd0;

  // status
  assign idle = !read_active && !handoff_pending && !drain_active && output_reserved == 2'd0;

endmodule
