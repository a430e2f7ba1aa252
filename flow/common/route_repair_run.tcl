# One try of the route repair (route_repair.tcl), in a session of its own.
source $::env(FLOW_DIR)/common/open.tcl
open_stage_db
set block [ord::get_db_block]

set nets {}
foreach name $::env(REPAIR_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  lappend nets $net
}
foreach pin $::env(REPAIR_PINS) {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on pin $pin"
  }
  lappend nets [$iterm getNet]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPAIR_DRC) -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_stage_db
