# Spare cell clusters

source [file join [file dirname [info script]] design_query.tcl]

namespace eval asp {
  # One set of spare cells, in two rows of equal width
  # The metal-only respin builds a sticky flag from a spare flop and the gates (OAI21 or AOI21
  # with INV for set and clear), and a decode from NAND2, NOR2 and XOR2. AO22 serves as a mux.
  set spare_rows {
    {flop SDFHx1 xor2 XOR2x1 ao22 AO22x1}
    {nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx1 inv INVx1 aoi21 AOI21x1 oai21 OAI21x1}
  }
  set flavour L

  # Collect the areas that clusters must cover and avoid
  # Hardened blocks cover themselves, so the level's own area is the core without them, and
  # without the slivers of under 0.1 um that track alignment leaves beside them. SRAMs belong
  # to the level, and clusters stand outside their halo.
  proc spare_geometry {} {
    variable block
    set halo [dbu $::env(SRAM_HALO)]
    set margin [dbu 0.1]
    set blocks {}
    set keepouts {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[string match fake* [$master getName]]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      } else {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend blocks [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
    return [list $blocks $keepouts]
  }

  proc inside {x y boxes} {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return 1
      }
    }
    return 0
  }

  proc overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
      lassign $other u1 v1 u2 v2
      if {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1} {
        return 1
      }
    }
    return 0
  }

  # Find the cluster box nearest a point that lies on rows and clear of every keep-out
  # The box's lower-left corner sits on a row and a site. Candidates are the four boxes that
  # touch the point, moved row by row until one is clear.
  proc nearest_box {x y width height keepouts} {
    variable block
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set best {}
    set best_distance 1e18
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set y1 [$row_box yMin]
      if {$y1 + $height > [$core yMax]} {
        continue
      }
      set x1 [expr {int(min(max($x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width))}]
      set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $site) * $site}]
      foreach shift {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32 64 -64} {
        set left [expr {$x1 + $shift * $site * 10}]
        if {$left < [$core xMin] || $left + $width > [$core xMax]} {
          continue
        }
        set box [list $left $y1 [expr {$left + $width}] [expr {$y1 + $height}]]
        if {[overlaps $box $keepouts]} {
          continue
        }
        set distance [box_distance $x $y $box]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $box
        }
        break
      }
    }
    return $best
  }

  proc box_distance {x y box} {
    lassign $box x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    return [expr {hypot($dx, $dy)}]
  }

  # Seed the cluster grid
  # Columns stand at most SPARE_PITCH apart. A column that a macro pushed aside runs along the
  # macro's edge, so its clusters stand at most SPARE_EDGE_PITCH apart.
  proc seed_boxes {blocks keepouts width height} {
    variable block
    set core [$block getCoreArea]
    set columns [expr {int(ceil([$core dx] / double([dbu $::env(SPARE_PITCH)])))}]
    set boxes {}
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      foreach pitch [list $::env(SPARE_PITCH) $::env(SPARE_EDGE_PITCH)] {
        set rows [expr {int(ceil([$core dy] / double([dbu $pitch])))}]
        set placed {}
        set moved 0
        for {set row 0} {$row < $rows} {incr row} {
          set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
          if {[inside $x $y $blocks]} {
            continue
          }
          set box [nearest_box $x $y $width $height $keepouts]
          if {$box eq ""} {
            continue
          }
          if {[box_distance $x $y $box] > [dbu 1]} {
            set moved 1
          }
          lappend placed $box
        }
        if {!$moved} {
          break
        }
      }
      lappend boxes {*}$placed
    }
    return $boxes
  }

  # Add clusters where a point of the level's own area is out of reach
  # Every set holds each spare type within its own two rows, so a type is within one set's
  # diagonal of any point that reaches the box. Points are sampled 1 um apart, and
  # legalization may move a cell half a micron.
  proc cover {boxes blocks keepouts width height} {
    variable block
    variable set_width
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set diagonal [expr {hypot($set_width, 2 * $row_height)}]
    set reach [expr {[dbu $::env(SPARE_REACH)] - $diagonal - [dbu 1.2]}]
    set step [dbu 1]
    for {set round 0} {$round < 400} {incr round} {
      set worst 0
      set worst_point {}
      for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
        for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
          if {[inside $x $y $blocks]} {
            continue
          }
          set nearest 1e18
          foreach box $boxes {
            set nearest [expr {min($nearest, [box_distance $x $y $box])}]
            if {$nearest <= $reach} {
              break
            }
          }
          if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
          }
        }
      }
      if {$worst <= $reach} {
        return $boxes
      }
      set box [nearest_box {*}$worst_point $width $height $keepouts]
      if {$box eq "" || [lsearch -exact $boxes $box] >= 0 || [box_distance {*}$worst_point $box] > $reach} {
        utl::error FLW 720 "No spare cluster can reach ([format %.1f [microns [lindex $worst_point 0]]], [format %.1f [microns [lindex $worst_point 1]]])."
      }
      lappend boxes $box
    }
    utl::error FLW 721 "Spare cluster coverage did not converge."
  }

  # Build one cluster in its box
  # Sets stand in a grid of two-row bricks. Each set opens with its own tie-low cell, which
  # every spare input of the set takes, so that no tie net reaches past its set. The flops'
  # clocks and scan enable are live, and the chains take their scan inputs later.
  proc build_cluster {index box sets columns flop_clocks scan_enable} {
    variable block
    variable spare_rows
    variable flavour
    variable set_width
    lassign $box x1 y1
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set count [dict create]
    set total 0
    for {set set_index 0} {$set_index < $sets} {incr set_index} {
      set clock [lindex $flop_clocks 0]
      if {$set_index > 0 && $set_index < [llength $flop_clocks]} {
        set clock [lindex $flop_clocks $set_index]
      }
      set x [expr {$x1 + ($set_index % $columns) * $set_width}]
      set y [expr {$y1 + 2 * ($set_index / $columns) * $row_height}]

      set tie [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_$flavour] [format spare_%02d_tie_%d $index $set_index]]
      set low [odb::dbNet_create $block [format spare_%02d_low_%d $index $set_index]]
      [$tie findITerm L] connect $low
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      incr total

      set row_x [expr {$x + [[$tie getMaster] getWidth]}]
      foreach row $spare_rows {
        foreach {kind cell} $row {
          dict incr count $kind
          set name [format spare_%02d_%s_%d $index $kind [expr {[dict get $count $kind] - 1}]]
          set inst [odb::dbInst_create $block [master ${cell}_ASAP7_75t_$flavour] $name]
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
              continue
            }
            switch [[$iterm getMTerm] getName] {
              CLK {$iterm connect [port_net $clock]}
              SE {$iterm connect $scan_enable}
              SI {}
              default {$iterm connect $low}
            }
          }
          $inst setLocation $row_x $y
          $inst setPlacementStatus PLACED
          if {$kind ne "flop"} {
            $inst setDoNotTouch 1
          }
          incr row_x [[$inst getMaster] getWidth]
          incr total
        }
        set row_x [expr {$x + [[$tie getMaster] getWidth]}]
        incr y $row_height
      }
      $low setDoNotTouch 1
    }
    return $total
  }

  # Count the standard-cell area
  proc cell_area {} {
    variable block
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isCore] && [$master getType] ne "CORE_WELLTAP"} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    return $area
  }

  # Size the clusters
  # Sets are shared evenly to bring the spares to SPARE_AREA_PCT of the cell area, with the
  # cluster count that coverage needs. A cluster is at most 8 um wide, so that it fits the
  # rows of a channel between hardened blocks. With SPARE_UNEVEN_SETS, clusters may differ
  # by one set, so that a level with one set a cluster can take less than a whole set more
  # in each. Every cluster then reserves the larger footprint, stacked one set a column.
  set tie_width [[master TIELOx1_ASAP7_75t_$flavour] getWidth]
  set set_area 0.0
  set set_width 0
  foreach row $spare_rows {
    set row_width 0
    foreach {kind cell} $row {
      set master [master ${cell}_ASAP7_75t_$flavour]
      set set_area [expr {$set_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr row_width [$master getWidth]
    }
    set set_width [expr {max($set_width, $tie_width + $row_width)}]
  }
  set area [cell_area]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set most_columns [expr {max(1, [dbu 8] / $set_width)}]
  lassign [spare_geometry] blocks keepouts
  set uneven [expr {[info exists ::env(SPARE_UNEVEN_SETS)] && $::env(SPARE_UNEVEN_SETS)}]
  set sets 1
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set columns [expr {min($sets, $most_columns)}]
    set width [expr {$columns * $set_width}]
    set height [expr {2 * $row_height * (($sets + $columns - 1) / $columns)}]
    set boxes [cover [seed_boxes $blocks $keepouts $width $height] $blocks $keepouts $width $height]
    set wanted [expr {max(1, int(round($area * $::env(SPARE_AREA_PCT) / 100.0 / $set_area / [llength $boxes])))}]
    if {$wanted == $sets} {
      break
    }
    set sets $wanted
  }
  set cluster_sets [lrepeat [llength $boxes] $sets]

  # Reserve the footprint of one set more in every cluster
  if {$uneven} {
    set target [expr {$area * $::env(SPARE_AREA_PCT) / 100.0 / $set_area}]
    set columns 1
    set height [expr {2 * $row_height * (int($target) / [llength $boxes] + 1)}]
    set boxes [cover [seed_boxes $blocks $keepouts $set_width $height] $blocks $keepouts $set_width $height]
    set total_sets [expr {max([llength $boxes], int(round($target)))}]
    set sets [expr {$total_sets / [llength $boxes]}]
    set extra [expr {$total_sets % [llength $boxes]}]
    if {2 * $row_height * ($sets + ($extra > 0)) > $height} {
      utl::error FLW 723 "[llength $boxes] spare clusters cannot hold $total_sets sets."
    }
    set cluster_sets [lrepeat [llength $boxes] $sets]
  }

  # Give clusters near the registers of a second clock a flop of that clock too
  set main [lindex $::env(SCAN_CHAINS) 1]
  set flop_clocks [lrepeat [llength $boxes] [list $main]]
  foreach clock [lsort -unique [dict values $::env(SCAN_CHAINS)]] {
    if {$clock eq $main} {
      continue
    }
    set registers {}
    foreach inst [scan_flops] {
      if {[clock_port [$inst findITerm CLK]] eq $clock} {
        lappend registers [$inst getLocation]
      }
    }
    set chosen {}
    set nearest ""
    set nearest_distance 1e18
    for {set index 0} {$index < [llength $boxes]} {incr index} {
      foreach location $registers {
        set distance [box_distance {*}$location [lindex $boxes $index]]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $index
        }
        if {$distance <= [dbu $::env(SPARE_REACH)]} {
          lappend chosen $index
          break
        }
      }
    }
    if {![llength $chosen] && $nearest ne ""} {
      set chosen [list $nearest]
    }
    foreach index $chosen {
      lset flop_clocks $index end+1 $clock
    }
  }

  # Give the remaining sets to the clusters with a second clock first, then spread them
  if {$uneven && $extra > 0} {
    set order {}
    for {set index 0} {$index < [llength $boxes]} {incr index} {
      if {[llength [lindex $flop_clocks $index]] > 1} {
        lappend order $index
      }
    }
    set step [expr {double([llength $boxes]) / $extra}]
    for {set index 0} {$index < $extra} {incr index} {
      set spread [expr {int($index * $step)}]
      if {$spread ni $order} {
        lappend order $spread
      }
    }
    for {set index 0} {[llength $order] < [llength $boxes] && $index < [llength $boxes]} {incr index} {
      if {$index ni $order} {
        lappend order $index
      }
    }
    foreach index [lrange $order 0 [expr {$extra - 1}]] {
      lset cluster_sets $index [expr {$sets + 1}]
    }
  }

  # Build the clusters
  set scan_enable [inner_net [$block findBTerm scan_en]]
  set total 0
  set all_sets 0
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    set count [lindex $cluster_sets $index]
    incr total [build_cluster $index [lindex $boxes $index] $count $columns [lindex $flop_clocks $index] $scan_enable]
    incr all_sets $count
  }
  set spare_area [expr {$set_area * $all_sets}]
  utl::info FLW 722 "Spares: [llength $boxes] clusters of $sets sets ([expr {$all_sets - $sets * [llength $boxes]}] with one more), $total cells,\
    [format %.1f $spare_area] um2, [format %.2f [expr {100.0 * $spare_area / $area}]]% of [format %.0f $area] um2."
}
