# Lane placement with a row in an SRAM's halo

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the first SRAM and the rows' site
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro $inst
    break
  }
}
set site [[lindex [$block getRows] 0] getSite]

# Add ten sites of row 1 um east of the SRAM, inside its 2 um halo
set box [$macro getBBox]
set x [expr {[$box xMax] + [$block getDbUnitsPerMicron]}]
odb::dbRow_create $block halo_row $site $x [$box yMin] R0 HORIZONTAL 10 [$site getWidth]
puts "added a row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [$box yMin]]) beside [$macro getName]"

write_db $::env(BAD_ODB)
