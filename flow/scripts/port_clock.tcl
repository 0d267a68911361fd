# Port register clock alignment

namespace eval asp_port {
  variable block [ord::get_db_block]
  variable delay_master [[ord::get_db] findMaster $::env(ASP_DELAY_BUFFER)]
  variable count 0

  # Find the standard-cell registers on constrained port paths, as instance names
  proc port_registers {} {
    variable block
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    set names {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend names [get_full_name [[$end vertex] pin]]
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend names [get_full_name [lindex [[$end path] pins] 0]]
    }
    set found [dict create]
    foreach name $names {
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential]} {
        continue
      }
      dict set found $inst_name $inst
    }
    return $found
  }

  # Walk up a clock pin's nets to its clock gate, or to the root for a free register
  proc branch_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return free
      }
      set gate [$driver getInst]
      if {[string match ICG* [[$gate getMaster] getName]]} {
        return [$gate getName]
      }
      set input [$gate findITerm A]
      if {$input eq "NULL"} {
        return free
      }
      set net [$input getNet]
    }
    return free
  }

  # Measure every register's clock arrival at SS in ps, by instance name
  proc arrivals {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set found [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        set full [string map {\\ {}} [sta::get_full_name $pin]]
        set name [string range $full 0 [expr {[string last / $full] - 1}]]
        dict set found $name [list $clock [expr {[dict get $corners slow] * 1e12}]]
      }
    }
    return $found
  }

  # Collect the leaf nets of the tree with their branch, their mean arrival and position
  proc leaves {times} {
    variable block
    set found [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential]} {
        continue
      }
      set name [$inst getName]
      if {![dict exists $times $name]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set key [$net getName]
      if {![dict exists $found $key]} {
        lassign [[$driver getInst] getLocation] x y
        dict set found $key [list $net [branch_of $iterm] $x $y 0.0 0]
      }
      lassign [dict get $found $key] leaf branch x y sum count
      dict set found $key [list $leaf $branch $x $y [expr {$sum + [lindex [dict get $times $name] 1]}] [expr {$count + 1}]]
    }
    return $found
  }

  # Put delay buffers between a register's clock pin and its net
  proc delay_ahead {iterm buffers} {
    variable block
    variable delay_master
    variable count
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    for {set index 0} {$index < $buffers} {incr index} {
      set name "clkport_$count"
      incr count
      set inst [odb::dbInst_create $block $delay_master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net $output
    }
    $iterm disconnect
    $iterm connect $net
  }
}

# Bring the port registers within reach of their clock's mean arrival
# Sign-off holds every register on a port path within 50 ps of its clock's mean arrival, at
# each corner. A register early by more than the window gets delay buffers at its clock
# pin. A late one moves to the nearest leaf net of its own branch whose registers are
# clocked near the mean.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set window 20.0
set step 20.0
set reach [ord::microns_to_dbu 30]
set registers [asp_port::port_registers]
utl::info FLW 796 "[dict size $registers] registers on port paths."
for {set round 0} {$round < 3} {incr round} {
  set times [asp_port::arrivals]
  set means [dict create]
  dict for {name entry} $times {
    lassign $entry clock arrival
    dict lappend means $clock $arrival
  }
  set means [dict map {clock values} $means {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set leaves [asp_port::leaves $times]
  set early 0
  set late 0
  set moved 0
  set delayed 0
  dict for {name inst} $registers {
    if {![dict exists $times $name]} {
      continue
    }
    lassign [dict get $times $name] clock arrival
    set mean [dict get $means $clock]
    set offset [expr {$arrival - $mean}]
    set iterm [$inst findITerm CLK]
    if {$offset < -$window} {
      incr early
      asp_port::delay_ahead $iterm [expr {max(1, int(round(-$offset / $step)))}]
      incr delayed
    } elseif {$offset > $window} {
      incr late
      set branch [asp_port::branch_of $iterm]
      lassign [$inst getLocation] x y
      set best ""
      set best_off 0
      dict for {key entry} $leaves {
        lassign $entry leaf leaf_branch leaf_x leaf_y sum count
        if {$leaf_branch ne $branch || $leaf eq [$iterm getNet]} {
          continue
        }
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
          continue
        }
        set leaf_off [expr {abs($sum / $count - $mean)}]
        if {$leaf_off < $window && ($best eq "" || $leaf_off < $best_off)} {
          set best $leaf
          set best_off $leaf_off
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  utl::info FLW 797 "Port clock round $round: $early early and $late late of [dict size $registers];\
    $delayed given delay buffers, $moved moved to an earlier leaf."
  if {$delayed + $moved == 0} {
    break
  }
}
