source $::env(FLOW_DIR)/common/open.tcl
open_stage_db

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$scan_enable getNet]
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_port
set tie_master [$db findMaster $tie_name]

# SWAP
# Every DFFHQN flop becomes the SDFH of the same drive and Vt. Both have only
# QN, so D, CLK and QN move across unchanged. SI stays tied low, one tie cell
# a flop, until the chains are stitched by placement.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "no scan twin for [$old_master getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $new_master ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net

  set tie_net [odb::dbNet_create $block ${name}__si]
  set tie [odb::dbInst_create $block $tie_master ${name}__si_tie]
  [$tie findITerm $tie_port] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net

  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
    puts "not swapped: [$inst getName] [[$inst getMaster] getName]"
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}
puts "scan swap: $swapped flops"

global_connect
write_stage_db
