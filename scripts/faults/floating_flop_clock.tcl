# Deliberate fault: one register's clock pin is taken off its net, so the clock reaches it no more.
read_db build/wfvbc_bank/3_place.odb
set done 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    puts "clock pin of [$inst getName] disconnected"
    set done 1
    break
  }
}
if {!$done} {
  error "no scan flop found"
}
write_db build/wfvbc_bank/3_place.odb
