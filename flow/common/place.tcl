source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/cell_report.tcl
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
estimate_parasitics -placement

# REPAIR
# The cells come from global placement with the chains already stitched, so
# only the remaining ties are spread here.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout [join $tie /]
}
estimate_parasitics -placement

# LEVEL BUFFERS
# A level may insert buffers of its own here and set margins for
# repair_design.
set repair_margins {}
if {$::env(PLACE_BUFFERS_TCL) ne ""} {
  source $::env(PLACE_BUFFERS_TCL)
}

# PORT BUFFERS AND SCAN ENABLE
# buffer_ports and repair_design pass over a net under case analysis. The scan
# enable switches in shift mode, so its case is lifted while its tree is built
# and the SDC is read again afterwards.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design {*}$repair_margins -verbose
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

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
  error "$unconnected supply pins are not connected after placement"
}

# REPORTS
estimate_parasitics -placement
set timing $reports/3_place_timing.rpt
report_wns > $timing
report_tns >> $timing
report_worst_slack -max >> $timing
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
utl::redirectFileAppendBegin $timing
report_worst_paths 3
utl::redirectFileEnd
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
utl::redirectFileBegin $reports/3_place_area.rpt
report_design_area
utl::redirectFileEnd
set slvt [report_cells $reports/3_place_cells.rpt]
puts [format "place: SLVT share %.1f%%" $slvt]

write_stage_db
