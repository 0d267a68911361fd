# Top pin placement

source [file join [file dirname [info script]] design_query.tcl]

namespace eval asp {
  set die [$block getDieArea]
  set lane_bottom [expr {[[$block getCoreArea] yMax] - [[master asp_lane] getHeight]}]

  # Bridge ports along the south edge, east to west
  # The order is the bridge's port list, so the AHB-Lite group ends in the south-west corner
  # beside the register block, and both data buses meet the corner-turn banks mid-edge.
  set south {
    {clk rst_n hclk hresetn}
    {fmr_req_valid fmr_req_ready fmr_req_addr* fmr_rsp_valid}
    {fmr_rsp_data*}
    {fmw_valid fmw_ready fmw_addr*}
    {fmw_data*}
    {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata*}
  }
  edge_pins south M5 $south [expr {[microns [$die xMax]] - 2.0}] [expr {[microns [$die xMin]] + 2.0}]

  # Frame events and scan ports on the west edge, below the first lane
  set west {
    {frame_sync done}
    {scan_en scan_in* scan_out*}
  }
  edge_pins west M4 $west [expr {[microns [$die yMin]] + 2.0}] [expr {[microns $lane_bottom] - 2.0}]
}
