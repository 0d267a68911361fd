# Scan chain stitching by location

source [file join [file dirname [info script]] design_query.tcl]

namespace eval asp {
  # Order one chain's registers in a U
  # The west half runs north and the east half comes back south, so the chain starts and ends
  # at the south edge, where the scan pins are.
  proc u_order {registers} {
    set entries [lmap inst $registers {concat [$inst getLocation] [list $inst]}]
    set entries [lsort -integer -index 0 $entries]
    set half [expr {[llength $entries] / 2}]
    set north [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
    return [lmap entry [concat $north $south] {lindex $entry 2}]
  }

  # Keep a synchronizer's first stage from ending a chain
  # Its output would then reach a port as well as the second stage.
  proc safe_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index]]} {
        set last [lindex $order $index]
        return [concat [lreplace $order $index $index] [list $last]]
      }
    }
    utl::error FLW 730 "Every register of a chain is a synchronizer's first stage."
  }

  # Connect one chain from its scan_in port to its scan_out port
  proc stitch {index order} {
    variable block
    set net [inner_net [$block findBTerm scan_in\[$index\]]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # Replace the constant at scan_out
    set port [$block findBTerm scan_out\[$index\]]
    set driver [output_driver $port]
    if {$driver eq ""} {
      set old [$port getNet]
      $port disconnect
      $port connect $net
    } else {
      set old [$driver getNet]
      $driver disconnect
      $driver connect $net
    }
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }

  # Sort the scan registers by clock
  set chain_clocks [dict create {*}$::env(SCAN_CHAINS)]
  set domains [dict create]
  foreach inst [scan_flops] {
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni [dict values $chain_clocks]} {
      utl::error FLW 731 "Scan register [$inst getName] is on clock '$clock', which no chain takes."
    }
    dict lappend domains $clock $inst
  }

  # Cut each clock's registers into strips of equal count, west to east, one a chain
  dict for {clock registers} $domains {
    set chains [dict keys [dict filter $chain_clocks value $clock]]
    set registers [lmap entry [lsort -integer -index 0 [lmap inst $registers {list [lindex [$inst getLocation] 0] $inst}]] {lindex $entry 1}]
    set count [llength $registers]
    set strips [llength $chains]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * $count / $strips}]
      set last [expr {($strip + 1) * $count / $strips - 1}]
      set order [safe_end [u_order [lrange $registers $first $last]]]
      stitch [lindex $chains $strip] $order
      utl::info FLW 732 "Scan chain [lindex $chains $strip] on $clock: [llength $order] registers."
    }
  }
}
