# Clock branch balance

source /opt/signoff/sdc.tcl

namespace eval asp_balance {
  variable block [ord::get_db_block]
  variable delay_master [[ord::get_db] findMaster $::env(ASP_DELAY_BUFFER)]
  variable count 0

  # Find the clock gate above a register, or "free" for a register on the root's tree
  proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return free
      }
      set gate [$driver getInst]
      if {[string match ICG* [[$gate getMaster] getName]]} {
        return $gate
      }
      set input [$gate findITerm A]
      if {$input eq "NULL"} {
        return free
      }
      set net [$input getNet]
    }
    utl::error FLW 791 "The clock path of [$inst getName] is deeper than 64 cells."
  }

  # Sort the registers of each clock into branches, with their arrival at SS in ps
  # Each branch is {clock gate-or-free} -> {arrival sum, count}.
  proc measure {} {
    variable block

    # Estimate after propagating the clocks
    # Estimated before, the clock nets' wire delays came out about half as large.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set by_name [dict create]
    foreach inst [$block getInsts] {
      dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set branches [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        set full [sta::get_full_name $pin]
        set name [string range $full 0 [expr {[string last / $full] - 1}]]
        set inst [dict get $by_name $name]
        set key [list $clock [branch_of $inst]]
        set arrival [expr {[dict get $corners slow] * 1e12}]
        if {[dict exists $branches $key]} {
          lassign [dict get $branches $key] sum count
        } else {
          lassign {0.0 0} sum count
        }
        dict set branches $key [list [expr {$sum + $arrival}] [expr {$count + 1}]]
      }
    }
    return $branches
  }

  # Put delay buffers ahead of some loads
  proc delay_ahead {loads buffers} {
    variable block
    variable delay_master
    variable count
    lassign [[lindex $loads 0] getAvgXY] found x y
    set net [[lindex $loads 0] getNet]
    for {set index 0} {$index < $buffers} {incr index} {
      set name "clkbalance_$count"
      incr count
      set inst [odb::dbInst_create $block $delay_master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      set net $output
    }
  }
}

# Balance the branches of each clock
# The tree builder takes clock gates as macro sinks and balances their branches against the
# free registers only coarsely: on the top the gated branches' means ranged from 39 ps
# before to 21 ps after the free registers'. Each gated branch whose mean arrival at SS is
# more than half a delay buffer short of the free registers' gets delay buffers ahead of its
# clock gate. The free registers are the reference and get none, because one buffer ahead
# of their whole tree delayed them by 41 ps in run r20, and the gated branches then fell
# short again.
# A clock without free registers takes its latest branch as the reference.
set step 16.0
for {set round 0} {$round < 5} {incr round} {
  set branches [asp_balance::measure]
  set reference [dict create]
  dict for {key entry} $branches {
    lassign $key clock gate
    lassign $entry sum count
    set mean [expr {$sum / $count}]
    if {$gate eq "free"} {
      dict set reference $clock [list free $mean]
    } elseif {![dict exists $reference $clock] || ([lindex [dict get $reference $clock] 0] ne "free" && $mean > [lindex [dict get $reference $clock] 1])} {
      dict set reference $clock [list gated $mean]
    }
  }
  set added 0
  dict for {key entry} $branches {
    lassign $key clock gate
    lassign $entry sum count paths
    set mean [expr {$sum / $count}]
    set short [expr {[lindex [dict get $reference $clock] 1] - $mean}]
    set name [expr {$gate eq "free" ? "free registers" : [$gate getName]}]
    utl::info FLW 792 "Clock $clock, $name: $count registers at [format %.1f $mean] ps, [format %.1f $short] ps short."
    if {$gate eq "free" || $short <= $step / 2} {
      continue
    }
    set buffers [expr {max(1, int(round($short / $step)))}]
    asp_balance::delay_ahead [list [$gate findITerm CLK]] $buffers
    incr added $buffers
  }
  utl::info FLW 793 "Clock balance round $round: $added delay buffers."
  if {$added == 0} {
    break
  }
}
