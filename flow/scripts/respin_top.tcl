# Top respin

source $::env(SCRIPTS_DIR)/load.tcl

# Read the routed base
# The lanes' timing views come from the lane respin, by LANE_VIEWS.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESPIN_BASE)
read_sdc [file rootname $::env(RESPIN_BASE)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] respin_spares.tcl]

set block [ord::get_db_block]
asp::list_spares
global_route -start_incremental

# Find cells and nets by their names in the RTL
# Names in the database escape their brackets, which the search leaves out.
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[asp::register $inst] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 870 "[llength $found] registers match $pattern."
  }
  return [lindex $found 0]
}

proc find_net {pattern} {
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp $pattern [string map {\\ {}} [$net getName]]]} {
      return $net
    }
  }
  utl::error FLW 871 "No net matches $pattern."
}

# Take a spare clk flop halfway between two cells
# x1 spares carry a signal about 325 um in one cycle at SS, so each half of a pipelined
# path must stay within 300 um.
proc take_stage {from to purpose} {
  lassign [asp::centre $from] x1 y1
  lassign [asp::centre $to] x2 y2
  set place [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] "halfway from [$from getName] to [$to getName]"]
  set stage [asp::take_spare flop $place $purpose clk]
  lassign [asp::centre $stage] stage_x stage_y
  foreach end [list $from $to] {
    lassign [asp::centre $end] x y
    set length [asp::microns [expr {abs($x - $stage_x) + abs($y - $stage_y)}]]
    if {$length > 300} {
      utl::error FLW 878 "$purpose: [$stage getName] lies [format %.0f $length] um from [$end getName]."
    }
  }
  return $stage
}

# Give the value that a spare flop stores on a new net
# The spare scan flop has only QN, which stays on its scan chain, so an inverter beside
# the flop gives the value that D took.
proc stage_output {stage name purpose} {
  set stored_n [[$stage findITerm QN] getNet]
  if {$stored_n eq "NULL"} {
    utl::error FLW 879 "[$stage getName] drives no net from QN."
  }
  set inverter [asp::take_spare inv [asp::at $stage] $purpose]
  asp::rewire [$inverter findITerm A] $stored_n
  return [asp::drive $inverter $name]
}

# Raise the credit limit to 24
# Bit 3 of the limit moves from its tie-low cell to the tie-high cell of bit 4.
set limit_bit [find_register {u_credit_limit\.limit\[3\]\$}]
set tie_high ""
foreach inst [$block getInsts] {
  if {[string match *u_credit_limit* [$inst getName]] && [string match TIEHI* [[$inst getMaster] getName]]} {
    set tie_high $inst
  }
}
if {$tie_high eq "" || ![asp::tied_low [[$limit_bit findITerm D] getNet]]} {
  utl::error FLW 872 "The credit limit's bit 3 is not tied low beside a tie-high cell."
}
asp::rewire [$limit_bit findITerm D] [[$tie_high findITerm H] getNet]
utl::info FLW 873 "credit limit bit 3: [$limit_bit getName] takes [$tie_high getName],\
  [format %.1f [asp::microns [expr {abs([lindex [asp::centre $tie_high] 0] - [lindex [asp::centre $limit_bit] 0]) +\
  abs([lindex [asp::centre $tie_high] 1] - [lindex [asp::centre $limit_bit] 1])}]]] um away."

# Find the register block's decode
set write_decode [find_net {u_reg_file/reserved_write$}]
set read_decode [find_net {u_reg_file/reserved_read$}]

# Invert the write decode once for every lane
set write_gate [[$write_decode getFirstOutput] getInst]
set write_inverter [asp::take_spare inv [asp::at $write_gate] "write decode inverter"]
asp::rewire [$write_inverter findITerm A] $write_decode
set write_n [asp::drive $write_inverter saturation_write_n]

# Wire each lane's clear and flag
# The clear is reserved_write and wdata[k], made as NOR2 of their inverses beside the
# write data register, and carried through a spare flop halfway to the spare input
# register of the lane. The flag leaves the spare output register through an inverter
# beside it and passes a spare flop halfway to the register block, where an AO22 beside
# the response register ORs it under reserved_read into the read data. Each flop's QN
# gives the inverse of its value.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^lane\[(\d+)\]\.u_lane$} [string map {\\ {}} [$inst getName]] -> index]} {
    lappend lanes [list $index $inst]
  }
}
if {[llength $lanes] != 4} {
  utl::error FLW 874 "The top has [llength $lanes] lanes."
}
set reports {}
foreach entry [lsort -integer -index 0 $lanes] {
  lassign $entry k lane
  lassign [asp::driving_flop [$lane findITerm {spare_in[0]}]] in_register inversions
  if {$inversions % 2 != 1} {
    utl::error FLW 875 "[$lane getName] sees the inverse of [$in_register getName]."
  }
  set out_register [asp::loaded_flop [[$lane findITerm {spare_out[0]}] getNet]]
  set data_register [find_register "u_reg_file/wdata\\\[$k\\\]\\$"]
  set response_register [find_register "u_reg_file/response_rdata\\\[$k\\\]\\$"]
  utl::info FLW 876 "Lane $k: clear into [$in_register getName], flag from [$out_register getName],\
    write data [$data_register getName], read data [$response_register getName]."

  # Decode the clear
  set clear_gate [asp::take_spare nor2 [asp::at $data_register] "lane $k clear decode"]
  asp::carry $write_n [$clear_gate findITerm A] saturation_write_lane$k
  asp::rewire [$clear_gate findITerm B] [[$data_register findITerm QN] getNet]
  set clear [asp::drive $clear_gate saturation_clear_lane$k]

  # Pipeline the clear
  set clear_stage [take_stage $clear_gate $in_register "lane $k clear stage"]
  asp::carry $clear [$clear_stage findITerm D] saturation_clear_lane$k
  set clear_staged [stage_output $clear_stage saturation_clear_stage_lane$k "lane $k clear stage inverter"]
  asp::carry $clear_staged [$in_register findITerm D] saturation_clear_stage_lane$k

  # Pipeline the flag
  set flag_inverter [asp::take_spare inv [asp::at $out_register] "lane $k flag inverter"]
  asp::rewire [$flag_inverter findITerm A] [[$out_register findITerm QN] getNet]
  set flag [asp::drive $flag_inverter saturation_lane$k]
  set flag_stage [take_stage $out_register $response_register "lane $k flag stage"]
  asp::carry $flag [$flag_stage findITerm D] saturation_lane$k
  set flag_staged [stage_output $flag_stage saturation_stage_lane$k "lane $k flag stage inverter"]

  # Read the flag
  set read_gate [asp::take_spare ao22 [asp::at $response_register] "lane $k read gate"]
  set read_value [[$response_register findITerm D] getNet]
  asp::carry $read_decode [$read_gate findITerm A1] saturation_read_decode_lane$k
  asp::carry $flag_staged [$read_gate findITerm A2] saturation_stage_lane$k
  asp::rewire [$read_gate findITerm B1] $read_value
  asp::rewire [$read_gate findITerm B2] $read_value
  asp::rewire [$response_register findITerm D] [asp::drive $read_gate saturation_read_lane$k]
  lappend reports saturation_clear_lane$k saturation_clear_stage_lane$k saturation_lane$k saturation_stage_lane$k saturation_read_lane$k
}

# Set bit 31 of the read data under reserved_read
# Both A inputs of the AO22 take the decode and both B inputs the old D, so the gate ORs
# the decode into the bit.
set mark_register [find_register {u_reg_file/response_rdata\[31\]\$}]
set mark_gate [asp::take_spare ao22 [asp::at $mark_register] "bit 31 read gate"]
set mark_value [[$mark_register findITerm D] getNet]
asp::carry $read_decode [$mark_gate findITerm A1] saturation_mark_decode
asp::rewire [$mark_gate findITerm A2] [[$mark_gate findITerm A1] getNet]
asp::rewire [$mark_gate findITerm B1] $mark_value
asp::rewire [$mark_gate findITerm B2] $mark_value
asp::rewire [$mark_register findITerm D] [asp::drive $mark_gate saturation_mark]
lappend reports saturation_mark

# Route the changed nets and write the views
# The detailed router computes access points only for the pins of unrouted nets, so a
# routed net that it rips up near the changed nets can stop it with DRT-1231 (on the r33
# base, the scan enable of lane[2].u_staging/layer_hold[94]). Such a net is routed again
# whole, from new guides, and the route is tried again, at most three times.
set attempt 1
while {[catch {asp::route_changed} nets]} {
  set log [read [set handle [open $::env(LOG_DIR)/6_respin_route.log]]]
  close $handle
  if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log -> name pin]} {
    utl::error FLW 888 "The respin's detailed route failed: $nets"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$iterm getNet]
  utl::warn FLW 889 "Pin $name/$pin has no access point, so net [$net getName] is routed again (attempt [incr attempt])."
  global_route -start_incremental
  lappend asp::changed $net
}
asp::write_respin $::env(RESPIN_BASE)
asp::report_respin $reports
utl::info FLW 877 "Top respin written to $::env(RESULTS_DIR)."
