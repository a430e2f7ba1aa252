source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/cell_report.tcl
open_stage_db
read_corner_libraries
source $::env(SET_RC_TCL)
set reports $::env(REPORT_DIR)
file mkdir $reports

# SETTINGS
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set hold_buffer_percent [expr {[info exists ::env(HOLD_BUFFER_PERCENT)] ? $::env(HOLD_BUFFER_PERCENT) : 20}]
# Setup slack, in ps, that setup repair aims for here and that a hold buffer
# must leave. Setup on the top's input paths read 7 to 15 ps worse on
# extracted wires than here (top_003), so a level may ask for more (0 by
# default).
set setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 0}]
# Design rules for repair_design here, the last repair before detailed
# routing. Slews on extracted wires read higher than on global-route
# estimates, most on nets with many loads: in sdc_trial_001's top a BUFx10
# drove 109 loads over a 26 um span with 159 ps at its far loads on
# placement estimates, no miss at this stage, and 370 ps on extracted wires
# (limit 320), from the routed tree's resistance. A level may ask for a slew
# margin in percent (GRT_SLEW_MARGIN) and a fan-out limit (GRT_MAX_FANOUT)
# that holds only in this flow, not in sign-off's checks. Without them the
# stage repairs to the library's limits.
set design_args {}
if {[info exists ::env(GRT_SLEW_MARGIN)] && $::env(GRT_SLEW_MARGIN) > 0} {
  lappend design_args -slew_margin $::env(GRT_SLEW_MARGIN)
}
set max_fanout [expr {[info exists ::env(GRT_MAX_FANOUT)] ? $::env(GRT_MAX_FANOUT) : 0}]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# SRAM PIN CHECK
# An SRAM pin is a 24 nm square on M4 at the macro's edge, with M1 to M4
# obstructed behind it, so the router reaches it only in M4 from outside and
# needs the M3 and M5 tracks to fall at the pin as they do for the west
# column. The east column's pins, placed 20 nm off those tracks, stopped the
# detailed router (DRT-0255). Moved 28 nm at this stage, the column was
# reached, but the route stalled at about 5,100 violations, most of them M4
# rect-only and V4 and M5 shorts, where the grid's vias land on the moved
# SRAMs. The floorplan now places the column on track, and this check stays
# to stop the stage should that ever break. Levels without SRAMs skip it.
set block [ord::get_db_block]
proc track_offset {x layer} {
  set tech [[ord::get_db_block] getTech]
  lassign [[[ord::get_db_block] findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count step
  return [expr {($x - $origin) % $step}]
}
proc is_sram {inst} {
  return [string match fakeram* [[$inst getMaster] getName]]
}
set reference ""
foreach inst [$block getInsts] {
  if {[is_sram $inst] && [$inst getOrient] eq "MY"} {
    set reference [[[$inst findITerm clk] getBBox] xMin]
    break
  }
}
foreach inst [$block getInsts] {
  if {![is_sram $inst] || [$inst getOrient] ne "R0"} {
    continue
  }
  set edge [[[$inst findITerm clk] getBBox] xMin]
  if {[track_offset $edge M3] != [track_offset $reference M3] || [track_offset $edge M5] != [track_offset $reference M5]} {
    error "[$inst getName] has its pins off the M3 and M5 tracks that the west column's pins sit on; place the east column on track in the floorplan"
  }
}

# GLOBAL ROUTE
# Signals on M2 to M6 and the clock on M4 to M6. M1 serves pin access only.
source $::env(FASTROUTE_TCL)
pin_access

global_route -congestion_iterations 30 \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# The SDC takes the register nearest the mean clock arrival as the
# reference of the inputs when it is read, so it is read once the wires are
# estimated (cts_repair.tcl says why).
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set timing $reports/5_1_grt_timing.rpt
file delete $timing
report_corner_slacks $timing {ss ff}

# SRAM CLOCK BALANCE
# The SRAM clock taps were picked on placement estimates, which overstate
# the long wires to the SRAMs. On global-route parasitics two SRAMs came 34
# and 49 ps before the flops, and the routed bank read the same. Each early
# SRAM gets delay buffers at its clock pin, one a round, until it lands
# nearest the flops' mean. Parasitics can only be estimated again once an
# incremental route is closed, hence the rounds.
source $::env(FLOW_DIR)/common/clock_steps.tcl
set delay_buffer BUFx4_ASAP7_75t_L
set step_parasitics none
set sram_rounds 10

set flop_arrivals {}
set srams {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flop_arrivals [clock_arrival [sta::find_pin [$inst getName]/CLK] ss]
  } elseif {[is_sram $inst]} {
    lappend srams $inst
  }
}
set balance_report $reports/5_1_sram_clock.rpt
set out [open $balance_report w]
if {[llength $srams] > 0} {
  set flop_mean [lindex [summary $flop_arrivals] 1]
  puts $out [format "flop mean %.1f ps, late derated at SS on global-route parasitics" $flop_mean]
  set start {}
  set steps {}
  foreach inst $srams {
    dict set start [$inst getName] [clock_arrival [sta::find_pin [$inst getName]/clk] ss]
    dict set steps [$inst getName] 0
  }
  set step_size {}
  foreach inst $srams {
    dict set step_size [$inst getName] 15.0
  }
  set open_srams $srams
  set first_round 1
  for {set round 0} {$round < $sram_rounds && [llength $open_srams] > 0} {incr round} {
    global_route -start_incremental
    if {$first_round} {
      # insert_buffer legalizes each new buffer, and the legalizer crashes
      # (SIGFPE) until it has run once in the session.
      detailed_placement
      set first_round 0
    }

    # A step goes in only where it brings the SRAM nearer the flops' mean,
    # judged by the last step's size, since taking one out again leaves the
    # estimator inconsistent (EST-0104).
    set stepped {}
    foreach inst $open_srams {
      set name [$inst getName]
      set before [clock_arrival [sta::find_pin $name/clk] ss]
      if {$flop_mean - $before < [dict get $step_size $name] / 2} {
        continue
      }
      add_step [list [$inst findITerm clk]] sram_[lsearch $srams $inst]
      dict incr steps $name
      lappend stepped [list $inst $before]
    }
    global_route -end_incremental
    estimate_parasitics -global_routing

    # Every SRAM is judged again in the next round, since an incremental
    # route can move one that took no step: in release_002's bank u_tag/g_way[2]
    # went from 273.5 to 244.0 ps that way and stayed there.
    foreach entry $stepped {
      lassign $entry inst before
      set name [$inst getName]
      set after [clock_arrival [sta::find_pin $name/clk] ss]
      dict set step_size $name [expr {max(1.0, $after - $before)}]
    }
    set open_srams [expr {[llength $stepped] > 0 ? $srams : {}}]
  }
  foreach inst $srams {
    set end [clock_arrival [sta::find_pin [$inst getName]/clk] ss]
    puts $out [format "%-40s %8.1f -> %8.1f  offset %+6.1f  %d steps" [$inst getName] \
      [dict get $start [$inst getName]] $end [expr {$end - $flop_mean}] [dict get $steps [$inst getName]]]
  }
}
close $out

# REPAIR ON ROUTED PARASITICS
# Cells that repair adds or moves are routed again incrementally. The scan
# enable is free during hold repair, as after the tree.
global_route -start_incremental
if {$max_fanout > 0} {
  set_max_fanout $max_fanout [current_design]
}
repair_design {*}$design_args
if {$max_fanout > 0} {
  # The limit is lifted again, so that the reports below don't list the
  # clock tree's leaves, which repair_design leaves alone.
  set_max_fanout 1000000 [current_design]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
# The HB delay cells fall under the platform's *xp* bar, but they give a
# hold path its delay in far less area than chains of buffers. A level that
# needs them sets HOLD_DELAY_CELLS.
set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS)}]
if {$delay_cells} {
  unset_dont_use [get_lib_cells */HB*]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
if {$delay_cells} {
  set_dont_use [get_lib_cells */HB*]
}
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
