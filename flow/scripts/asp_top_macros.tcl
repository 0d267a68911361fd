# Top macro placement

source [file join [file dirname [info script]] design_query.tcl]

namespace eval asp {
  # List a master's instances in name order
  proc instances_of {name} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        lappend found [list [$inst getName] $inst]
      }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
  }

  proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation
  }

  set core [$block getCoreArea]
  set lanes [instances_of asp_lane]
  set staging [instances_of fakeram7_64x256]
  set banks [instances_of fakeram7_256x32]
  if {[llength $lanes] != 4 || [llength $staging] != 4 || [llength $banks] != 8} {
    utl::error FLW 740 "Expected 4 lanes, 4 staging and 8 bank SRAMs, found [llength $lanes], [llength $staging] and [llength $banks]."
  }
  set lane_width [[[lindex $lanes 0] getMaster] getWidth]
  set lane_height [[[lindex $lanes 0] getMaster] getHeight]
  set staging_width [[[lindex $staging 0] getMaster] getWidth]
  set staging_height [[[lindex $staging 0] getMaster] getHeight]
  set bank_width [[[lindex $banks 0] getMaster] getWidth]
  set bank_height [[[lindex $banks 0] getMaster] getHeight]

  # Lanes side by side along the north edge
  # Lane and top share the platform's track offsets, so a lane whose origin sits on a whole
  # number of M5 pitches has its pins on the top's tracks. The channels share what the
  # core's width leaves.
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set track_pitch [expr {[lindex [$tracks getGridX] 1] - [lindex [$tracks getGridX] 0]}]
  set first [expr {(([$core xMin] + $track_pitch - 1) / $track_pitch) * $track_pitch}]
  set step [expr {(([$core xMax] - $first - $lane_width) / 3 / $track_pitch) * $track_pitch}]
  set channel [expr {$step - $lane_width}]
  if {$channel <= 0 || $channel > [dbu 12]} {
    utl::error FLW 741 "Channels of [format %.2f [microns $channel]] um between lanes, not within 0 to 12 um."
  }
  set lane_y [expr {[$core yMax] - $lane_height}]
  for {set k 0} {$k < 4} {incr k} {
    set lane_x($k) [expr {$first + $k * $step}]
    place [lindex $lanes $k] $lane_x($k) $lane_y R0
  }

  # Band of SRAMs below the lanes
  # The strip along the pins holds the port registers, the credit logic and the write packing.
  # Between the SRAMs and the lanes, rows hold the registers that drive and read the lane pins.
  # The SRAMs block M1 to M4, so the strip and those rows carry the buses along the band on
  # M2, M4 and M6, and the SRAMs stand in its middle to leave both wide.
  set staging_y [expr {[$core yMin] + [dbu 36]}]
  set band_top [expr {$staging_y + $staging_height}]
  if {$lane_y - $band_top < [dbu 4]} {
    utl::error FLW 742 "The band leaves [format %.2f [microns [expr {$lane_y - $band_top}]]] um of rows under the lanes, under 4 um."
  }

  # Staging SRAMs directly south of their lanes
  # Lanes 1 and 2 keep theirs at the outer side, so the banks fit between them. Each staging
  # SRAM faces its pins (west in R0) into the free part of the band below its lane.
  for {set k 0} {$k < 4} {incr k} {
    if {$k % 2 == 0} {
      place [lindex $staging $k] [expr {$lane_x($k) + $lane_width - $staging_width}] $staging_y R0
    } else {
      place [lindex $staging $k] $lane_x($k) $staging_y MY
    }
  }

  # Corner-turn banks mid-band, next to the frame-memory data pins
  set from [expr {$lane_x(1) + $staging_width}]
  set to [expr {$lane_x(2) + $lane_width - $staging_width}]
  set gap [expr {($to - $from - 8 * $bank_width) / 9}]
  if {$gap < [dbu 2]} {
    utl::error FLW 743 "The banks leave [format %.2f [microns $gap]] um between them, under 2 um."
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set m 0} {$m < 8} {incr m} {
    set x [expr {$from + $gap + $m * ($bank_width + $gap)}]
    set x [expr {($x / $site) * $site}]
    place [lindex $banks $m] $x [expr {$band_top - $bank_height}] R0
  }
  utl::info FLW 744 "Lane channels [format %.2f [microns $channel]] um, bank gaps [format %.2f [microns $gap]] um."
}
