# After global placement

# Spare clusters first, so that their flops join the chains
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Tie the new cells' supply pins to the grid's nets
# Spare cells and the scan flip-flops at the pins are created after the grid's global
# connections were applied, and global_connect skips cells marked dont_touch, as the spare
# gates are, so their mark is lifted around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
