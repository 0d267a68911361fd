# Spare rewiring for the respin

source [file join [file dirname [info script]] design_query.tcl]

namespace eval asp {
  variable scripts [file dirname [file normalize [info script]]]
  variable spares {}
  variable changed {}
  variable guarded {}

  # Tell whether a net is held by a tie-low cell
  proc tied_low {net} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }

  # Tell whether a spare is still free
  # A free spare has every data input on a tie-low net, and a gate drives nothing.
  proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {![register $inst] && [$iterm getNet] ne "NULL"} {
          return 0
        }
      } elseif {[[$iterm getMTerm] getName] ni {CLK SE SI} && ![tied_low [$iterm getNet]]} {
        return 0
      }
    }
    return 1
  }

  # Name the clock port that reaches a flop through buffers and inverters alone
  # A flop behind a clock gate gives an empty name.
  proc free_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        return ""
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # List the spares once
  proc list_spares {} {
    variable block
    variable spares
    set spares {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind ne "tie"} {
        lappend spares [list $kind $inst {*}[centre $inst]]
      }
    }
    set free 0
    foreach entry $spares {
      incr free [spare_free [lindex $entry 1]]
    }
    utl::info FLW 850 "[llength $spares] spare cells, $free of them free."
  }

  # Name a cell's place for take_spare
  proc at {inst} {
    return [list {*}[centre $inst] [$inst getName]]
  }

  # Take the free spare of a kind nearest the logic that it serves
  # The place is x, y and a name for the report. Flops must hang on a leaf of the named
  # clock, outside every clock gate.
  proc take_spare {kind place purpose {clock clk}} {
    variable spares
    variable guarded
    lassign $place x y label
    set best ""
    set best_distance 1e18
    set best_index -1
    for {set index 0} {$index < [llength $spares]} {incr index} {
      lassign [lindex $spares $index] entry_kind inst spare_x spare_y
      if {$entry_kind ne $kind} {
        continue
      }
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance >= $best_distance || ![spare_free $inst]} {
        continue
      }
      if {$kind eq "flop" && [free_clock $inst] ne $clock} {
        continue
      }
      set best $inst
      set best_distance $distance
      set best_index $index
    }
    if {$best eq ""} {
      utl::error FLW 851 "No free spare $kind is left for $purpose."
    }
    set spares [lreplace $spares $best_index $best_index]
    if {[$best isDoNotTouch]} {
      $best setDoNotTouch 0
      lappend guarded $best
    }
    utl::info FLW 852 "$purpose: [$best getName] ([[$best getMaster] getName]),\
      [format %.1f [microns $best_distance]] um from $label."
    return $best
  }

  # Move a pin to a net
  # Both nets are routed again.
  proc rewire {iterm net} {
    variable changed
    variable guarded
    set old [$iterm getNet]
    foreach item [list $old $net] {
      if {$item ne "NULL" && [$item isDoNotTouch]} {
        $item setDoNotTouch 0
        lappend guarded $item
      }
    }
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend changed $old
    }
    $iterm connect $net
    lappend changed $net
  }

  proc new_net {name} {
    variable block
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 853 "Net $name is in the base already."
    }
    return [odb::dbNet_create $block $name]
  }

  # Give a gate's output a new net
  proc drive {inst name} {
    set net [new_net $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        rewire $iterm $net
      }
    }
    return $net
  }

  # Bring a net to a distant pin over pairs of spare inverters
  # A spare gate is x1, so a long wire gets a repeater every RESPIN_SEGMENT um on the line
  # from driver to load. Pairs keep the polarity.
  proc carry {net iterm name} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 854 "Net [$net getName] has no driving cell."
    }
    lassign [centre [$driver getInst]] x1 y1
    lassign [centre [$iterm getInst]] x2 y2
    set length [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
    set stages [expr {2 * int(ceil(max(0.0, $length / $::env(RESPIN_SEGMENT) - 1) / 2.0))}]
    set from $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {$x1 + ($x2 - $x1) * $stage / ($stages + 1)}]
      set y [expr {$y1 + ($y2 - $y1) * $stage / ($stages + 1)}]
      set place [list $x $y "([format %.1f [microns $x]], [format %.1f [microns $y]])"]
      set repeater [take_spare inv $place "$name repeater $stage of $stages"]
      rewire [$repeater findITerm A] $from
      set from [drive $repeater ${name}_$stage]
    }
    rewire $iterm $from
    utl::info FLW 855 "$name runs [format %.0f $length] um over $stages repeaters."
  }

  # Walk from a pin back through buffers and inverters to the flop that drives it
  # Returns the flop and the number of inversions after its QN.
  proc driving_flop {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[register $inst]} {
        return [list $inst $inversions]
      }
      set cell [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $cell]} {
        break
      }
      incr inversions [string match INV* $cell]
      set net [[$inst findITerm A] getNet]
    }
    utl::error FLW 856 "No flop drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] through buffers."
  }

  # Walk from a net forward through buffers to the flop whose D it reaches
  proc loaded_flop {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[register $inst] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
    utl::error FLW 857 "No flop takes the net through buffers."
  }

  # Read a net's wire as a list of steps
  # Each step names its opcode, with its layer, point or via. A rule of a non-default rule
  # joins the path before it. Junctions keep the ids of the wire they come from. The
  # decoder's getRect takes output arguments, which Tcl cannot pass, so a patch's four
  # offsets are read from the wire's data after its opcode.
  proc wire_steps {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $opcode {
        0 {lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]}
        1 {lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]}
        2 {lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]}
        3 {lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]}
        4 {lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]}
        5 {lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]}
        6 {lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]}
        7 {lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]}
        8 {
          set at [$decoder getJunctionId]
          lappend steps [list rect [$wire getData $at] [$wire getData [expr {$at + 1}]] \
            [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]]
        }
        9 {lappend steps [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]]}
        10 {lappend steps [list bterm [[$decoder getBTerm] getName]]}
        11 {lset steps end end+1 [[[$decoder getRule] getNonDefaultRule] getName]}
        default {utl::error FLW 863 "Wire of [$net getName] has opcode $opcode."}
      }
    }
    return $steps
  }

  # Write a net's wire from its steps
  proc set_wire {net steps} {
    variable block
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach step $steps {
      set rest [lrange $step 1 end]
      switch [lindex $step 0] {
        path {
          lassign $rest layer type rule
          set layer [$tech findLayer $layer]
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [[layer_rule $rule] getLayerRule $layer]
          }
        }
        junction {
          lassign $rest id type rule
          if {$rule ne ""} {
            utl::error FLW 864 "Net [$net getName] has a rule on a junction."
          }
          $encoder newPath [dict get $ids $id] $type
        }
        short {
          lassign $rest id layer type
          $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type
        }
        virtual {
          lassign $rest id layer type
          $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type
        }
        point {
          dict set ids [lindex $rest 0] [$encoder addPoint {*}[lrange $rest 1 end]]
        }
        via {
          set via [$block findVia [lindex $rest 1]]
          if {$via eq "NULL"} {
            utl::error FLW 865 "Via [lindex $rest 1] of net [$net getName] is not in the database."
          }
          dict set ids [lindex $rest 0] [$encoder addVia $via]
        }
        tech_via {
          dict set ids [lindex $rest 0] [$encoder addTechVia [$tech findVia [lindex $rest 1]]]
        }
        rect {
          $encoder addRect {*}$rest
        }
        iterm {
          $encoder addITerm [[$block findInst [lindex $rest 0]] findITerm [lindex $rest 1]]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $rest 0]]
        }
      }
    }
    $encoder end
  }

  proc layer_rule {name} {
    variable block
    set rule [$block findNonDefaultRule $name]
    if {$rule eq "NULL"} {
      set rule [[ord::get_db_tech] findNonDefaultRule $name]
    }
    return $rule
  }

  # Route the changed nets again
  # The global router gives them new guides. The detailed router rerouted the whole lane
  # when it was given the routed database, and passed 30 GB in its first pass as the base's
  # route did, so it runs in a session of its own on a copy that holds only the cells and
  # wires near the changed nets (respin_route.tcl). Their new wires come back here. No
  # cell moves.
  proc route_changed {} {
    variable scripts
    variable block
    variable changed
    variable guarded
    set nets [lsort -unique $changed]
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::info FLW 858 "The respin changes [llength $nets] nets."
    global_route -end_incremental

    # Hand the copy to the detailed router
    set scratch $::env(RESULTS_DIR)/6_respin_scratch
    write_db $scratch.odb
    set list [open $scratch.nets w]
    foreach net $nets {
      puts $list [$net getName]
    }
    close $list
    set ::env(RESPIN_SCRATCH) $scratch
    set log $::env(LOG_DIR)/6_respin_route.log
    utl::info FLW 866 "Detailed route of the changed nets, log in $log."
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join $scripts respin_route.tcl] >& $log} message]} {
      utl::error FLW 867 "The detailed route of the changed nets failed: $message"
    }

    # Take the new wires
    set wires [open $scratch.wires]
    set count 0
    while {[gets $wires line] >= 0} {
      lassign $line name steps
      set_wire [$block findNet $name] $steps
      incr count
    }
    close $wires
    file delete $scratch.odb
    utl::info FLW 868 "$count nets take their wires from the detailed route."
    foreach item $guarded {
      $item setDoNotTouch 1
    }
    check_antennas -report_file $::env(REPORTS_DIR)/6_respin_antennas.log
    if {![design_is_routed]} {
      utl::error FLW 859 "Nets are left unrouted after the respin."
    }
    return $nets
  }

  # Write the respin's database and views
  # The order follows the flow's final report, which removes routing obstructions for the DEF.
  proc write_respin {base} {
    write_db $::env(RESULTS_DIR)/6_final.odb
    file copy -force [file rootname $base].sdc $::env(RESULTS_DIR)/6_final.sdc
    source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
    deleteRoutingObstructions
    write_def $::env(RESULTS_DIR)/6_final.def
    write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_final.spef
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }

  # Report the timing through the new nets
  proc report_respin {names} {
    set_propagated_clock [all_clocks]
    foreach name $names {
      puts "Paths through $name"
      report_checks -through [get_nets $name] -path_delay max -fields {slew cap} -digits 1
      report_checks -through [get_nets $name] -path_delay min -digits 1
    }
    report_check_types -max_slew -max_capacitance -violators
  }
}
