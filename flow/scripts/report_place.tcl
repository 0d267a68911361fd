# Placement-stage report

# Load the placed design with the functional constraints as written
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Count cells and threshold flavours
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
puts "die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
puts "core [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] um"
puts "placed cells $cells (taps and end caps aside), [format %.0f $area] um2, macros [format %.0f $macro_area] um2"
puts "utilization [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]%"
puts "SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% ($slvt cells)"

# Setup at the slow corner, which binds setup at both
puts "slow corner, placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 8 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
