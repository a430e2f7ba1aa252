source $::env(FLOW_DIR)/common/open.tcl
open_stage_db
set reports $::env(REPORT_DIR)
file mkdir $reports

# GLOBAL ROUTE
# The platform's layer adjustments, signals on M2 to M7 as at sign-off. The
# route is kept even where it overflows, since the overflow is what is measured.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
utl::redirectFileBegin $reports/3_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/3_congestion_cells.rpt
utl::redirectFileEnd
