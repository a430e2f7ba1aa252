source $::env(FLOW_DIR)/common/open.tcl
open_stage_db
set reports $::env(REPORT_DIR)
file mkdir $reports

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_stage_db
