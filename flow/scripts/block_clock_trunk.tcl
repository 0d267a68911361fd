# Clock trunk to the hardened blocks

namespace eval asp_trunk {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable segment [ord::microns_to_dbu $::env(ASP_TRUNK_SEGMENT)]
  variable trunk_master [$db findMaster $::env(ASP_TRUNK_BUFFER)]
  variable delay_master [$db findMaster $::env(ASP_DELAY_BUFFER)]
  variable count 0

  # Add a clock buffer on a net at a point, and return its output net
  proc add_buffer {prefix master input x y} {
    variable block
    variable count
    set name "${prefix}_$count"
    incr count
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
  }

  # Run a net north, then along the trunk's row, with a repeater every segment
  # The last buffer stands at the far point.
  proc run_to {net from to} {
    variable segment
    variable trunk_master
    lassign $from x1 y1
    lassign $to x2 y2
    set rise [expr {abs($y2 - $y1)}]
    set length [expr {$rise + abs($x2 - $x1)}]
    set pieces [expr {max(1, int(ceil(double($length) / $segment)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      set along [expr {$length * $piece / double($pieces)}]
      if {$along <= $rise} {
        set x $x1
        set y [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]
      } else {
        set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($along - $rise)}]
        set y $y2
      }
      set net [add_buffer clktrunk $trunk_master $net $x $y]
    }
    return $net
  }

  # Split the pins west to east into halves, with a buffer at the middle of each
  # Each pin then sees the same buffers and, for evenly spaced pins, the same wire.
  proc branch {net from pins row} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set net [run_to $net $from [list $x $row]]
    if {[llength $pins] == 1} {
      [lindex $pins 0 0] connect $net
      return
    }
    set half [expr {[llength $pins] / 2}]
    branch $net [list $x $row] [lrange $pins 0 [expr {$half - 1}]] $row
    branch $net [list $x $row] [lrange $pins $half end] $row
  }

  # Read a block's insertion delay at the slow corner from its Liberty
  # The mean of its shortest and longest clock tree paths of the rising edge, in ps, since
  # its registers take the rising edge.
  proc insertion {master} {
    foreach path $::env(SLOW_LIB_FILES) {
      set file [open $path]
      set text [read $file]
      close $file
      if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} {
        continue
      }
      set values {}
      foreach {all kind rise fall} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]*)"\);} $text] {
        lappend values $rise
      }
      if {[llength $values] != 2} {
        utl::error FLW 781 "The view of $master in $path has [llength $values] clock tree paths, not 2."
      }
      return [expr {[tcl::mathop::+ {*}$values] / 2.0}]
    }
    utl::error FLW 782 "No slow view of $master was found."
  }

  # Clock arrival at a pin at the slow corner, in ps, midway between early and late
  proc pin_arrival {iterm clock} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $found $clock slow] * 1e12}]
  }

  # Put a delay buffer ahead of some loads of a net, and return the new net
  proc delay_ahead {net loads x y} {
    variable delay_master
    set output [add_buffer clkdelay $delay_master $net $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    return $output
  }
}

# Build one trunk for each clock root that had block pins
# The trunk runs along the rows 3 um below the blocks' pins, clear of their row halo, and
# starts at the root's port.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set trunk_roots [dict create]
foreach entry $::asp_block_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  dict lappend trunk_roots $root_name [list $iterm $x $y]
}
dict for {root_name pins} $trunk_roots {
  set root [$block findNet $root_name]
  set port [lindex [$root getBTerms] 0]
  if {$port eq ""} {
    utl::error FLW 783 "The clock net $root_name has no port to start a trunk from."
  }
  set box [$port getBBox]
  set origin [list [$box xCenter] [$box yCenter]]
  set tree_loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set pins [lsort -real -index 1 $pins]
  set row [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2}]] - [ord::microns_to_dbu 3]}]

  # Start with a buffer at the port
  # A long first wire would load the port and slow the edge into the top's own tree.
  set start [asp_trunk::add_buffer clktrunk $asp_trunk::trunk_master $root {*}$origin]
  asp_trunk::branch $start $origin $pins $row
  set trunk_loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] && $iterm ni $tree_loads ? $iterm : [continue]}}]

  # Line the blocks' registers up with the top's
  # A block's registers are clocked its insertion delay after its pin. Delay buffers go
  # ahead of the register tree, or ahead of the trunk, until the two means are within half
  # a buffer's delay.
  set master [[[lindex $pins 0 0] getInst] getMaster]
  set insertion [asp_trunk::insertion [$master getName]]
  set tree_net $root
  set trunk_net $root
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set top_arrival [mean_clock_arrival $root_name slow]
    set block_arrival 0.0
    foreach pin $pins {
      set block_arrival [expr {max($block_arrival, [asp_trunk::pin_arrival [lindex $pin 0] $root_name])}]
    }
    set offset [expr {$block_arrival + $insertion - $top_arrival}]
    utl::info FLW 784 "Clock $root_name: block pins at [format %.1f $block_arrival] ps, their registers at\
      [format %.1f [expr {$block_arrival + $insertion}]] ps, the top's at [format %.1f $top_arrival] ps."
    if {$round == 0} {
      set step 20.0
    } elseif {$round == 1} {
      set step [expr {abs($offset - $last_offset)}]
    }
    if {abs($offset) <= $step / 2} {
      break
    }
    if {$round > 0 && $last_offset * $offset < 0} {
      break
    }
    if {$offset > 0} {
      lassign [[lindex $tree_loads 0] getAvgXY] found x y
      set tree_net [asp_trunk::delay_ahead $tree_net $tree_loads $x $y]
    } else {
      lassign [[lindex $trunk_loads 0] getAvgXY] found x y
      set trunk_net [asp_trunk::delay_ahead $trunk_net $trunk_loads $x $y]
    }
    incr added
    set last_offset $offset
  }
  utl::info FLW 785 "Clock $root_name: trunk to [llength $pins] block pins, $added delay buffers."
}
