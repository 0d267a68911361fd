# After global route

# Repair again on the final global route
# The stage's own repair ends with an incremental route of the nets that its hold buffers
# and legalization moved, and nothing times that route. On r16 the repair stopped at
# -1.18 ps, and the route that followed gave the net from u_sequencer/_1950_ to place11933
# 572 ps of slew and the stage -169.98 ps. Slew, setup and the hold misses are therefore
# repaired once more on the routed estimate, before the detailed route.
source [file join [file dirname [info script]] hold_mend.tcl]
estimate_parasitics -global_routing
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Mend the hold misses that the repair leaves
# On r16 the scan heads behind the west edge's scan inputs kept up to -25.9 ps at FF
# through the detailed route, and only the post-route repair mended them. Mended here, the
# router places their buffers with the rest.
asp_hold_mend $::env(HOLD_SLACK_MARGIN) grt_hold_mend
asp_macro_hold_mend $::env(ASP_MACRO_HOLD_MARGIN) grt_sram_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_global_route_tcl.rpt

# Report the route that the detailed router gets
estimate_parasitics -global_routing
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
