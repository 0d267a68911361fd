# Scan chain stitching by location

source [file join [file dirname [info script]] design_query.tcl]

namespace eval asp {
  # Order one chain's registers in a U
  # The west half runs north and the east half comes back south, so the chain starts and ends
  # at the south edge, where the scan pins are.
  proc u_order {registers} {
    set entries [lmap inst $registers {concat [$inst getLocation] [list $inst]}]
    set entries [lsort -integer -index 0 $entries]
    set half [expr {[llength $entries] / 2}]
    set north [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
    return [lmap entry [concat $north $south] {lindex $entry 2}]
  }

  # Take the registers above the band out of a U and visit each channel in one run
  # Sorted by height with the band's registers, the spare flip-flops in the channels between
  # hardened blocks alternated between channels, and every step crossed a block, where the
  # top has no horizontal layer. Each channel's flops now go up in one run and come back
  # down in another, inserted after the band register nearest the channel's foot.
  proc with_channels {order band_top} {
    if {$band_top eq ""} {
      return $order
    }
    set band {}
    set columns [dict create]
    foreach inst $order {
      lassign [$inst getLocation] x y
      if {$y < $band_top} {
        lappend band $inst
      } else {
        dict lappend columns [expr {int(round($x / double([ord::microns_to_dbu 20])))}] [list $x $y $inst]
      }
    }
    if {![llength $band]} {
      return $order
    }
    set runs [dict create]
    dict for {column flops} $columns {
      set flops [lsort -integer -index 1 $flops]
      set up {}
      set down {}
      for {set index 0} {$index < [llength $flops]} {incr index} {
        if {$index % 2 == 0} {
          lappend up [lindex $flops $index 2]
        } else {
          set down [linsert $down 0 [lindex $flops $index 2]]
        }
      }
      set foot_x [lindex $flops 0 0]
      set nearest 0
      set nearest_distance 1e18
      for {set index 0} {$index < [llength $band]} {incr index} {
        lassign [[lindex $band $index] getLocation] x y
        set distance [expr {abs($x - $foot_x) + abs($band_top - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      dict lappend runs $nearest {*}$up {*}$down
    }
    set result {}
    for {set index 0} {$index < [llength $band]} {incr index} {
      lappend result [lindex $band $index]
      if {[dict exists $runs $index]} {
        lappend result {*}[dict get $runs $index]
      }
    }
    return $result
  }

  # Keep a synchronizer's first stage from ending a chain
  # Its output would then reach a port as well as the second stage.
  proc safe_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index]]} {
        set last [lindex $order $index]
        return [concat [lreplace $order $index $index] [list $last]]
      }
    }
    utl::error FLW 730 "Every register of a chain is a synchronizer's first stage."
  }

  # Connect one chain from its scan_in port to its scan_out port
  proc stitch {index order} {
    variable block
    set net [inner_net [$block findBTerm scan_in\[$index\]]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # Replace the constant at scan_out
    # A port tied to a constant got no port buffer, so one is added here.
    set port [$block findBTerm scan_out\[$index\]]
    set driver [output_driver $port]
    if {$driver eq ""} {
      set old [$port getNet]
      $port disconnect
      port_buffer $port $net
    } else {
      set old [$driver getNet]
      $driver disconnect
      $driver connect $net
    }
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }

  # Place a cell in the core row beside a port, for detailed placement to legalize
  proc beside_port {inst port} {
    variable block
    set core [$block getCoreArea]
    set pin [$port getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - $row_height))}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Drive an output port from a net through a new port buffer
  proc port_buffer {port net} {
    variable block
    set name "[string map {[ _ ] {}} [$port getName]]_buffer"
    set inst [odb::dbInst_create $block [master BUFx2_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $port connect $output
    beside_port $inst $port
  }

  # Add one scan flip-flop to a chain, next to a port
  # D and SI take the same net, so the flip-flop passes the chain in both modes. It goes
  # between the port's buffer and everything that the port reached before, which the
  # placement left near the lane.
  proc pin_register {name port} {
    variable block
    variable scan_master
    variable scan_enable
    variable clock_net
    set inst [odb::dbInst_create $block $scan_master $name]
    set output [odb::dbNet_create $block "${name}_q"]
    if {[$port getIoType] eq "INPUT"} {
      set input [inner_net $port]
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $output
        }
      }
    } else {
      set driver [output_driver $port]
      if {$driver eq ""} {
        set input [$port getNet]
        $port disconnect
        port_buffer $port $output
      } else {
        set input [$driver getNet]
        $driver disconnect
        $driver connect $output
      }
    }
    [$inst findITerm D] connect $input
    [$inst findITerm SI] connect $input
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm QN] connect $output
    beside_port $inst $port
  }

  # Sort the scan registers by clock
  set chain_clocks [dict create {*}$::env(SCAN_CHAINS)]
  set domains [dict create]
  foreach inst [scan_flops] {
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni [dict values $chain_clocks]} {
      utl::error FLW 731 "Scan register [$inst getName] is on clock '$clock', which no chain takes."
    }
    dict lappend domains $clock $inst
  }

  # Find the top of the band below the hardened blocks
  set band_top ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      set bottom [[$inst getBBox] yMin]
      if {$band_top eq "" || $bottom < $band_top} {
        set band_top $bottom
      }
    }
  }

  # Cut each clock's registers into strips of equal count, west to east, one a chain
  dict for {clock registers} $domains {
    set chains [dict keys [dict filter $chain_clocks value $clock]]
    set registers [lmap entry [lsort -integer -index 0 [lmap inst $registers {list [lindex [$inst getLocation] 0] $inst}]] {lindex $entry 1}]
    set count [llength $registers]
    set strips [llength $chains]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * $count / $strips}]
      set last [expr {($strip + 1) * $count / $strips - 1}]
      set order [safe_end [with_channels [u_order [lrange $registers $first $last]] $band_top]]
      stitch [lindex $chains $strip] $order
      utl::info FLW 732 "Scan chain [lindex $chains $strip] on $clock: [llength $order] registers."
    }
  }

  # Register the lanes' chains at their pins
  # A lane chain runs straight from a west-edge pin to a lane up to 400 um away, too far for
  # the half cycle that the scan ports get in functional mode, so a scan flip-flop beside
  # each pin starts and ends it.
  variable scan_master [[lindex [scan_flops] 0] getMaster]
  variable scan_enable [[[lindex [scan_flops] 0] findITerm SE] getNet]
  variable clock_net [port_net clk]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "asp_lane" || ![regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      continue
    }
    for {set bit 0} {$bit < 4} {incr bit} {
      set index [expr {4 * $lane + $bit}]
      pin_register "scan_head_$index" [$block findBTerm scan_in\[$index\]]
      pin_register "scan_tail_$index" [$block findBTerm scan_out\[$index\]]
      incr added 2
    }
  }

  # Register the top's own chains at their pins as well
  # The chains are cut west to east, so the east chain ends up to 470 um from its pins on
  # the west edge, again too far for half a cycle.
  if {$added > 0} {
    dict for {index clock} $chain_clocks {
      set clock_net [port_net $clock]
      pin_register "scan_head_$index" [$block findBTerm scan_in\[$index\]]
      pin_register "scan_tail_$index" [$block findBTerm scan_out\[$index\]]
      incr added 2
    }
    utl::info FLW 733 "Registered the chains at their pins with $added scan flip-flops."
  }
}
