# After the clock tree

# Hang each SRAM clock pin on the nearest register leaf
# A leaf net is one that a clock buffer drives and that reaches register clock pins. The
# SRAM takes the leaf of the register nearest to its clock pin.
set block [ord::get_db_block]
set leaf_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend leaf_sinks [list {*}[$iterm getAvgXY] $net]
  }
}
if {[llength $leaf_sinks] == 0} {
  utl::error FLW 762 "No register leaf of the clock tree was found."
}

foreach entry $::asp_macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set best ""
  set best_distance 0
  foreach sink $leaf_sinks {
    lassign $sink sink_found sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 763 "$inst_name/$pin_name on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its nearest register."
}

# Time the tree and repair
# The constraints are read again with the tree built, so that the port budgets count from
# the registers' mean clock arrival. The scan enable stays free, as in placement.
set ::clock_tree_built 1
read_sdc $::env(ASP_FLOW_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
