# Top level, scan shift mode

# clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk at the shift rate, asynchronous to clk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs further
# The SRAM views are characterised at the typical corner only, so their delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: every port but AHB-Lite, scan chain 19 and the resets, half the period
# scan_en is not held by case analysis, so its setup to every scan flip-flop and clock-gate
# test enable is timed from its budget, and the capture paths are timed at the shift rate.
set outside [at_mean_arrival clk]
set inputs {fmr_req_ready fmr_rsp_valid fmr_rsp_data[*] fmw_ready frame_sync scan_en}
set outputs {fmr_req_valid fmr_req_addr[*] fmw_valid fmw_addr[*] fmw_data[*] done}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
set inputs [get_ports $inputs]
set outputs [get_ports $outputs]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# hclk: AHB-Lite and scan chain 19, half the period
set outside [at_mean_arrival hclk]
set inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[19]}]
set outputs [get_ports {hreadyout hresp hrdata[*] scan_out[19]}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Asynchronous resets
# rst_n and hresetn reach only the asynchronous clears of the reset synchronizers. A release
# may meet any clock edge, which the synchronizer's two flip-flops absorb, so removal is not
# checked. The path is bounded to one clk period instead.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings from hclk to clk
# The AHB request crosses through the two-flop synchronizer in the register file. Its wire is
# bounded to one clk period, so the held address and data below are never later than it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {*u_request_sync*meta*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {*u_request_sync*meta*/D}]

# The holding registers are stable from before the request rises until the acknowledge falls,
# so the clk side takes them two cycles after the synchronized request, without a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {*u_ahb_slave*hold_*/CLK}] -to [get_clocks clk]
set_false_path -hold -from [get_pins {*u_ahb_slave*hold_*/CLK}] -to [get_clocks clk]

# Crossings from clk to hclk
# The acknowledge crosses through the two-flop synchronizer in the AHB slave, bounded as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_acknowledge_sync*meta*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_acknowledge_sync*meta*/D}]

# The response registers are stable from before the acknowledge rises until the next request,
# so the hclk side takes them after the synchronized acknowledge, without a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {*u_reg_file*response_*/CLK}] -to [get_clocks hclk]
set_false_path -hold -from [get_pins {*u_reg_file*response_*/CLK}] -to [get_clocks hclk]
