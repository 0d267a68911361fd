# Flat timing of the top and its lanes

set started [clock milliseconds]
set results [open $::env(FLAT_RESULTS) w]
set paths_file $::env(FLAT_PATHS)

proc progress {text} {
  puts [format "%7.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
  flush stdout
}

proc record {args} {
  puts $::results [join $args \t]
  flush $::results
}

# Midway between the early and the late arrival of the active edge, in ps
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  if {[regexp -nocase {inf|nan} "$early $late"]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc slack_between {from to side} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc write_path {from to side} {
  report_checks -from $from -to $to -path_delay $side -format full_clock_expanded -digits 1 >> $::paths_file
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [format %.2f [mean $values]] [format %.2f $low] [format %.2f $high]]
}

sta::set_thread_count $::env(FLAT_THREADS)

# Read the corner's libraries
set libraries [split $::env(FLAT_LIBRARIES) \n]
foreach library $libraries {
  read_liberty $library
}
progress "read [llength $libraries] libraries"

# Read and link both levels
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes asp_top
set lanes {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $::env(FLAT_LANE_MASTER)} {
    lappend lanes $instance
  }
}
set lane_names [lmap lane $lanes {get_full_name $lane}]
record lanes [llength $lanes] {*}$lane_names
foreach lane $lanes {
  if {[$lane is_leaf]} {
    record unlinked [get_full_name $lane]
  }
}
record cells [llength [get_cells -hierarchical *]]
progress "linked asp_top with [llength $lanes] lanes: [join $lane_names {, }]"

# Annotate the parasitics of both levels
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  progress "read $::env(FLAT_TOP_SPEF)"
  foreach name $lane_names {
    read_spef -path $name $::env(FLAT_LANE_SPEF)
    progress "read $::env(FLAT_LANE_SPEF) for $name"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

  # Count only drivers with a load
  # Spare gates, unread SRAM bits and unused inputs drive nothing, so they have no wire to annotate.
  set unannotated 0
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL" && $pin ne ""} {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other is_load]} {
          incr loads
        }
      }
      $connected finish
    }
    if {$loads} {
      incr unannotated
      if {$unannotated <= 5} {
        progress "no parasitics for the net of $name"
      }
    } else {
      incr unloaded
    }
  }
  record annotation $unannotated $partial $unloaded
  progress "unannotated drivers with a load $unannotated, without a load $unloaded, partially unannotated $partial"
}

# Find the clock tree
# A built tree drives a few dozen registers from each leaf buffer. A clock net that reaches
# hundreds of registers directly means the tree is not built, and propagated latencies would
# then only measure one gate driving every clock pin.
set leaf_limit 200
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict incr sinks [get_full_name [$pin net]]
}
set widest ""
set widest_count 0
dict for {net count} $sinks {
  if {$count > $widest_count} {
    set widest $net
    set widest_count $count
  }
}
set ::clock_tree_built [expr {$widest_count <= $leaf_limit}]
record tree $::clock_tree_built $widest_count $widest
progress "widest clock net $widest drives $widest_count registers, tree built $::clock_tree_built"

# Read the mode's constraints
progress "reading constraints"
foreach sdc [split $::env(FLAT_SDC) \n] {
  source $sdc
}
progress "constraints read"

# Release the clock gates' test enables
# OpenSTA passes no rising edge through an ASAP7 ICG whose SE is held at 1, as scan shift
# holds it, and leaves every register behind it untimed. The gate's clock arc is the same
# with SE low and its enable free, so the timer gets SE at 0.
set held {}
foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"] {
  set enable [$gate find_pin SE]
  if {$enable ne "NULL" && $enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
    lappend held $enable
  }
}
if {[llength $held]} {
  set_case_analysis 0 $held
  progress "set SE to 0 at [llength $held] clock gates for the timer"
}

# Derate every SRAM
# The top's constraints name only the top's macros. The lane's SRAM views are typical only
# as well, so they get the 10% that the lane's constraints give them.
set srams [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $srams]} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# Propagate the clocks through the tree
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
foreach clock [all_clocks] {
  record clock [get_name $clock] [format %.2f [sta::time_sta_ui [$clock period]]]
}

# Time every path
foreach side {max min} kind {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set from -
  set to -
  if {$end ne ""} {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
  }
  record slack $kind [format %.2f $worst] [format %.2f $total] $failing $from $to
  progress [format "%s: worst %.1f ps, total %.1f ps, %d failing endpoints" $kind $worst $total $failing]
}
report_checks -path_delay max -format full_clock_expanded -digits 1 > $paths_file
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $paths_file

# Find every register's clock
set clock_pin {}
set register_clock {}
set register_edge {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
      set instance [get_full_name [$pin instance]]
      dict set clock_pin $instance $pin
      dict set register_clock $instance [get_name $clock]
      dict set register_edge $instance $edge
    }
  }
}

# Take every register's clock arrival
# A register whose active edge never arrives is not timed.
set arrivals {}
set by_clock {}
dict for {instance pin} $clock_pin {
  set time [arrival $pin [dict get $register_edge $instance]]
  if {$time ne ""} {
    dict set arrivals $instance $time
    dict lappend by_clock [dict get $register_clock $instance] $time
  }
}
set registers [llength [all_registers -edge_triggered]]
record registers $registers [dict size $arrivals]
progress "the clock reaches [dict size $arrivals] of $registers registers"

# Record each clock's mean arrival
# Without a tree the clocks stay ideal and every arrival reads zero.
if {$::clock_tree_built} {
  dict for {clock times} $by_clock {
    record mean $clock [format %.2f [mean $times]] [llength $times]
  }
}

# Compare each lane's tree with the top's
if {$::clock_tree_built} {
  set top_times {}
  dict for {instance time} $arrivals {
    set inside 0
    foreach name $lane_names {
      if {[string first "$name/" $instance] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend top_times $time
    }
  }
  if {[llength $top_times]} {
    record insertion top - {*}[spread $top_times]
  }
  foreach lane $lanes name $lane_names {
    set port_times {}
    foreach pin [get_fanout -from [$lane find_pin $::env(FLAT_LANE_CLOCK)] -flat -pin_levels 1] {
      if {[$pin is_load] && [string first "$name/" [get_full_name $pin]] == 0} {
        set time [arrival $pin rise]
        if {$time ne ""} {
          lappend port_times $time
        }
      }
    }
    set times {}
    dict for {instance time} $arrivals {
      if {[string first "$name/" $instance] == 0} {
        lappend times $time
      }
    }
    if {[llength $port_times] && [llength $times]} {
      record insertion $name [format %.2f [tcl::mathfunc::min {*}$port_times]] {*}[spread $times]
    }
  }
}

# Pair the registers at each lane port
set unregistered [split $::env(FLAT_UNREGISTERED_PORTS)]
set worst_setup {}
set worst_hold {}
set spare_paths {}
foreach lane $lanes name $lane_names {
  set ports 0
  set pairs 0
  set iterator [$lane pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set port [$pin port_name]
    regsub {\[.*} $port {} base
    if {$base in $unregistered} {
      continue
    }
    incr ports
    set direction [get_property $pin direction]
    set drivers {}
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf]} {
        continue
      }
      set inside [expr {[string first "$name/" [get_full_name $other]] == 0}]
      if {[$other is_driver] && $inside == ($direction eq "output")} {
        lappend drivers $other
      }
      if {[$other is_load] && $inside == ($direction eq "input")} {
        lappend loads $other
      }
    }
    $connected finish
    set starts {}
    if {[llength $drivers]} {
      set starts [get_fanin -to $drivers -startpoints_only -flat -trace_arcs enabled]
    }
    set ends {}
    if {[llength $loads]} {
      set ends [get_fanout -from $loads -endpoints_only -flat -trace_arcs enabled]
    }
    set launches {}
    foreach start $starts {
      set instance [get_full_name [$start instance]]
      if {[dict exists $clock_pin $instance] && [dict get $clock_pin $instance] eq $start} {
        lappend launches $instance
      }
    }
    set captures {}
    foreach end $ends {
      set instance [get_full_name [$end instance]]
      if {[dict exists $clock_pin $instance]} {
        lappend captures [list $instance $end]
      }
    }
    if {![llength $launches] || ![llength $captures]} {
      set values [lsort -unique [lmap driver $drivers {sta::pin_sim_logic_value $driver}]]
      if {[llength $drivers] && [lindex $values 0] in {0 1} && [llength $values] == 1} {
        record constant $name $port $direction [lindex $values 0]
        continue
      }
      record unpaired $name $port $direction [llength $drivers] [llength $launches] [llength $captures] \
        [llength $loads]
      continue
    }
    foreach launch $launches {
      foreach capture $captures {
        lassign $capture instance end
        set from [dict get $clock_pin $launch]
        set setup [slack_between $from $end max]
        set hold [slack_between $from $end min]
        set launch_time none
        if {[dict exists $arrivals $launch]} {
          set launch_time [format %.2f [dict get $arrivals $launch]]
        }
        set capture_time none
        if {[dict exists $arrivals $instance]} {
          set capture_time [format %.2f [dict get $arrivals $instance]]
        }
        set clock [dict get $register_clock $instance]
        record pair $name $port $direction $clock $launch $instance $launch_time $capture_time $setup $hold
        incr pairs
        if {$setup ne "none" && (![llength $worst_setup] || $setup < [lindex $worst_setup 0])} {
          set worst_setup [list $setup $from $end]
        }
        if {$hold ne "none" && (![llength $worst_hold] || $hold < [lindex $worst_hold 0])} {
          set worst_hold [list $hold $from $end]
        }
        if {$base in $::env(FLAT_SPARE_PORTS)} {
          lappend spare_paths [list $from $end]
        }
      }
    }
  }
  $iterator finish
  progress "$name: $ports registered ports, $pairs register pairs"
}

# Write the worst boundary paths and every spare path
if {[llength $worst_setup]} {
  write_path [lindex $worst_setup 1] [lindex $worst_setup 2] max
}
if {[llength $worst_hold]} {
  write_path [lindex $worst_hold 1] [lindex $worst_hold 2] min
}
foreach spare $spare_paths {
  write_path {*}$spare min
}

record done
close $results
progress "done"
