# After global route

# Mend the hold misses that the repair leaves
# On r16 the scan heads behind the west edge's scan inputs kept up to -25.9 ps at FF
# through the detailed route, and only the post-route repair mended them. Mended here, the
# router places their buffers with the rest.
source [file join [file dirname [info script]] hold_mend.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
if {[asp_hold_mend $::env(HOLD_SLACK_MARGIN) grt_hold_mend]} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 2
