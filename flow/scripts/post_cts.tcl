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

  # Drive the pin from a BUFx8 beside the leaf's buffer, on the same input net
  # Hung on the leaf itself, the SRAM's pin and wire slowed the clock edge at the leaf's
  # registers past the limit. A BUFx4f, the smallest leaf buffer, would still give about
  # 61 ps at TT into an SRAM clock pin of 25 fF and its wire.
  set leaf_buffer [[$best getFirstOutput] getInst]
  set name [string map {\\ {} / _ . _ [ _ ] _} "clkbuf_sram_${inst_name}_$pin_name"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 763 "$inst_name/$pin_name beside [$best getName] of $root_name, [format %.1f [ord::dbu_to_microns $best_distance]] um from its nearest register."
}

# Clock the spare flip-flops between the lanes
# The flops of each channel hang on a column of BUFx4f buffers, one every ASP_TRUNK_SEGMENT,
# which starts beside the register leaf of their clock nearest the channel's foot.
set columns [dict create]
foreach entry $::asp_channel_flops {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set key [list $root_name [expr {int(round($x / double([ord::microns_to_dbu 20])))}]]
  dict lappend columns $key [list $inst $x $y]
}
set column_master [[ord::get_db] findMaster $::env(ASP_DELAY_BUFFER)]
set column_step [ord::microns_to_dbu $::env(ASP_TRUNK_SEGMENT)]
dict for {key flops} $columns {
  lassign $key root_name
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set foot [tcl::mathfunc::min {*}$ys]
  set best ""
  foreach sink $leaf_sinks {
    lassign $sink sink_found sink_x sink_y net root
    if {$root ne $root_name || $sink_y > $foot} {
      continue
    }
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $foot)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 765 "No register leaf of $root_name was found below the spare flip-flops at x [ord::dbu_to_microns $x]."
  }
  set source [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set taps {}
  for {set y $foot} {$y <= [tcl::mathfunc::max {*}$ys] + $column_step} {incr y $column_step} {
    set name "clkcolumn_[llength $taps]_[string map {. _} [format %.0f [ord::dbu_to_microns $x]]]_$root_name"
    set buffer [odb::dbInst_create $block $column_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend taps [list $y $net]
    set source $net
    if {[tcl::mathfunc::max {*}$ys] < $y + $column_step / 2} {
      break
    }
  }
  foreach flop $flops {
    lassign $flop inst flop_x flop_y
    set nearest [lindex [lsort -real -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 0] - $flop_y)}] [lindex $tap 1]}]] 0 1]
    [$inst findITerm CLK] connect $nearest
  }
  utl::info FLW 766 "[llength $flops] spare flip-flops at x [format %.1f [ord::dbu_to_microns $x]] on a column of [llength $taps] buffers from [$best getName]."
}

# Line up the gated branches with the free registers
if {$::env(ASP_CLOCK_BALANCE)} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

# Give the lanes their trunk
if {[llength $::asp_block_clock_pins]} {
  source [file join [file dirname [info script]] block_clock_trunk.tcl]
}

# Line up the port registers
if {[env_var_equals ASP_PORT_CLOCK 1]} {
  source [file join [file dirname [info script]] port_clock.tcl]
}

# Time the tree and repair
# The constraints are read again with the tree built and its wires estimated, so that the
# port budgets count from the register nearest the mean clock arrival. The scan enable stays
# free, as in placement, so that its tree and the shift paths get hold repair. Its setup is
# left to the shift mode, where it has half of 10 ns; at the functional period it would hold
# up repair of every register.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ASP_FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing_helper
detailed_placement
check_placement -verbose
