# Deliberate fault: the west column's first pool SRAM is turned to R0, so its
# pins face the die edge instead of the channel.
read_db build/wfvbc_bank/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}
write_db build/wfvbc_bank/3_place.odb
