# Lane respin

source $::env(SCRIPTS_DIR)/load.tcl

# Read the routed base
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESPIN_BASE)
read_sdc [file rootname $::env(RESPIN_BASE)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] respin_spares.tcl]

set block [ord::get_db_block]
asp::list_spares
global_route -start_incremental

# Find the nets that the flag reads
# The event is a kept net. Reset, clear and the output come from the port registers beside
# the pins, and each of their QN pins gives the inverse of the stored value.
set event [$block findNet sat_event]
if {$event eq "NULL" || [$event getFirstOutput] eq "NULL"} {
  utl::error FLW 860 "The lane has no driven sat_event net."
}
set event_gate [[$event getFirstOutput] getInst]
set reset_register [asp::loaded_flop [[$block findBTerm rst_n] getNet]]
set clear_register [asp::loaded_flop [[$block findBTerm {spare_in[0]}] getNet]]
set output_port [$block findBTerm {spare_out[0]}]
lassign [asp::driving_flop [lindex [[$output_port getNet] getITerms] 0]] output_register inversions
set reset_active [[$reset_register findITerm QN] getNet]
set clear_n [[$clear_register findITerm QN] getNet]
utl::info FLW 861 "Event from [$event_gate getName], reset from [$reset_register getName],\
  clear from [$clear_register getName], output to [$output_register getName]."

# Take the spares beside the event
# The event comes late in the cycle, so the flag stands next to its gate, and the
# reset, clear and output wires run from there.
set flag [asp::take_spare flop [asp::at $event_gate] "saturation flag"]
set flag_inverter [asp::take_spare inv [asp::at $event_gate] "flag inverter"]
set hold_gate [asp::take_spare aoi21 [asp::at $event_gate] "set or hold gate"]
set reset_gate [asp::take_spare nor2 [asp::at $event_gate] "reset gate"]

# Build the flag
# next = reset_n_q and (sat_event or (flag and not clear)), so a set and a clear in one
# cycle leave the flag set. The spare flop has only QN, so an inverter gives the flag.
set flag_n [[$flag findITerm QN] getNet]
asp::rewire [$flag_inverter findITerm A] $flag_n
set flag_net [asp::drive $flag_inverter saturation_flag]
asp::rewire [$hold_gate findITerm A1] $flag_net
asp::carry $clear_n [$hold_gate findITerm A2] saturation_clear_n
asp::rewire [$hold_gate findITerm B] $event
set idle [asp::drive $hold_gate saturation_idle]
asp::rewire [$reset_gate findITerm A] $idle
asp::carry $reset_active [$reset_gate findITerm B] saturation_reset
set next [asp::drive $reset_gate saturation_next]
asp::rewire [$flag findITerm D] $next

# Send the flag out
# The port sees the register's value when its QN passes an odd number of inverters.
if {$inversions % 2 == 1} {
  asp::carry $flag_net [$output_register findITerm D] saturation_out
} else {
  asp::carry $flag_n [$output_register findITerm D] saturation_out
}

# Route the changed nets and write the views
set nets [asp::route_changed]
asp::write_respin $::env(RESPIN_BASE)
asp::report_respin {saturation_flag saturation_idle saturation_next}
utl::info FLW 862 "Lane respin written to $::env(RESULTS_DIR)."
