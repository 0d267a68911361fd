# Abstract and timing views of a level

source $::env(SCRIPTS_DIR)/load.tcl

# Constraints for the views
# The driving cell would count into every arc of the timing model, and the scan enable
# stays free so that the views keep the scan arcs for both modes.
set constraints [open $::env(CONSTRAINTS)]
set view_sdc [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_views.sdc w]
foreach line [split [read $constraints] \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
    puts $view_sdc $line
  }
}
close $constraints
close $view_sdc

# Load the database
# Once the level has its clock tree (stage 4 on), the views take its propagated clock, and
# the port budgets count from the tree's mean arrival. A routed level gives its extracted
# parasitics.
set tree [string match {[456]_*} $::env(VIEW_SOURCE)]
if {$tree} {
  set ::clock_tree_built 1
}
load_design $::env(VIEW_SOURCE).odb $::env(DESIGN_NAME)_views.sdc
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views of this session's corner
set corner $::env(CORNERS)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# Give the clock pin no insertion delay
# Before its tree is built, the level's clock pin carries the delay of one unbuffered net to
# thousands of registers (about 19 ns in a lane), which OpenSTA would subtract from every
# arc at a parent with ideal clocks. The arcs themselves take the clock as ideal, so the
# insertion delay is zero until the views come from the level's clock tree.
if {!$tree} {
  set model [open $view]
  set text [read $model]
  close $model
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\);)}
  if {[regsub -all $pattern $text {\10.0\20.0\3} text] != 2} {
    utl::error FLW 750 "The view $view has no clock tree arcs to clear."
  }
  set model [open $view w]
  puts -nonewline $model $text
  close $model
}

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
