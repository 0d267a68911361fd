// Register block
module asp_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_async,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  // The byte lanes, burst type and protection are not used, every beat is a word taken alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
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

  logic        hreset_n;
  logic        core_reset_n;
  logic        request;
  logic        acknowledge;
  logic [11:2] hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] response_rdata;
  logic        response_error;

  // Synchronize both resets to hclk
  asp_reset_sync u_hreset_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .sync_rst_n  (hreset_n)
  );

  asp_reset_sync u_core_reset_sync (
    .clk         (hclk),
    .async_rst_n (rst_n_async),
    .sync_rst_n  (core_reset_n)
  );

  asp_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .reset_n        (hreset_n),
    .core_reset_n   (core_reset_n),
    .hsel           (hsel),
    .haddr          (haddr[11:2]),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .request        (request),
    .acknowledge    (acknowledge),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  asp_reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .acknowledge    (acknowledge),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .response_rdata (response_rdata),
    .response_error (response_error),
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

endmodule
