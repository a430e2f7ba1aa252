source $::env(FLOW_DIR)/common/open.tcl
open_stage_db
set block [ord::get_db_block]

set swaps [open $::env(REPORT_DIR)/5_3_eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco_apply: $count cells swapped"

write_stage_db
