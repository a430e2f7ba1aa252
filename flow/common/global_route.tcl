source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/cell_report.tcl
open_stage_db
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set reports $::env(REPORT_DIR)
file mkdir $reports

# SETTINGS
set hold_margin 10                     ;# ps, as after the tree
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# SRAM PIN ALIGNMENT
# An SRAM pin is a 24 nm square on M4 at the macro's edge, with M1 to M4
# obstructed behind it, so the router reaches it only in M4 from outside and
# needs the M3 and M5 tracks to fall right at the pin. The west column's pins
# do. The east column's fall 20 nm off, and the router found no path to 11 of
# them (DRT-0255). The east column therefore moves east by the few nm that
# give its pins the west column's offsets to both track grids. The halos keep
# their room and the supply vias stay on the SRAMs' M4 rails.
set block [ord::get_db_block]
proc track_offset {x layer} {
  lassign [[[ord::get_db_block] findTrackGrid [[[ord::get_db_block] getTech] findLayer $layer]] getGridPatternX 0] origin count step
  return [expr {($x - $origin) % $step}]
}
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend [expr {[$inst getOrient] eq "MY" ? "west" : "east"}] $inst
  }
}
set reference [[[lindex $west 0] findITerm clk] getBBox]
set shift ""
for {set step 0} {$step < 200} {incr step} {
  set edge [expr {[[[[lindex $east 0] findITerm clk] getBBox] xMin] + $step}]
  if {[track_offset $edge M3] == [track_offset [$reference xMin] M3] &&
      [track_offset $edge M5] == [track_offset [$reference xMin] M5]} {
    set shift $step
    break
  }
}
if {$shift eq ""} {
  error "no shift puts the east SRAM pins on the west column's tracks"
}
foreach inst $east {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
}
puts "global_route: east SRAM column moved [expr {$shift / double([[$block getTech] getDbUnitsPerMicron])}] um east"

# GLOBAL ROUTE
# Signals on M2 to M6 and the clock on M4 to M6. M1 serves pin access only.
source $::env(FASTROUTE_TCL)
pin_access

global_route -congestion_iterations 30 \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

set timing $reports/5_1_grt_timing.rpt
file delete $timing
report_corner_slacks $timing {ss ff}

# REPAIR ON ROUTED PARASITICS
# Cells that repair adds or moves are routed again incrementally. The scan
# enable is free during hold repair, as after the tree.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

# REPORTS
report_corner_slacks $timing {ss ff}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set clock_report $reports/5_1_grt_clock.rpt
file delete $clock_report
report_insertion $clock_report ss
report_cells $reports/5_1_grt_cells.rpt

write_stage_db
