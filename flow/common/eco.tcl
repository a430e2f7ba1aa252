source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
open_stage_db
read_corner_libraries
set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]
set spef $reports/5_3_eco.spef

# SETTINGS
set setup_margin 5                     ;# ps

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
define_process_corner -ext_model_index 0 X
source $::env(SET_RC_TCL)

proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
}

proc worst {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc clean {} {
  return [expr {[worst ss max] >= 0 && [worst ss min] >= 0 && [worst ff min] >= 0 && [worst ff max] >= 0}]
}

# TIMING ON EXTRACTED WIRES
set timing $reports/5_3_eco_timing.rpt
file delete $timing
extract_and_time $spef
report_corner_slacks $timing {ss ff}

# SETUP BY THRESHOLD VOLTAGE
# Only cells swapped for a faster flavour of the same size, which leaves
# every wire as it is. A routed repair with new cells was tried first: after
# global_route -end_incremental the detailed router took up every net again
# over the old wires (767,000 markers at 90%), so hold misses are left to the
# next placement run instead.
set swapped 0
if {[worst ss max] < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # The swaps report each changed cell to the global router, which crashes
  # (signal 11 in addDirtyNet) unless an incremental session is open. The
  # session is never closed, since no net needs a new route.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 -verbose
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  set out [open $timing a]
  puts $out "after $swapped threshold voltage swaps"
  close $out
  report_corner_slacks $timing {ss ff}
}
puts "eco: $swapped cells swapped, [expr {[clean] ? "timing met" : "timing still missed"}]"

write_stage_db
