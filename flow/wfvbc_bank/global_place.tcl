source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
open_stage_db
read_slow_libraries
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set reports $::env(REPORT_DIR)
file mkdir $reports

# CELL CHOICE
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_wns > $reports/3_1_global_place.rpt
report_tns >> $reports/3_1_global_place.rpt

write_stage_db
