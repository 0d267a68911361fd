# After floorplan

# Clear the exceptions before the scan swap
# The swap deletes the registers whose pins the crossing exceptions name, and OpenSTA keeps
# stale references to them. Every exception starts or ends at a clock or a port, so these
# commands clear them all, and the constraints are read again after the swap.
foreach clock [all_clocks] {
  unset_path_exceptions -from $clock
  unset_path_exceptions -to $clock
}
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]

# Free the spare port flip-flops for the swap
# The dead-logic removal that they were kept from has run.
foreach name $::asp_kept_flops {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}

source [file join [file dirname [info script]] scan_swap.tcl]
read_sdc $::env(CONSTRAINTS)

# Release the scan enable for the rest of the flow
# The functional constraints hold scan_en at 0, which would leave its fanout unbuffered and the
# shift paths without hold repair. The flow times both modes at once with scan_en free, and
# leaves scan_en's setup to the shift mode, where it has half of 10 ns. The SDC written after
# the floorplan carries both, so placement no longer repairs scan_en's paths at 1 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
