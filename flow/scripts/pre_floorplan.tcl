# Before floorplan

# Keep the respin's hooks
# The spare port flip-flops and the drivers of the kept nets have no load in the base, so
# the floorplan's dead-logic removal would delete them.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[string match {*spare_in_q*} [$inst getName]] || [string match {*spare_out_q*} [$inst getName]]} {
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {![regexp {(sat_event|reserved_read|reserved_write)$} [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 770 "The kept net [$net getName] has no driver."
  }
  lappend kept [$driver getInst]
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
set ::asp_kept_flops {}
foreach inst $kept {
  if {[[$inst getMaster] isSequential]} {
    lappend ::asp_kept_flops [$inst getName]
  }
}
utl::info FLW 771 "Kept [llength $kept] spare flip-flops and kept-net drivers."
