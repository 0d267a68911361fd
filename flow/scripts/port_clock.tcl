# Clock leaves and port registers

namespace eval asp_port {
  variable block [ord::get_db_block]
  variable delay_master [[ord::get_db] findMaster $::env(ASP_DELAY_BUFFER)]
  variable count 0

  # Map instance names as the timer prints them to database instances
  proc instances {} {
    variable block
    set found [dict create]
    foreach inst [$block getInsts] {
      dict set found [string map {\\ {}} [$inst getName]] $inst
    }
    return $found
  }

  # Find the standard-cell registers on constrained port paths, by name
  # The scan enable is held low as in the functional mode, where sign-off judges the skew.
  proc port_registers {by_name} {
    set_case_analysis 0 [get_ports scan_en]
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    set pins {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend pins [get_full_name [[$end vertex] pin]]
    }
    # Take the launching register of each output path
    # A path lists its pins from the end back, and with propagated clocks it carries on
    # through the clock tree to the clock port. Until r23 the hook took the port at the
    # end of that list, so it found no output register and counted 461 port registers
    # where sign-off counts 692 of clk and 97 of hclk.
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
      foreach pin [lrange [[$end path] pins] 1 end] {
        set name [get_full_name $pin]
        set name [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $by_name $name] && [[[dict get $by_name $name] getMaster] isSequential]} {
          lappend pins [get_full_name $pin]
          break
        }
      }
    }
    unset_case_analysis [get_ports scan_en]
    set found [dict create]
    foreach pin $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $by_name $name]} {
        continue
      }
      set master [[dict get $by_name $name] getMaster]
      if {![$master isBlock] && [$master isSequential]} {
        dict set found $name [dict get $by_name $name]
      }
    }
    return $found
  }

  # Measure every register's clock arrival at SS in ps, with each clock's mean
  proc arrivals {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set times [dict create]
    set sums [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      set sum 0.0
      dict for {pin corners} $pins {
        set full [sta::get_full_name $pin]
        set arrival [expr {[dict get $corners slow] * 1e12}]
        dict set times [string range $full 0 [expr {[string last / $full] - 1}]] [list $clock $arrival]
        set sum [expr {$sum + $arrival}]
      }
      dict set sums $clock [expr {$sum / [dict size $pins]}]
    }
    return [list $times $sums]
  }

  # Walk up a clock net to its clock gate, or to the root for a free register
  proc branch_of {net} {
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

  # Put delay buffers between a clock buffer's input and its net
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

# Hang far registers on a nearer leaf
# The tree builder groups the sparse registers of the SRAM row, most of them spare
# flip-flops, into leaves up to 97 um across (run r21), and their clock pins reached 96 ps
# of slew at SS. A register more than 30 um from its leaf buffer moves to the nearest leaf
# buffer of its own branch, where that one is at most half as far.
set far [ord::microns_to_dbu 30]
set leaf_buffers {}
foreach inst [$asp_port::block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    lappend leaf_buffers [list $net [asp_port::branch_of $net] {*}[$inst getLocation]]
  }
}
set moved 0
foreach inst [$asp_port::block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $far} {
    continue
  }
  set branch [asp_port::branch_of $net]
  set best ""
  set best_distance $distance
  foreach leaf $leaf_buffers {
    lassign $leaf leaf_net leaf_branch leaf_x leaf_y
    set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$leaf_branch eq $branch && $leaf_distance < $best_distance} {
      set best $leaf_net
      set best_distance $leaf_distance
    }
  }
  if {$best ne "" && $best_distance <= $distance / 2} {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
utl::info FLW 795 "Moved $moved registers to a nearer leaf."

# Drive the channel columns with trunk buffers
# A column's BUFx4f drives 70 um of wire to the next one and its spare flip-flops, which
# gave those flip-flops up to 72 ps of slew at SS (run r21).
set trunk_master [[ord::get_db] findMaster $::env(ASP_TRUNK_BUFFER)]
set sized 0
foreach inst [$asp_port::block getInsts] {
  if {[string match clkcolumn_* [$inst getName]]} {
    $inst swapMaster $trunk_master
    incr sized
  }
}
utl::info FLW 794 "Sized $sized column buffers to [$trunk_master getName]."

# Feed the far loads of slow clock nets through repeaters
# The target is Liberty's 320 ps less the flow's slew margin. The timer is told of the new
# nets, since the next placement estimate otherwise kept the old slews (r21's tree, probe).
source [file join [file dirname [info script]] clock_repeaters.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
asp_clock_repeaters $::env(ASP_TRUNK_SEGMENT) [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}] clkrepeat
sta::network_changed

# Feed far register clock pins through repeaters
# Sign-off holds register clock pins to 60 ps of slew at TT. In r23, scan_head_19 and
# scan_tail_19 of the hclk chain by the west edge hung on one repair buffer 100 um away,
# and reached 83.3 ps at TT from 79.2 ps in the tree's placement estimate at SS, so pins
# over 50 ps at SS get a repeater every 35 um.
estimate_parasitics -placement
asp_clock_repeaters [expr {$::env(ASP_TRUNK_SEGMENT) / 2}] $::env(ASP_CLOCK_PIN_SLEW) clkleaf registers
sta::network_changed

# Bring the port registers' leaves within reach of their clock's mean arrival
# Sign-off holds every register on a port path within 50 ps of its clock's mean arrival, at
# each corner. The tree builder's leaves along the pins spread from 42 ps before to 148 ps
# after the mean in run r20. A leaf whose port registers are early on average gets delay
# buffers ahead of its buffer. A late leaf's buffer moves up one level of the tree, onto
# the input of the buffer that drove it, but never past a clock gate or onto the root's
# net. Every register on the leaf moves with it.
# The constraints are read again first, because after the timer is told of the new nets it
# finds no constrained path until they are (r25's first tree found 0 port registers).
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ASP_FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set window 20.0
set step 16.0
set by_name [asp_port::instances]
set registers [asp_port::port_registers $by_name]
utl::info FLW 796 "[dict size $registers] registers on port paths."
for {set round 0} {$round < 4} {incr round} {
  lassign [asp_port::arrivals] times means

  # Group the port registers by leaf
  set leaves [dict create]
  set over 0
  dict for {name inst} $registers {
    if {![dict exists $times $name]} {
      continue
    }
    lassign [dict get $times $name] clock arrival
    set offset [expr {$arrival - [dict get $means $clock]}]
    if {abs($offset) > 50} {
      incr over
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $offset
  }
  utl::info FLW 797 "Port clock round $round: $over of [dict size $registers] port registers more than 50 ps from the mean."

  set delayed 0
  set lifted 0
  dict for {leaf offsets} $leaves {
    set net [$asp_port::block findNet $leaf]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$offset < -$window} {
      asp_port::delay_ahead $input [expr {max(1, int(round(-$offset / $step)))}]
      incr delayed
    } elseif {$offset > $window} {
      set parent [[$input getNet] getFirstOutput]
      if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        continue
      }
      set above [[[$parent getInst] findITerm A] getNet]
      if {[$above getFirstOutput] eq "NULL"} {
        continue
      }
      $input disconnect
      $input connect $above
      incr lifted
    }
  }
  utl::info FLW 798 "Port clock round $round: $delayed leaves delayed, $lifted leaves lifted."
  if {$delayed + $lifted == 0} {
    break
  }
}
