# Deliberate fault: every LVT and RVT cell of the allocator is swapped to its SLVT twin.
read_db build/wfvbc_bank/3_place.odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match u_alloc/* [$inst getName]] && [regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"
write_db build/wfvbc_bank/3_place.odb
