source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/cell_report.tcl
open_stage_db
read_corner_libraries

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# SETTINGS
# ps at both corners, 10 by default for the bank's share of flat timing
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set hold_share_limit 0.10              ;# hold buffers against standard-cell area

# The top's inputs are timed from the flops' mean clock arrival, early
# derated, and caught by flops up to 90 ps later, late derated. Their hold
# buffers outnumber the tool's default cap of 20% of the instances
# (RSZ-0060), so a level may raise the cap.
set hold_buffer_percent [expr {[info exists ::env(HOLD_BUFFER_PERCENT)] ? $::env(HOLD_BUFFER_PERCENT) : 20}]

# Setup slack, in ps, that a hold buffer must leave on every path through
# it. Setup read up to 44 ps worse at sign-off than here on one of the top's
# input paths (top_003), so a level may ask hold repair to keep more (0 by
# default).
set hold_setup_margin [expr {[info exists ::env(HOLD_SETUP_MARGIN)] ? $::env(HOLD_SETUP_MARGIN) : 0}]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Port budgets follow the tree through the SDC's mean clock arrival, so the
# SDC is read with the tree marked as built, and only once the wires are
# estimated: the SDC takes the register nearest the mean as its reference
# when it is read. Read before, it picked its reference on arrivals without
# wires, and in release_003 the top's inputs were repaired against a
# register that a fresh session, with wires, no longer takes; the same
# database read 11.8 ps short of hold at SS there.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc standard_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set timing $reports/4_2_cts_repair_timing.rpt
file delete $timing
report_corner_slacks $timing {ss ff}

# SETUP
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
estimate_parasitics -placement

# HOLD
# The scan enable is left free, so the shift paths from QN to SI are repaired
# alongside the functional ones. The SRAM inputs carry 50 ps of library hold.
set before [standard_cells]
unset_case_analysis [get_ports scan_en]
# The HB delay cells fall under the platform's *xp* bar, but they give a
# hold path its delay in far less area than chains of buffers. A level that
# needs them sets HOLD_DELAY_CELLS.
set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS)}]
if {$delay_cells} {
  unset_dont_use [get_lib_cells */HB*]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent -verbose
if {$delay_cells} {
  set_dont_use [get_lib_cells */HB*]
}

read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set known {}
foreach name $before {
  dict set known $name 1
}
set hold_count 0
set hold_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set total_area [expr {$total_area + [cell_area $inst]}]
  if {![dict exists $known [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [cell_area $inst]}]
  }
}
set share [expr {$hold_area / $total_area}]
set out [open $reports/4_2_hold_buffers.rpt w]
puts $out [format "hold buffers %d, %.1f um2 of %.1f um2 standard cells, %.1f%%" $hold_count $hold_area $total_area \
  [expr {100 * $share}]]
close $out
puts [format "cts_repair: %d hold buffers, %.1f um2, %.1f%% of standard-cell area" $hold_count $hold_area [expr {100 * $share}]]
if {$share > $hold_share_limit} {
  error [format "hold buffers take %.1f%% of the standard-cell area" [expr {100 * $share}]]
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_corner_slacks $timing {ss ff}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set clock_report $reports/4_2_cts_repair_clock.rpt
file delete $clock_report
report_insertion $clock_report ss
utl::redirectFileBegin $reports/4_2_cts_repair_area.rpt
report_design_area
utl::redirectFileEnd
report_cells $reports/4_2_cts_repair_cells.rpt

write_stage_db
