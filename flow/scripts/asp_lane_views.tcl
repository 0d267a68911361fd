# Lane abstract and timing views

source $::env(SCRIPTS_DIR)/load.tcl

# Constraints for the views
# The driving cell would count into every arc of the timing model, and the scan enable
# stays free so that the views keep the scan arcs for both modes.
set constraints [open $::env(CONSTRAINTS)]
set view_sdc [open $::env(RESULTS_DIR)/asp_lane_views.sdc w]
foreach line [split [read $constraints] \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
    puts $view_sdc $line
  }
}
close $constraints
close $view_sdc

load_design $::env(VIEW_SOURCE).odb asp_lane_views.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the views of this session's corner
set corner $::env(CORNERS)
write_timing_model -library_name asp_lane_$corner $::env(RESULTS_DIR)/asp_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/asp_lane.lef
}
