# Post-route timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# Read the routed parasitics for both corners
# They come from a session of their own, since extraction drops the router's patches from
# the database. With one read_spef for all corners, the fast corner's hold came out a few
# ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

# Read the constraints as the tree's repair did
# The parasitics must be in first, because the port budgets take as their reference the
# register nearest the mean clock arrival when the file is read. Read before them, r15's
# repair took a gated layer-mix register as the reference and stopped on a 37 ps hold miss
# at scan_head_16, which reads 9 ps with the parasitics in first. The scan enable stays
# free, so that shift paths keep their hold repair, and its setup is left to the shift mode.
set ::clock_tree_built 1
read_sdc $::env(ASP_FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 1

# Take out the fill of a finished route
# The second round starts from the first one's filled database.
set block [ord::get_db_block]
if {$::env(ECO_ROUTE) eq "changed"} {
  remove_fillers
}

# Record the placement before repair

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Keep to the flow's cells
# Each stage script of the flow sets these itself. Without them, r16's repair buffered long
# wires with HB1xp67 delay cells (609 ps of slew) and took 718 HB4xp67 for hold.
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew, setup and hold
# The database is taken before the fill, so that new and larger cells have room. Only new
# and resized cells may move, so that the rest keeps the placement that was extracted.
global_route -start_incremental

# Feed the far loads of slow clock nets through repeaters
# The flow's repair leaves clock nets alone, and r21's global route had four clock buffer
# inputs over 320 ps on one leaf net. The target is Liberty's limit less the slew margin.
source [file join [file dirname [info script]] clock_repeaters.tcl]
asp_clock_repeaters $::env(ASP_TRUNK_SEGMENT) [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}] clkrepeat_$::env(ECO_PREFIX)
repair_design_helper
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Mend the hold misses that the repair leaves
source [file join [file dirname [info script]] hold_mend.tcl]
asp_hold_mend $::env(ECO_HOLD_MARGIN) hold_mend_$::env(ECO_PREFIX)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Legalize new and resized cells only
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute the nets to route again
# Routing only the changed nets failed twice on a pin that found no access point among the
# routed wires around it (DRT-1231). In r16 it was a scan enable pin next to a new hold
# buffer. In r23's first try, with every net within 1 um of a changed cell unrouted as well,
# it was lane[0].u_collect/ready_data[38]/SE, whose 36-pin scan enable net had been
# unrouted only because one of its pins stood near a changed cell. The first round
# therefore routes every signal net again from the global route's guides, which the
# database keeps for every net, as the flow's own route does. Its repair was made on the
# extracted wires of the flow's route, which the new route follows closely. The second
# round changes a few cells, so it routes only their nets, and routes every net again if
# the router stops.
proc asp_eco_unroute {nets} {
  set count 0
  foreach net $nets {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set new_cells 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
    lappend changed $inst
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
if {$::env(ECO_ROUTE) eq "changed"} {
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set unrouted [asp_eco_unroute [dict values $nets]]
} else {
  set unrouted [asp_eco_unroute [$block getNets]]
}
utl::info FLW 780 "Post-route repair added $new_cells cells, changed [llength $changed] and unroutes $unrouted nets."

# Route again
global_route -end_incremental
if {$unrouted == 0 && $::env(ECO_ROUTE) eq "changed"} {
  utl::info FLW 789 "No net changed, so nothing is routed again."
} elseif {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1} message]} {
  if {$::env(ECO_ROUTE) ne "changed"} {
    error $message
  }
  utl::warn FLW 788 "The route of the changed nets stopped ($message), so every net is routed again."
  asp_eco_unroute [$block getNets]
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_antennas.log
if {![design_is_routed]} {
  utl::error FLW 781 "Nets are left unrouted after the post-route repair."
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
