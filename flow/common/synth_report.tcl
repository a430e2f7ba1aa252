source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/cell_report.tcl
open_stage_db
file mkdir $::env(REPORT_DIR)
set slvt [report_cells $::env(REPORT_DIR)/1_synth_cells.rpt]
puts [format "synth: SLVT share %.1f%%" $slvt]
