// Register file on clk
module asp_reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  output logic         acknowledge,
  input  logic [11:2]  hold_address,
  input  logic         hold_write,
  input  logic [31:0]  hold_wdata,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  output logic [2:0]   cfg_scale_fwd,
  output logic [2:0]   cfg_scale_inv,
  output logic [19:0]  cfg_pitch,
  output logic [47:0]  cfg_wavelength,
  output logic [127:0] cfg_dz,
  output logic [71:0]  cfg_field_base,
  output logic [23:0]  cfg_scratch_p,
  output logic [23:0]  cfg_scratch_q,
  output logic [287:0] cfg_layer_base,
  output logic [11:0]  cfg_steps,
  input  logic         stat_busy,
  input  logic         settings_locked,
  input  logic         stat_held,
  input  logic         stat_late_set,
  input  logic [3:0]   stat_step,
  input  logic [2:0]   stat_phase
);

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h004;
  localparam logic [11:0] SCALE_OFFSET = 12'h008;
  localparam logic [11:0] PITCH_OFFSET = 12'h00c;
  localparam logic [11:0] WAVELENGTH_OFFSET = 12'h010;
  localparam logic [11:0] DZ_OFFSET = 12'h020;
  localparam logic [11:0] FIELD_OFFSET = 12'h030;
  localparam logic [11:0] SCRATCHP_OFFSET = 12'h03c;
  localparam logic [11:0] SCRATCHQ_OFFSET = 12'h040;
  localparam logic [11:0] STEPS_OFFSET = 12'h044;
  localparam logic [11:0] LAYER_OFFSET = 12'h080;
  localparam logic [11:0] SATURATION_OFFSET = 12'h0f0;
  localparam logic [31:0] ID_VALUE = 32'h4153_5031;

  logic               reset_q;
  logic               request_seen;
  logic               capture;
  logic               access;
  logic [11:2]        address_word;
  logic [11:0]        address;
  logic               write;
  logic [31:0]        wdata;

  logic [2:0][15:0]   wavelength;
  logic [3:0][31:0]   dz;
  logic [2:0][23:0]   field_base;
  logic [11:0][23:0]  layer_base;
  logic               late;

  logic [2:0]         wavelength_select;
  logic [3:0]         dz_select;
  logic [2:0]         field_select;
  logic [11:0]        layer_select;
  logic               setting;
  logic               setting_write;
  logic               status_write;
  logic [31:0]        read_value;

  // Keep the reserved decode for the saturation flags of the respin
  // Both nets have no load in the base, and the keep attribute stops synthesis from
  // removing them.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic reserved_read;
  (* keep *) logic reserved_write;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the synchronized clk reset
  // rst_n falls at any point of a cycle. Only this flop samples it, so the other flip-flops
  // here all take the reset at one edge, one after the rest of the clk side, and the
  // acknowledge that hclk samples never goes metastable on it.
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // Synchronize the request
  asp_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (reset_q),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Capture the held transfer
  // The holding registers on hclk are stable from before the request rises until the
  // acknowledge falls, so they are taken here without a synchronizer.
  assign capture = request_seen && !acknowledge && !access;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      access <= 1'b0;
      address_word <= '0;
      write <= 1'b0;
      wdata <= 32'd0;
    end else begin
      access <= capture;
      if (capture) begin
        address_word <= hold_address;
        write <= hold_write;
        wdata <= hold_wdata;
      end
    end
  end

  // Decode the address
  assign address = {address_word, 2'b00};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      wavelength_select[c] = address == WAVELENGTH_OFFSET + 12'(4 * c);
      field_select[c] = address == FIELD_OFFSET + 12'(4 * c);
    end
    for (int l = 0; l < 4; l++) begin
      dz_select[l] = address == DZ_OFFSET + 12'(4 * l);
    end
    for (int s = 0; s < 12; s++) begin
      layer_select[s] = address == LAYER_OFFSET + 12'(4 * s);
    end
  end

  assign setting = address == SCALE_OFFSET
                || address == PITCH_OFFSET
                || |wavelength_select
                || |dz_select
                || |field_select
                || address == SCRATCHP_OFFSET
                || address == SCRATCHQ_OFFSET
                || address == STEPS_OFFSET
                || |layer_select;
  assign setting_write = access && write && setting && !settings_locked;
  assign status_write = access && write && address == STATUS_OFFSET;
  assign reserved_read = access && !write && address == SATURATION_OFFSET;
  assign reserved_write = access && write && address == SATURATION_OFFSET;

  // Write the settings
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cfg_scale_fwd <= 3'd0;
      cfg_scale_inv <= 3'd0;
      cfg_pitch <= 20'd0;
      wavelength <= '0;
      dz <= '0;
      field_base <= '0;
      cfg_scratch_p <= 24'd0;
      cfg_scratch_q <= 24'd0;
      cfg_steps <= 12'hfff;
      layer_base <= '0;
    end else if (setting_write) begin
      if (address == SCALE_OFFSET) begin
        cfg_scale_fwd <= wdata[2:0];
        cfg_scale_inv <= wdata[6:4];
      end
      if (address == PITCH_OFFSET) begin
        cfg_pitch <= wdata[19:0];
      end
      for (int c = 0; c < 3; c++) begin
        if (wavelength_select[c]) begin
          wavelength[c] <= wdata[15:0];
        end
        if (field_select[c]) begin
          field_base[c] <= wdata[23:0];
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (dz_select[l]) begin
          dz[l] <= wdata;
        end
      end
      if (address == SCRATCHP_OFFSET) begin
        cfg_scratch_p <= wdata[23:0];
      end
      if (address == SCRATCHQ_OFFSET) begin
        cfg_scratch_q <= wdata[23:0];
      end
      if (address == STEPS_OFFSET) begin
        cfg_steps <= wdata[11:0];
      end
      for (int s = 0; s < 12; s++) begin
        if (layer_select[s]) begin
          layer_base[s] <= wdata[23:0];
        end
      end
    end
  end

  // Keep the late flag
  // A new late event in the cycle of a clearing write wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      late <= 1'b0;
    end else if (stat_late_set) begin
      late <= 1'b1;
    end else if (status_write && wdata[2]) begin
      late <= 1'b0;
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (address)
      ID_OFFSET: read_value = ID_VALUE;
      STATUS_OFFSET: read_value = {21'd0, stat_phase, stat_step, 1'b0, late, stat_held, stat_busy};
      SCALE_OFFSET: read_value = {25'd0, cfg_scale_inv, 1'b0, cfg_scale_fwd};
      PITCH_OFFSET: read_value = {12'd0, cfg_pitch};
      SCRATCHP_OFFSET: read_value = {8'd0, cfg_scratch_p};
      SCRATCHQ_OFFSET: read_value = {8'd0, cfg_scratch_q};
      STEPS_OFFSET: read_value = {20'd0, cfg_steps};
      SATURATION_OFFSET: read_value = 32'd0;
      default: begin
        for (int c = 0; c < 3; c++) begin
          if (wavelength_select[c]) read_value = {16'd0, wavelength[c]};
          if (field_select[c]) read_value = {8'd0, field_base[c]};
        end
        for (int l = 0; l < 4; l++) begin
          if (dz_select[l]) read_value = dz[l];
        end
        for (int s = 0; s < 12; s++) begin
          if (layer_select[s]) read_value = {8'd0, layer_base[s]};
        end
      end
    endcase
  end

  // Answer the handshake
  // The response registers have no reset and load only while the acknowledge is low, so
  // they are stable whenever hclk can see the acknowledge high, across a clk reset too.
  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= read_value;
      response_error <= write && setting && settings_locked;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  assign cfg_wavelength = wavelength;
  assign cfg_dz = dz;
  assign cfg_field_base = field_base;
  assign cfg_layer_base = layer_base;

endmodule
