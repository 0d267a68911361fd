# Hold mend

# Buffer the hold misses that repair_timing -hold leaves
# The repair gives up on some endpoints (RSZ-0064; on r16, scan_head_15/SI behind its scan
# input, at -26.5 ps with 93 ps of setup slack). Each such pin gets a buffer in front of it,
# one a round, until its slack reaches the margin. A buffer costs about 25 ps at SS, so a
# pin with less than 40 ps of setup slack is left. Path ends are read before any setup
# query, since get_property frees them.
proc asp_hold_mend {margin_ps prefix} {
  set margin [expr {$margin_ps * 1e-12}]
  set mends 0
  for {set round 0} {$round < 6} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set short {}
    foreach end $ends {
      if {[$end slack] >= $margin} {
        break
      }
      lappend short [get_full_name [[$end vertex] pin]]
    }

    # An output port can end a hold path, but takes no buffer here.
    set pins {}
    foreach pin $short {
      set found [get_pins -quiet $pin]
      if {$found ne "" && [get_property $found slack_max] >= 40} {
        lappend pins $pin
      }
    }
    if {$pins eq {}} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name ${prefix}_$mends -net_name ${prefix}_net_$mends
      incr mends
    }
    utl::info FLW 783 "Hold mend round $round: [llength $pins] pins."
  }
  utl::info FLW 784 "Hold mend inserted $mends buffers."
  return $mends
}

# Give the SRAM inputs extra hold margin
# The SRAM views ask 50 ps of hold at every corner. The post-route repair of r23 mended the
# corner-turn banks' data inputs to 10 ps on its estimate, and the extracted route left them
# at -15.8 ps at FF. Every input
# pin of an SRAM macro under margin_ps gets a buffer in front of it, one a round, while its
# setup slack stays over 40 ps.
proc asp_macro_hold_mend {margin_ps prefix} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  utl::info FLW 785 "[llength $pins] SRAM input pins."

  set mends 0
  for {set round 0} {$round < 4} {incr round} {
    set short 0
    set chosen {}
    foreach pin $pins {
      if {[get_property [get_pins $pin] slack_min] >= $margin_ps} {
        continue
      }
      incr short
      if {[get_property [get_pins $pin] slack_max] >= 40} {
        lappend chosen $pin
      }
    }
    if {$chosen eq {}} {
      break
    }
    foreach pin $chosen {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name ${prefix}_$mends -net_name ${prefix}_net_$mends
      incr mends
    }
    utl::info FLW 786 "SRAM hold round $round: [llength $chosen] of $short pins under $margin_ps ps buffered."
  }
  utl::info FLW 787 "SRAM hold mend inserted $mends buffers."
  return $mends
}
