source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
open_stage_db
set corner $::env(CORNER)
read_corner_libraries $corner
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
file mkdir $::env(VIEWS)
set name [[ord::get_db_block] getName]

# TIMING MODEL
# The top adds its own tree's latency, so the port's source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEWS)/${name}_$corner.lib

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$name.lef
}
