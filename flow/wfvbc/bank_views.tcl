source $::env(FLOW_DIR)/common/open.tcl

# One corner a session. With several loaded, every view would get the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set lib_lists {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES}
if {![dict exists $lib_lists $corner]} {
  error "unknown corner $corner"
}
source $::env(PLATFORM_TCL)
foreach lib [concat $::env([dict get $lib_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
open_stage_db

# The SDC is the bank's own without set_driving_cell, since
# write_timing_model would count the clock driver into every arc.
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# The model carries no source latency, as in the flow's own abstracts.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name wfvbc_bank_$corner $::env(VIEW_DIR)/wfvbc_bank_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/wfvbc_bank.lef
}
