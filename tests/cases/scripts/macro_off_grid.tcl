# Lane placement with an SRAM off the placement grid

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the northmost SRAM
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($macro eq "" || [[$inst getBBox] yMin] > [[$macro getBBox] yMin])} {
    set macro $inst
  }
}

# Move it 12 nm north, a quarter of an M4 track, off the rows and its pins off their tracks
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 12}]
$macro setPlacementStatus $status
puts "moved [$macro getName] from y [ord::dbu_to_microns $y] to [ord::dbu_to_microns [expr {$y + 12}]] um"

write_db $::env(BAD_ODB)
