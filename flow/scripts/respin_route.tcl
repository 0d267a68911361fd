# Detailed route of the respin's changed nets

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESPIN_SCRATCH).odb
source [file join [file dirname [info script]] respin_spares.tcl]
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set list [open $::env(RESPIN_SCRATCH).nets]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  $net setMark 1
  lappend changed $net
}
close $list

# Find the area that the route may use
# Each changed net's guides give a box, widened by RESPIN_MARGIN.
set margin [asp::dbu $::env(RESPIN_MARGIN)]
set region {}
foreach net $changed {
  set box {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    if {$box eq ""} {
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$rect xMin])}] [expr {min($y1, [$rect yMin])}] \
        [expr {max($x2, [$rect xMax])}] [expr {max($y2, [$rect yMax])}]]
    }
  }
  if {$box ne ""} {
    lassign $box x1 y1 x2 y2
    lappend region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
}

proc in_region {x1 y1 x2 y2} {
  foreach box $::region {
    lassign $box u1 v1 u2 v2
    if {$x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1} {
      return 1
    }
  }
  return 0
}

# Keep the wires near the changed nets
# A wire that reaches into the area stays whole, and the other nets lose their guides, so
# that the router leaves them as they are.
set decoder [odb::dbWireDecoder]
set kept {}
set dropped {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isMarked]} {
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend dropped $net
    continue
  }
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
    }
  }
  if {[in_region $x1 $y1 $x2 $y2]} {
    $net setMark 1
    lappend kept $net [asp::wire_steps $net]
  } else {
    lappend dropped $net
  }
}

# Keep the cells in the area and every cell on a kept net
# A kept wire that lost its pin would break the minimum area on M1 where its via lands.
# Spares and their ties are dont_touch, which only this copy may undo.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set box [$inst getBBox]
  if {[in_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  set needed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isMarked]} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Take the other nets off their pins
foreach net $dropped {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
}
utl::info FLW 880 "[llength $region] changed nets with guides, [expr {[llength $kept] / 2}] wires and\
  [llength [$block getInsts]] cells kept near them, $removed cells set aside."

# Route
# The router's iterations are bounded, since a handful of nets that it cannot clear in a few
# rounds will not clear in sixty, and a respin with a violation stops here.
set report $::env(REPORTS_DIR)/6_respin_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(RESPIN_ROUTE_ITERATIONS) -verbose 1

# Judge the violations that touch a changed net
# The router also flags a few kept clock wires against the rails, where the base's own
# detailed route ended without a violation. It may not move them here, so they are counted
# and left to the respin's sign-off DRC.
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set text [read [set handle [open $report]]]
close $handle
set own 0
set other 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  set touched 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $changed_names $name]} {
      set touched 1
    }
  }
  if {$touched} {
    incr own
  } else {
    incr other
  }
}
if {$own + $other != [llength [regexp -all -inline -line {^\s*violation type} $text]]} {
  utl::error FLW 886 "Cannot read every violation of $report."
}
if {$own > 0} {
  utl::error FLW 885 "The detailed route leaves $own violations on the changed nets ($report)."
}
utl::info FLW 887 "The detailed route leaves no violation on the changed nets, and $other between\
  kept wires and the rails or each other ($report)."

# Hand back the changed nets and every kept wire that the router moved
# A moved wire must stay in the area of the kept cells.
proc points {steps} {
  set found {}
  foreach step $steps {
    if {[lindex $step 0] eq "point"} {
      lappend found [lrange $step 2 3]
    }
  }
  return $found
}

set wires [open $::env(RESPIN_SCRATCH).wires w]
set moved 0
foreach net $changed {
  set steps [asp::wire_steps $net]
  if {$steps eq "" && [$net getITermCount] + [$net getBTermCount] > 1} {
    utl::error FLW 881 "Net [$net getName] has no wire after the detailed route."
  }
  foreach point [points $steps] {
    if {![in_region {*}$point {*}$point]} {
      utl::error FLW 882 "Net [$net getName] leaves the routed area at $point."
    }
  }
  puts $wires [list [$net getName] $steps]
}
foreach {net before} $kept {
  set steps [asp::wire_steps $net]
  if {$steps eq $before} {
    continue
  }
  set old [points $before]
  foreach point [points $steps] {
    if {$point ni $old && ![in_region {*}$point {*}$point]} {
      utl::error FLW 883 "Net [$net getName] was moved out of the routed area at $point."
    }
  }
  puts $wires [list [$net getName] $steps]
  incr moved
}
close $wires
utl::info FLW 884 "[llength $changed] changed nets routed, $moved other wires moved."
