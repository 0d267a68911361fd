# Before the clock tree

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than M5 (19), and the
# tree builder then inserts far more buffers than the tree needs.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off their clock nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers. Each pin is hung on a leaf of its own net's register tree once that is built.
# A lane instance stays on the macro tree, which allows for its own insertion delay.
set ::asp_macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin ni {clk rclk wclk}} {
      continue
    }
    lappend ::asp_macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 761 "Took [llength $::asp_macro_clock_pins] SRAM clock pins off their clock nets."
