# Band cut report

# A net crosses a vertical cut of the band when its pins lie on both sides, so it needs at
# least one track along the band there. Nets with a pin inside a lane or above its south
# edge are left out, because the lanes block M1 to M6. Clock and supply nets are left out.
read_db $::env(ASP_CUT_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the lanes' south edge
set band_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "asp_lane"} {
    set y [lindex [$inst getLocation] 1]
    if {$band_top eq {} || $y < $band_top} {
      set band_top $y
    }
  }
}
if {$band_top eq {}} {
  error "no asp_lane instance in $::env(ASP_CUT_DATABASE)"
}

# Take a macro's pin where it is and a cell at its centre
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Count the crossings at every cut, by the driver's unit
set die [$block getDieArea]
set step [expr {30 * $units}]
set cuts {}
for {set x $step} {$x < [$die xMax]} {incr x $step} {
  lappend cuts $x
}
array set crossing {}
array set by_unit {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set points {}
  set unit port
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
    if {[$iterm isOutputSignal]} {
      set unit [lindex [split [[$iterm getInst] getName] "/."] 0]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {[tcl::mathfunc::max {*}$ys] > $band_top + 2 * $units} {
    continue
  }
  if {[regexp {^(hold|place|rebuffer|wire|split|load_slew|max_cap|input|output)[0-9]+$} $unit]} {
    set unit buffers
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  foreach cut $cuts {
    if {$left < $cut && $right > $cut} {
      incr crossing($cut)
      incr by_unit($cut,$unit)
    }
  }
}

# Print each cut with its three largest units
puts "band below y = [format %.2f [expr {double($band_top) / $units}]] um"
foreach cut $cuts {
  set units_here {}
  foreach key [array names by_unit "$cut,*"] {
    lappend units_here [list [lindex [split $key ,] 1] $by_unit($key)]
  }
  set units_here [lrange [lsort -integer -decreasing -index 1 $units_here] 0 2]
  set total [expr {[info exists crossing($cut)] ? $crossing($cut) : 0}]
  puts [format "cut x = %6.1f um: %5d nets  %s" [expr {double($cut) / $units}] $total [join [lmap entry $units_here {join $entry " "}] ", "]]
}
