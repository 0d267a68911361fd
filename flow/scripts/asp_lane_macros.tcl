# Lane SRAM placement

source [file join [file dirname [info script]] design_query.tcl]

# Stack the delay lines up the west side
# The pipeline runs in a U, so the SRAMs stand in stage order with the 512-sample line at the
# south. Each is mirrored so that its pins, on the west side of the view, face the logic. The
# column is flush with the core's west edge, where short rows would lose their taps.
namespace eval asp {
  # List the SRAMs in stage order
  # The stage number leads each SRAM's instance name (u_stage0 for the 512-sample line).
  proc stage_macros {} {
    variable block
    set expected {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_64x64 fakeregfile_32x46}
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend found [list [$inst getName] $inst]
      }
    }
    set found [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
    set masters [lmap inst $found {[$inst getMaster] getName}]
    if {$masters ne $expected} {
      utl::error FLW 705 "Delay-line SRAMs in name order are $masters, expected $expected."
    }
    return $found
  }

  # A strip of 40 rows along the south edge keeps room for the port registers by the pins.
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bottom [expr {[$core yMin] + 40 * $row_height}]
  set gap [expr {4 * $row_height}]
  foreach inst [stage_macros] {
    place_macro -macro_name [$inst getName] -location [list [microns [$core xMin]] [microns $bottom]] -orientation MY
    set bottom [expr {$bottom + (([[$inst getMaster] getHeight] + $row_height - 1) / $row_height) * $row_height + $gap}]
  }
  if {$bottom - $gap > [$core yMax]} {
    utl::error FLW 704 "The delay-line SRAMs do not fit the core's height."
  }
}
