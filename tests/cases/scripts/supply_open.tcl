# Lane placement with one cell's VDD pin open

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Disconnect the first standard cell's power pin
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL" && [$pin getSigType] eq "POWER"} {
      $pin disconnect
      puts "disconnected [$inst getName]/VDD"
      break
    }
  }
}

write_db $::env(BAD_ODB)
