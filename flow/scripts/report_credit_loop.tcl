# Credit loop timing report

# Load the routed top with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ASP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Report each limit and count bit at SS
# Each figure is read before the next query, since a query frees the path ends of the last.
set valid [get_pins {u_read_engine/fmr_req_valid$_SDFF_PN0_/D}]
foreach b {0 1 2 3 4} {
  set cell [get_cells "u_read_engine/u_credit_limit.limit\\\[$b\\\]\$_DFF_P_"]
  set to_valid [expr {[[lindex [find_timing_paths -from $cell -to $valid -corner slow -path_delay max] 0] slack] * 1e12}]
  set count [llength [find_timing_paths -from $cell -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  set worst [lindex [find_timing_paths -from $cell -corner slow -path_delay max] 0]
  set worst_slack [expr {[$worst slack] * 1e12}]
  set worst_pin [get_full_name [$worst pin]]
  puts [format "limit bit %d: %.1f ps to fmr_req_valid, %d endpoints, worst %.1f ps at %s" $b $to_valid $count $worst_slack $worst_pin]
}
foreach b {0 1 2 3 4} {
  set cell [get_cells "u_read_engine/credit_count\\\[$b\\\]\$_SDFFE_PN0P_"]
  set to_valid [expr {[[lindex [find_timing_paths -from $cell -to $valid -corner slow -path_delay max] 0] slack] * 1e12}]
  puts [format "count bit %d: %.1f ps to fmr_req_valid" $b $to_valid]
}
set to_valid [expr {[[lindex [find_timing_paths -from [get_ports fmr_rsp_valid] -to $valid -corner slow -path_delay max] 0] slack] * 1e12}]
puts [format "fmr_rsp_valid: %.1f ps to fmr_req_valid" $to_valid]

# Show the path through the bit that the respin moves
report_checks -corner slow -path_delay max -from [get_cells "u_read_engine/u_credit_limit.limit\\\[3\\\]\$_DFF_P_"] -to $valid -format full -digits 1
report_checks -corner slow -path_delay max -from [get_ports fmr_rsp_valid] -to $valid -format full -digits 1
