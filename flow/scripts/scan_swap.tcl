# Scan flip-flop swap

source [file join [file dirname [info script]] design_query.tcl]

namespace eval asp {
  set scan_enable [port_net scan_en]
  set swapped 0

  # Replace each DFFHQN by the SDFH of the same drive and threshold
  # odb cannot swap masters with different pins, so each register is rebuilt under its old name.
  # Registers with an asynchronous reset (DFFASRHQN) stay as they are, since SDFH has none.
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }

  utl::info FLW 710 "Scan swap: $swapped registers now SDFH."
}
