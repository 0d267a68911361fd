# Lane pin placement

source [file join [file dirname [info script]] design_query.tcl]

# Signal pins along the south edge, west to east
# The input stream enters by the first delay line in the south-west and the output stream
# leaves by the phase generator in the south-east. Clock and reset enter between the input
# stream and the static controls.
namespace eval asp {
  set die [$block getDieArea]
  set groups {
    {in_valid in_first in_data* row_index*}
    {clk rst_n}
    {inverse rotate scale* frac_a* coef_b* coef_c* k_limit*}
    {out_valid out_first out_data*}
    {spare_in* spare_out*}
    {scan_en scan_in* scan_out*}
  }
  edge_pins south M5 $groups [expr {[microns [$die xMin]] + 1.0}] [expr {[microns [$die xMax]] - 1.0}]
}
