# M8 straps between the floorplan grid's

# The top routes no signal above M7, so M8 straps can be added to the routed database
# without touching a signal wire. Each new strap is a copy of a floorplan strap moved up by
# half the pitch, with copies of its vias to the M7 and M9 straps, which run the full height
# of the die. On r16 the lanes' supply current reached the M8 straps through M7 segments of
# 21.6 um, and the static drop at the lanes' supply pins was 3.0%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr {round(10.8 * $dbu)}]
set core_top [[$block getCoreArea] yMax]

foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Collect the M8 straps and their vias
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M8" in $layers} {
          lappend vias [list $via {*}[$box getViaXY]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$straps eq {} || $vias eq {}} {
    utl::error FLW 790 "$name has no M8 straps or no vias to them."
  }

  # Copy each strap and its vias half a pitch up
  set m8 [[ord::get_db_tech] findLayer M8]
  set swire [odb::dbSWire_create $net ROUTED]
  set added_straps 0
  set added_vias 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$y1 + $shift > $core_top} {
      continue
    }
    odb::dbSBox_create $swire $m8 $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] STRIPE
    incr added_straps
    foreach item $vias {
      lassign $item via x y
      if {$y < $y0 || $y > $y1} {
        continue
      }
      odb::dbSBox_create $swire $via $x [expr {$y + $shift}] STRIPE
      incr added_vias
    }
  }
  utl::info FLW 791 "$name: added $added_straps M8 straps and $added_vias vias."
}
