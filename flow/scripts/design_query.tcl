# Netlist queries for the hooks

namespace eval asp {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  # Name the clock port behind a clock pin
  # The walk passes clock gates, buffers and inverters back to a port. A pin that a register
  # or other logic drives returns an empty name.
  proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set master [[$driver getInst] getMaster]
      set input [clock_input $master]
      if {$input eq ""} {
        return ""
      }
      set net [[[$driver getInst] findITerm $input] getNet]
    }
    return ""
  }

  # Name the input that passes a clock through a cell
  proc clock_input {master} {
    set name [$master getName]
    if {[string match ICG* $name]} {
      return CLK
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      return A
    }
    return ""
  }

  # Find the net of an input port, creating it if the port has none
  proc port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 700 "Port $name is missing."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }

  # Find the net that an input port reaches through its port buffer
  proc inner_net {bterm} {
    set net [port_net [$bterm getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        return [[$inst findITerm Y] getNet]
      }
    }
    return $net
  }

  # Find the input pin that drives an output port, through its port buffer
  proc output_driver {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
    return ""
  }

  # List the scan flip-flops
  proc scan_flops {} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
    return $found
  }

  # Tell whether an instance is a flip-flop
  proc register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
  }

  # Find the cell that drives a net, looking through buffers
  proc source_cell {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return $driver
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }

  # Tell whether a register is the first stage of a synchronizer
  # Its data comes from a register on another clock.
  proc first_stage {inst} {
    set source [source_cell [[$inst findITerm D] getNet]]
    if {$source eq "" || ![register $source]} {
      return 0
    }
    set own [clock_port [$inst findITerm CLK]]
    set other [clock_port [$source findITerm CLK]]
    return [expr {$other ne "" && $other ne $own}]
  }

  # Find a master by cell name and threshold flavour
  proc master {cell} {
    variable db
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 701 "Cell $cell is not in the libraries."
    }
    return $master
  }

  # Microns to database units and back
  proc dbu {microns} {
    variable block
    return [expr {round($microns * [$block getDbUnitsPerMicron])}]
  }

  proc microns {units} {
    variable block
    return [expr {double($units) / [$block getDbUnitsPerMicron]}]
  }
}

namespace eval asp {
  # List the ports that match a group of patterns, buses in bit order
  proc group_ports {patterns} {
    variable block
    set found {}
    foreach pattern $patterns {
      set matched {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} {
          regexp {^(.*?)(?:\[([0-9]+)\])?$} $name -> base bit
          lappend matched [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
        }
      }
      foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
        lappend found [lindex $entry 2]
      }
    }
    return $found
  }

  # Place port groups in order along one die edge
  # Pins sit on the layer's tracks at an even pitch, with a gap of four pitches between groups.
  # south and north run from from_um to to_um in x, west and east in y; from_um may exceed to_um
  # to run the order the other way.
  proc edge_pins {edge layer groups from_um to_um {depth_um 0.3}} {
    variable block
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [microns [$tech_layer getWidth]]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {south north}} {
      set lines [$grid getGridX]
    } else {
      set lines [$grid getGridY]
    }
    set offset [microns [lindex $lines 0]]
    set track [expr {[microns [lindex $lines 1]] - $offset}]

    # Share the span among pins and gaps
    set names {}
    set count 0
    foreach patterns $groups {
      set ports [group_ports $patterns]
      if {![llength $ports]} {
        utl::error FLW 702 "No port matches $patterns."
      }
      lappend names $ports
      incr count [llength $ports]
    }
    set slots [expr {$count - 1 + 4 * ([llength $groups] - 1)}]
    set tracks [expr {int(abs($to_um - $from_um) / $track / $slots)}]
    if {$tracks < 2} {
      utl::error FLW 703 "$count pins do not fit on the $edge edge."
    }
    set pitch [expr {$tracks * $track * ($to_um > $from_um ? 1 : -1)}]

    # Place each pin on a track
    set die [$block getDieArea]
    set position $from_um
    foreach ports $names {
      foreach name $ports {
        set along [expr {$offset + round(($position - $offset) / $track) * $track}]
        switch $edge {
          south {set location [list $along [microns [$die yMin]]]}
          north {set location [list $along [microns [$die yMax]]]}
          west {set location [list [microns [$die xMin]] $along]}
          east {set location [list [microns [$die xMax]] $along]}
        }
        if {$edge in {south north}} {
          set size [list $width $depth_um]
        } else {
          set size [list $depth_um $width]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
      }
      set position [expr {$position + 4 * $pitch}]
    }
    utl::info FLW 711 "$count pins on the $edge edge, [format %.3f [expr {abs($pitch)}]] um apart."
  }
}
