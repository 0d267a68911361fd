# Lane power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The partition's supply pins are its M6 straps, which the top reaches from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM supply pins
# The SRAMs bring their supplies on M4 across their whole width. Each draws 2 mW through
# the M5 straps that cross it, and the core's pitch leaves only two of each net over the
# narrowest register file (r11: 1.19% drop there), so the straps over the SRAMs are three
# times as dense. They are also 0.216 um wide. The drop analysis feeds a macro's current in
# at its centre, where with 0.12 um straps the 32x46 register file still dropped 0.60%
# (r19), almost all of it in the few M5 to M6 vias nearest the centre.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo [lrepeat 4 $::env(SRAM_HALO)] -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 0.72 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
