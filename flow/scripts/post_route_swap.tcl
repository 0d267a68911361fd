# Post-route threshold-voltage swaps

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# Read the routed parasitics for both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

# Read the constraints as the post-route repair does
# The parasitics go in first, for the port budgets' reference register. The scan enable
# stays free, and its setup is left to the shift mode.
set ::clock_tree_built 1
read_sdc $::env(ASP_FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 1

# Record the masters before the swaps
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Swap flavors on the worst paths of the missing endpoints
# An LVT, RVT or SLVT cell has the same outline and pins in each flavor, so a swap keeps
# every routed wire and the extracted parasitics stay valid. Each round of buffers and
# routing changed setup by tens of ps on the r33 top, while a swap changes only the cell.
# The resizer's own swap (repair_timing -sequence vt_swap) crashed on its first endpoint
# here (signal 11 in VTSwapSpeedMove), so the swaps are made one cell at a time. For setup
# (max) a cell that drives the worst path of a missing endpoint, its launching register
# included, takes the next faster flavor (RVT to LVT to SLVT), for hold (min) the next slower
# one, and then the other direction, since a register's own setup and hold times change
# with its flavor too. For hold the capturing register is tried as well. Most hold misses
# of r33 are scan paths from a register's QN straight into the next SI, where only the two
# registers can change. A swap stays only if the endpoint's
# slack improves and no pin of the cell falls below the margins (or below its own slack
# before the swap, where that was lower); otherwise the cell goes back. Masters are swapped
# in the database, whose network update takes each corner's own view; replace_cell with a
# view from the list of all corners left the incremental timing wrong (-1,484 ps of setup
# on a database that read +1.4 ps when loaded again).
proc asp_flavor {name step} {
  set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  foreach suffix $order {
    if {[string match *$suffix $name]} {
      set index [expr {[lsearch $order $suffix] + $step}]
      if {$index < 0 || $index >= [llength $order]} {
        return ""
      }
      set swapped [string range $name 0 end-[string length $suffix]][lindex $order $index]
      if {[[ord::get_db] findMaster $swapped] ne "NULL"} {
        return $swapped
      }
    }
  }
  return ""
}

proc asp_try_swap {inst swapped endpoint own setup_ps hold_ps} {
  set slack [get_property [get_pins $endpoint] $own]
  set pins [get_pins -of_objects $inst]
  set before {}
  foreach pin $pins {
    lappend before [get_property $pin slack_max] [get_property $pin slack_min]
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set old_master [$db_inst getMaster]
  $db_inst swapMaster [[ord::get_db] findMaster $swapped]
  set keep [expr {[get_property [get_pins $endpoint] $own] > $slack}]
  foreach pin $pins {before_max before_min} $before {
    if {[get_property $pin slack_max] < min($before_max, $setup_ps) || [get_property $pin slack_min] < min($before_min, $hold_ps)} {
      set keep 0
    }
  }
  if {!$keep} {
    $db_inst swapMaster $old_master
  }
  return $keep
}

proc asp_flavor_swap {check setup_ps hold_ps} {
  # Path ends give slack in seconds, get_property in ps.
  if {$check eq "max"} {
    set step 1
    set own slack_max
    set margin_ps $setup_ps
  } else {
    set step -1
    set own slack_min
    set margin_ps $hold_ps
  }
  set margin [expr {$margin_ps * 1e-12}]
  set swaps 0
  for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set work {}
    foreach end $ends {
      if {[$end slack] >= $margin} {
        break
      }
      set cells {}
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} inst]} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
          continue
        }
        lappend cells [get_full_name $inst]
      }
      # A hold miss may also shrink with the capturing register's flavor.
      set endpoint [[$end vertex] pin]
      if {$check eq "min" && ![catch {get_cells -of_objects $endpoint} capture]} {
        lappend cells [get_full_name $capture]
      }
      lappend work [get_full_name $endpoint] $cells
    }
    if {$work eq {}} {
      break
    }
    set changed 0
    foreach {endpoint cells} $work {
      foreach name [lsort -unique $cells] {
        set inst [get_cells $name]
        foreach direction [list $step [expr {-$step}]] {
          set swapped [asp_flavor [[[sta::sta_to_db_inst $inst] getMaster] getName] $direction]
          if {$swapped ne "" && [asp_try_swap $inst $swapped $endpoint $own $setup_ps $hold_ps]} {
            break
          }
          set swapped ""
        }
        if {$swapped eq ""} {
          continue
        }
        incr swaps
        incr changed
        if {[get_property [get_pins $endpoint] $own] >= $margin_ps} {
          break
        }
      }
    }
    utl::info FLW 791 "Flavor swaps for $check, round $round: [expr {[llength $work] / 2}] endpoints, $changed swaps."
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 792 "Flavor swaps for $check: $swaps cells changed."
  return $swaps
}

asp_flavor_swap max $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
asp_flavor_swap min $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 1

# Check that no cell moved or changed its outline
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 793 "The swaps added $name."
  }
  lassign [dict get $before $name] master x y
  if {[list $x $y] ne [$inst getLocation]} {
    utl::error FLW 794 "The swaps moved $name."
  }
  if {$master ne [[$inst getMaster] getName]} {
    set old [[ord::get_db] findMaster $master]
    if {$old eq "NULL"} {
      utl::error FLW 795 "Master $master of $name is not in the database."
    }
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      utl::error FLW 796 "$name changed its width from $master to [[$inst getMaster] getName]."
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 797 "The swaps removed cells."
}
utl::info FLW 798 "$swapped cells changed their threshold voltage, none moved."

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
