# After the clock tree

# Hang each SRAM clock pin on the nearest leaf of its own tree
# A leaf net is one that a clock buffer drives and that reaches register clock pins. Its
# root is the first net up the buffer chain that no clock buffer drives, which is the net
# the SRAM was taken from.
proc asp_clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

set block [ord::get_db_block]
set leaf_sinks {}
set roots [dict create]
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
    if {![dict exists $roots [$net getName]]} {
      dict set roots [$net getName] [asp_clock_root $net]
    }
    lappend leaf_sinks [list {*}[$iterm getAvgXY] $net [dict get $roots [$net getName]]]
  }
}

foreach entry $::asp_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set best ""
  set best_distance 0
  foreach sink $leaf_sinks {
    lassign $sink sink_found sink_x sink_y net root
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 762 "No register leaf of $root_name was found for $inst_name."
  }
  $iterm connect $best
  utl::info FLW 763 "$inst_name/$pin_name on [$best getName] of $root_name, [format %.1f [ord::dbu_to_microns $best_distance]] um from its nearest register."
}

# Time the tree and repair
# The constraints are read again with the tree built, so that the port budgets count from
# the registers' mean clock arrival. The scan enable stays free, as in placement, so that
# its tree and the shift paths get hold repair. Its setup is left to the shift mode, where
# it has half of 10 ns; at the functional period it would hold up repair of every register.
set ::clock_tree_built 1
read_sdc $::env(ASP_FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
