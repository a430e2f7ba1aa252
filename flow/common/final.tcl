source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/cell_report.tcl
open_stage_db
read_corner_libraries
set reports $::env(REPORT_DIR)
file mkdir $reports
set stem [file rootname $::env(OUTPUT_DB)]

# SUPPLY CHECK
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
check_placement -verbose

# OUTPUTS
# Written before extraction, which drops the router's patches from the
# session's database.
write_stage_db
write_def $stem.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stem.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stem.spef
}

# TIMING
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set timing $reports/6_final_timing.rpt
file delete $timing
report_corner_slacks $timing {ss ff}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set clock_report $reports/6_final_clock.rpt
file delete $clock_report
report_insertion $clock_report ss
report_insertion $clock_report ff
utl::redirectFileAppendBegin $clock_report
report_clock_skew
utl::redirectFileEnd

# SHIFT MODE
# OpenSTA passes no edge through a clock gate whose test input is held at 1,
# so the gated flops' scan inputs go untimed here and check_setup is not
# clean. This report covers the free flops only. Sign-off times all of them.
read_sdc $::env(SDC_SHIFT)
set out [open $timing a]
puts $out "shift mode"
close $out
report_corner_slacks $timing {ss ff}

# AREA AND CELLS
utl::redirectFileBegin $reports/6_final_area.rpt
report_design_area
utl::redirectFileEnd
report_cells $reports/6_final_cells.rpt
