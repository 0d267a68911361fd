# Top power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps up to M9 over the whole die
# The parent feeds the grid on its M9 straps. The lanes' M1 to M6 are their own, so the
# top's straps below M7 stop at the lanes. A lane's current enters at the M7 straps nearest
# its middle, so M8 runs at the M7 pitch to keep those M7 segments short. At 21.6 um the
# drop at lane 0's supply pins was 3.0% (r17), and 2.0% with straps added at 10.8 um (r18).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.48 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.48 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches above M6
# pdngen's default via arrays break the deck's spacing between M6 and M7 and between M8 and M9.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes, joined at their M6 supply pins by the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells asp_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins on M4, joined by the M5 straps over them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} \
  -halo [lrepeat 4 $::env(SRAM_HALO)] -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M5}
