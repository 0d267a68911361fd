# Before the clock tree

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than M5 (19), and the
# tree builder then inserts far more buffers than the tree needs.
set_wire_rc -clock -layer M5

# Take the SRAMs' and lanes' clock pins off their clock nets
# The tree builder would give them a macro tree of their own and balance the registers
# against it. An SRAM is then clocked well before the registers, and a lane's insertion
# delay pushed the top's registers 800 ps past the pin. Each SRAM pin is hung beside a leaf
# of its own net's register tree, and each lane gets a trunk of its own, once the tree is built.
set ::asp_macro_clock_pins {}
set ::asp_block_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin ni {clk rclk wclk}} {
      continue
    }
    if {[string match fake* [$master getName]]} {
      lappend ::asp_macro_clock_pins [list [$inst getName] $pin [$net getName]]
    } else {
      lappend ::asp_block_clock_pins [list [$inst getName] $pin [$net getName]]
    }
    $iterm disconnect
  }
}
utl::info FLW 761 "Took [llength $::asp_macro_clock_pins] SRAM and [llength $::asp_block_clock_pins] block clock pins off their clock nets."

# Take the spare flip-flops between the lanes off the clock
# A few dozen of them stand in the channels up to the die's north edge, and they stretched
# the top's register tree over the whole die. They get a column of buffers of their own
# once the tree is built.
set ::asp_channel_flops {}
if {[llength $::asp_block_clock_pins]} {
  set band_top 1e12
  foreach entry $::asp_block_clock_pins {
    set band_top [expr {min($band_top, [[[$block findInst [lindex $entry 0]] getBBox] yMin])}]
  }
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]] || [lindex [$inst getLocation] 1] < $band_top} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lappend ::asp_channel_flops [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  utl::info FLW 764 "Took [llength $::asp_channel_flops] spare flip-flops between the lanes off their clock nets."
}
