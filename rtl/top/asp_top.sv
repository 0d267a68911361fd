// Zvolen-ASP top level
module asp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         frame_sync,
  output logic         done,
  output logic         fmr_req_valid,
  input  logic         fmr_req_ready,
  output logic [23:0]  fmr_req_addr,
  input  logic         fmr_rsp_valid,
  input  logic [255:0] fmr_rsp_data,
  output logic         fmw_valid,
  input  logic         fmw_ready,
  output logic [23:0]  fmw_addr,
  output logic [255:0] fmw_data,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  // Chains 16 to 19 are the top's own and are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // resets
  logic                core_rst_n;
  logic                lane_reset_one;
  logic                lane_reset_two;

  // settings and status
  logic [2:0]          cfg_scale_fwd;
  logic [2:0]          cfg_scale_inv;
  logic [19:0]         cfg_pitch;
  logic [47:0]         cfg_wavelength;
  logic [127:0]        cfg_dz;
  logic [71:0]         cfg_field_base;
  logic [23:0]         cfg_scratch_p;
  logic [23:0]         cfg_scratch_q;
  logic [287:0]        cfg_layer_base;
  logic [11:0]         cfg_steps;
  logic                stat_busy;
  logic                settings_locked;
  logic                stat_held;
  logic                stat_late_set;
  logic [3:0]          stat_step;
  logic [2:0]          stat_phase;

  // step constants
  logic                derive_start;
  logic [15:0]         derive_lam;
  logic [19:0]         derive_pitch;
  logic [31:0]         derive_dz;
  logic                derive_ready;
  logic [15:0]         derive_frac_a;
  logic [31:0]         derive_coef_b;
  logic [33:0]         derive_coef_c;
  logic [9:0]          derive_k_limit;

  // pass
  logic                blocked;
  logic                pass_start;
  logic                pass_use_field;
  logic                pass_use_layer;
  logic [23:0]         pass_source_base;
  logic [23:0]         pass_layer_base;
  logic [23:0]         pass_destination_base;
  logic                lane_inverse;
  logic                lane_rotate;
  logic [2:0]          lane_scale;
  logic [15:0]         lane_frac_a;
  logic [31:0]         lane_coef_b;
  logic [33:0]         lane_coef_c;
  logic [9:0]          lane_k_limit;

  // reads
  logic [3:0]          field_want;
  logic [3:0]          layer_want;
  logic [3:0][5:0]     field_fill;
  logic [3:0][5:0]     layer_fill;
  logic [3:0][16:0]    field_offset;
  logic [3:0][15:0]    layer_offset;
  logic [3:0]          field_grant;
  logic [3:0]          layer_grant;
  logic [3:0]          return_field;
  logic [3:0]          return_layer;
  logic                return_turn;
  logic [255:0]        return_data;

  // lane feed
  logic                move;
  logic [3:0]          consume;
  logic [3:0]          sample_ready;
  logic [3:0][31:0]    field_sample;
  logic [3:0][15:0]    layer_pixel;
  logic                lane_in_valid;
  logic [3:0]          lane_in_first;
  logic [3:0][31:0]    lane_in_data;
  logic [3:0][9:0]     lane_row_index;

  // lane collection and writes
  logic [3:0]          lane_out_valid;
  logic [3:0]          lane_out_first;
  logic [3:0][31:0]    lane_out_data;
  logic [3:0]          ready_valid;
  logic [3:0][255:0]   ready_data;
  logic [3:0][23:0]    ready_address;
  logic [3:0]          lane_taken;
  logic [3:0]          lane_accepted;
  logic [3:0][4:0]     occupancy_next;
  logic [3:0]          handed_all;
  logic [3:0][15:0]    accepted_count;

  // corner turn
  logic                turn_cmd_valid;
  logic                turn_cmd_ready;
  logic [23:0]         turn_cmd_source;
  logic [23:0]         turn_cmd_destination;
  logic [4:0]          turn_cmd_tile_row;
  logic                turn_idle;
  logic                turn_read_valid;
  logic [23:0]         turn_read_address;
  logic                turn_read_ready;
  logic                turn_write_valid;
  logic [23:0]         turn_write_address;
  logic [255:0]        turn_write_data;
  logic                turn_write_ready;
  logic                turn_write_pending;

  // clk reset
  asp_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // Pipeline the reset to the lanes through two registers
  always_ff @(posedge clk) begin
    lane_reset_one <= core_rst_n;
    lane_reset_two <= lane_reset_one;
  end

  // registers
  asp_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_async    (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .cfg_scale_fwd  (cfg_scale_fwd),
    .cfg_scale_inv  (cfg_scale_inv),
    .cfg_pitch      (cfg_pitch),
    .cfg_wavelength (cfg_wavelength),
    .cfg_dz         (cfg_dz),
    .cfg_field_base (cfg_field_base),
    .cfg_scratch_p  (cfg_scratch_p),
    .cfg_scratch_q  (cfg_scratch_q),
    .cfg_layer_base (cfg_layer_base),
    .cfg_steps      (cfg_steps),
    .stat_busy      (stat_busy),
    .settings_locked (settings_locked),
    .stat_held      (stat_held),
    .stat_late_set  (stat_late_set),
    .stat_step      (stat_step),
    .stat_phase     (stat_phase)
  );

  // step constants
  asp_derive u_derive (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .start   (derive_start),
    .lam     (derive_lam),
    .pitch   (derive_pitch),
    .dz      (derive_dz),
    .ready   (derive_ready),
    .frac_a  (derive_frac_a),
    .coef_b  (derive_coef_b),
    .coef_c  (derive_coef_c),
    .k_limit (derive_k_limit)
  );

  // step sequencer
  asp_step_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .frame_sync            (frame_sync),
    .done                  (done),
    .cfg_scale_fwd         (cfg_scale_fwd),
    .cfg_scale_inv         (cfg_scale_inv),
    .cfg_pitch             (cfg_pitch),
    .cfg_wavelength        (cfg_wavelength),
    .cfg_dz                (cfg_dz),
    .cfg_field_base        (cfg_field_base),
    .cfg_scratch_p         (cfg_scratch_p),
    .cfg_scratch_q         (cfg_scratch_q),
    .cfg_layer_base        (cfg_layer_base),
    .cfg_steps             (cfg_steps),
    .stat_busy             (stat_busy),
    .settings_locked       (settings_locked),
    .stat_held             (stat_held),
    .stat_late_set         (stat_late_set),
    .stat_step             (stat_step),
    .stat_phase            (stat_phase),
    .blocked               (blocked),
    .derive_start          (derive_start),
    .derive_lam            (derive_lam),
    .derive_pitch          (derive_pitch),
    .derive_dz             (derive_dz),
    .derive_ready          (derive_ready),
    .derive_frac_a         (derive_frac_a),
    .derive_coef_b         (derive_coef_b),
    .derive_coef_c         (derive_coef_c),
    .derive_k_limit        (derive_k_limit),
    .pass_start            (pass_start),
    .pass_use_field        (pass_use_field),
    .pass_use_layer        (pass_use_layer),
    .pass_source_base      (pass_source_base),
    .pass_layer_base       (pass_layer_base),
    .pass_destination_base (pass_destination_base),
    .lane_inverse          (lane_inverse),
    .lane_rotate           (lane_rotate),
    .lane_scale            (lane_scale),
    .lane_frac_a           (lane_frac_a),
    .lane_coef_b           (lane_coef_b),
    .lane_coef_c           (lane_coef_c),
    .lane_k_limit          (lane_k_limit),
    .lane_accepted         (accepted_count),
    .turn_cmd_valid        (turn_cmd_valid),
    .turn_cmd_ready        (turn_cmd_ready),
    .turn_cmd_source       (turn_cmd_source),
    .turn_cmd_destination  (turn_cmd_destination),
    .turn_cmd_tile_row     (turn_cmd_tile_row),
    .turn_idle             (turn_idle),
    .turn_write_pending    (turn_write_pending)
  );

  // read engine
  asp_read_engine u_read_engine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .blocked           (blocked),
    .source_base       (pass_source_base),
    .layer_base        (pass_layer_base),
    .field_want        (field_want),
    .layer_want        (layer_want),
    .field_fill        (field_fill),
    .layer_fill        (layer_fill),
    .field_offset      (field_offset),
    .layer_offset      (layer_offset),
    .field_grant       (field_grant),
    .layer_grant       (layer_grant),
    .turn_read_valid   (turn_read_valid),
    .turn_read_address (turn_read_address),
    .turn_read_ready   (turn_read_ready),
    .fmr_req_valid     (fmr_req_valid),
    .fmr_req_ready     (fmr_req_ready),
    .fmr_req_addr      (fmr_req_addr),
    .fmr_rsp_valid     (fmr_rsp_valid),
    .fmr_rsp_data      (fmr_rsp_data),
    .return_field      (return_field),
    .return_layer      (return_layer),
    .return_turn       (return_turn),
    .return_data       (return_data)
  );

  // lane feed
  asp_lane_feed u_feed (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pass_start     (pass_start),
    .outputs_done   (handed_all == 4'hf),
    .sample_ready   (sample_ready),
    .occupancy_next (occupancy_next),
    .move           (move),
    .consume        (consume),
    .lane_in_valid  (lane_in_valid),
    .lane_in_first  (lane_in_first),
    .lane_row_index (lane_row_index)
  );

  // corner turn
  asp_corner_turn u_corner_turn (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmd_valid    (turn_cmd_valid),
    .cmd_ready    (turn_cmd_ready),
    .cmd_src_base (turn_cmd_source),
    .cmd_dst_base (turn_cmd_destination),
    .cmd_tile_row (turn_cmd_tile_row),
    .idle         (turn_idle),
    .rd_valid     (turn_read_valid),
    .rd_addr      (turn_read_address),
    .rd_ready     (turn_read_ready),
    .rsp_valid    (return_turn),
    .rsp_data     (return_data),
    .wr_valid     (turn_write_valid),
    .wr_addr      (turn_write_address),
    .wr_data      (turn_write_data),
    .wr_ready     (turn_write_ready)
  );

  // write path
  asp_write_path u_write_path (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lane_valid         (ready_valid),
    .lane_data          (ready_data),
    .lane_address       (ready_address),
    .lane_taken         (lane_taken),
    .lane_accepted      (lane_accepted),
    .turn_write_valid   (turn_write_valid),
    .turn_write_address (turn_write_address),
    .turn_write_data    (turn_write_data),
    .turn_write_ready   (turn_write_ready),
    .turn_write_pending (turn_write_pending),
    .fmw_valid          (fmw_valid),
    .fmw_ready          (fmw_ready),
    .fmw_addr           (fmw_addr),
    .fmw_data           (fmw_data)
  );

  // four lanes
  for (genvar k = 0; k < 4; k++) begin : lane
    // Spare ports are registered at both ends, so the respin only reconnects the outer
    // D and Q of these flip-flops. Each input flip-flop has its own tie cell to stay a
    // separate cell through synthesis.
    logic [1:0] spare_low;
    logic [1:0] spare_out;
    (* keep *) logic [1:0] spare_in_q;
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic [1:0] spare_out_q;
    /* verilator lint_on UNUSEDSIGNAL */

    asp_staging #(
      .LANE (2'(k))
    ) u_staging (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .pass_start   (pass_start),
      .use_field    (pass_use_field),
      .use_layer    (pass_use_layer),
      .field_want   (field_want[k]),
      .field_fill   (field_fill[k]),
      .field_offset (field_offset[k]),
      .field_grant  (field_grant[k]),
      .layer_want   (layer_want[k]),
      .layer_fill   (layer_fill[k]),
      .layer_offset (layer_offset[k]),
      .layer_grant  (layer_grant[k]),
      .return_field (return_field[k]),
      .return_layer (return_layer[k]),
      .return_data  (return_data),
      .consume      (consume[k]),
      .sample_ready (sample_ready[k]),
      .field_sample (field_sample[k]),
      .layer_pixel  (layer_pixel[k])
    );

    asp_layer_mix u_mix (
      .clk          (clk),
      .scan_en      (scan_en),
      .move         (move),
      .live         (consume[k]),
      .field_sample (field_sample[k]),
      .layer_pixel  (layer_pixel[k]),
      .in_data      (lane_in_data[k])
    );

    asp_tie_lo u_spare_low_0 (
      .low (spare_low[0])
    );

    asp_tie_lo u_spare_low_1 (
      .low (spare_low[1])
    );

    always_ff @(posedge clk) begin
      spare_in_q <= spare_low;
      spare_out_q <= spare_out;
    end

    asp_lane u_lane (
      .clk       (clk),
      .rst_n     (lane_reset_two),
      .in_valid  (lane_in_valid),
      .in_first  (lane_in_first[k]),
      .in_data   (lane_in_data[k]),
      .row_index (lane_row_index[k]),
      .out_valid (lane_out_valid[k]),
      .out_first (lane_out_first[k]),
      .out_data  (lane_out_data[k]),
      .inverse   (lane_inverse),
      .rotate    (lane_rotate),
      .scale     (lane_scale),
      .frac_a    (lane_frac_a),
      .coef_b    (lane_coef_b),
      .coef_c    (lane_coef_c),
      .k_limit   (lane_k_limit),
      .scan_en   (scan_en),
      .scan_in   (scan_in[4*k +: 4]),
      .scan_out  (scan_out[4*k +: 4]),
      .spare_in  (spare_in_q),
      .spare_out (spare_out)
    );

    asp_lane_collect #(
      .LANE (2'(k))
    ) u_collect (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .pass_start       (pass_start),
      .destination_base (pass_destination_base),
      .out_valid        (lane_out_valid[k]),
      .out_first        (lane_out_first[k]),
      .out_data         (lane_out_data[k]),
      .ready_valid      (ready_valid[k]),
      .ready_data       (ready_data[k]),
      .ready_address    (ready_address[k]),
      .taken            (lane_taken[k]),
      .accepted         (lane_accepted[k]),
      .occupancy_next   (occupancy_next[k]),
      .handed_all       (handed_all[k]),
      .accepted_count   (accepted_count[k])
    );
  end

  // The top's own chains are stitched after synthesis.
  assign scan_out[19:16] = 4'd0;

endmodule
