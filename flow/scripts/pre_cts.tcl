# Before the clock tree

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than M5 (19), and the
# tree builder then inserts far more buffers than the tree needs.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers. Their pins are hung on the register tree's leaves once it is built. A lane
# instance stays on the macro tree, which allows for its own insertion delay.
set ::asp_macro_clock_pins {}
set block [ord::get_db_block]
foreach clock_port {clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    utl::error FLW 760 "No clock port $clock_port."
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    lappend ::asp_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 761 "Took [llength $::asp_macro_clock_pins] SRAM clock pins off the clock net."
