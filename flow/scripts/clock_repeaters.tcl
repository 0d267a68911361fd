# Clock net repeaters

# Tell whether a pin is a load that the repeaters judge
proc asp_repeater_load {iterm loads} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  if {$loads eq "all"} {
    return 1
  }
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Give the far loads of a slow clock net a chain of trunk buffers
# The tree hooks hang the SRAM and column buffers on the leaf net nearest them, and one such
# net ran 172 um from its driver to the middle channel and to lane 3's staging SRAM, with
# 384 ps of slew at SS (run r21). On every clock net with a load over target_ps, the loads
# more than reach_um from the driver are grouped by nearness, and each group is fed by its
# own chain of buffers, one every reach_um along the line from the driver. Nets below the
# target are left alone, so that the rest of the tree keeps its delays. With loads set to
# registers, only the clock pins of standard-cell registers are judged and moved.
proc asp_clock_repeaters {reach_um target_ps prefix {loads all}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ASP_TRUNK_BUFFER)]
  set reach [ord::microns_to_dbu $reach_um]
  set radius [expr {$reach / 2}]

  # Find the slow nets before changing any
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![asp_repeater_load $iterm $loads]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        utl::error FLW 801 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $target_ps} {
      lappend slow [list $net $worst]
    }
  }

  set count 0
  foreach entry $slow {
    lassign $entry net worst
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0

    # Group the far loads around the farthest ones
    set far {}
    foreach iterm [$net getITerms] {
      if {![asp_repeater_load $iterm $loads]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $reach} {
        lappend far [list $distance $iterm $x $y]
      }
    }
    set groups {}
    foreach load [lsort -integer -decreasing -index 0 $far] {
      lassign $load distance iterm x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
          lappend members [list $iterm $x $y]
          lset groups $index [list $seed_x $seed_y $members]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list [list $iterm $x $y]]]
      }
    }

    # Chain buffers from the driver toward each group's centre
    foreach group $groups {
      set members [lindex $group 2]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set centre_x [expr {$sum_x / [llength $members]}]
      set centre_y [expr {$sum_y / [llength $members]}]
      set distance [expr {abs($centre_x - $x0) + abs($centre_y - $y0)}]
      set buffers [expr {max(1, int(ceil(double($distance) / $reach)) - 1)}]
      set source $net
      for {set step 1} {$step <= $buffers} {incr step} {
        set fraction [expr {double($step) / ($buffers + 1)}]
        set name "${prefix}_$count"
        incr count
        set inst [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $output
        $inst setLocation [expr {int($x0 + $fraction * ($centre_x - $x0))}] [expr {int($y0 + $fraction * ($centre_y - $y0))}]
        $inst setPlacementStatus PLACED
        set source $output
      }
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $source
      }
    }
    utl::info FLW 800 "[$net getName]: [llength $groups] far groups from [format %.1f $worst] ps of slew."
  }
  utl::info FLW 802 "Clock repeaters: $count buffers on [llength $slow] nets."
  return $count
}
