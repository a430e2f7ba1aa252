source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
open_stage_db
read_corner_libraries
set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]
set spef $reports/5_3_eco.spef
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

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

# One path a group comes back, so the worst is the least of them. In
# top_003 the first was the max_delay group's, and setup repair was skipped.
proc worst {corner delay} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timing path at corner $corner ($delay)"
  }
  return $worst
}

proc clean {} {
  return [expr {[worst ss max] >= 0 && [worst ss min] >= 0 && [worst ff min] >= 0 && [worst ff max] >= 0}]
}

# TIMING ON EXTRACTED WIRES
set timing $reports/5_3_eco_timing.rpt
file delete $timing
extract_and_time $spef
report_corner_slacks $timing {ss ff}

# THRESHOLD VOLTAGE SWAPS
# Only cells swapped for another flavour of the same size, which leaves every
# wire as it is. A routed repair with new cells was tried first: after
# global_route -end_incremental the detailed router took up every net again
# over the old wires (767,000 markers at 90%).
#
# Each swap is reported to the global router, which crashes (signal 11 in
# addDirtyNet) unless an incremental session is open. The session is never
# closed, since no net needs a new route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# CLOCK TRIM
# A level may trim its clock on the extracted wires first, by swaps of the
# same kind, so that the repairs below see the clock that it leaves
# (flow/LEVEL/eco_clock.tcl).
set clock_hook $::env(FLOW_DIR)/$::env(DESIGN_NAME)/eco_clock.tcl
if {[file exists $clock_hook]} {
  source $clock_hook
  set out [open $timing a]
  puts $out "after the clock trim ($reports/5_3_eco_clock.rpt)"
  close $out
  report_corner_slacks $timing {ss ff}
}

proc masters {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc changed {before} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      incr count
    }
  }
  return $count
}

# SETUP
# repair_timing ends with a last-gasp phase that resizes cells whatever the
# sequence says: in release_003's first bank build it took u_alloc/place1571
# from BUFx4f to BUFx12f on the routed block, which overlapped its neighbour
# and stopped the fill stage. The phase is skipped, and any cell whose size
# or function changed anyway stops the stage, since its pins would no longer
# meet their wires.
proc flavour_stem {name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem]} {
    return $stem
  }
  return $name
}
set before [masters]
if {[worst ss max] < 0} {
  repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin $setup_margin -repair_tns 100 -verbose
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[flavour_stem [dict get $before $name]] ne [flavour_stem [[$inst getMaster] getName]]} {
    error "eco: setup repair changed $name from [dict get $before $name] to [[$inst getMaster] getName], not a threshold-voltage swap"
  }
}
set setup_swaps [changed $before]

# HOLD
# A cell on a short path goes one flavour slower (SLVT to LVT to RVT) where
# its own setup slack can spare it. Hold misses left by routing are a few ps.
# A scan path from QN straight to the next flop's SI has no cell between
# them, so the launching flop itself is a candidate too, where both its
# output and its data inputs can spare the setup (top_003: three such
# paths 1.5 ps short at SS).
set hold_setup_reserve 25              ;# ps of setup slack a swapped cell must keep
proc slower_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  return [[ord::get_db] findMaster $stem$next]
}

set before [masters]
for {set pass 0} {$pass < 40} {incr pass} {
  # Path ends go stale at the next search or swap, so only their names are
  # kept.
  set endpoints {}
  foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
      -group_path_count 200 -endpoint_path_count 1] {
      lappend endpoints [get_full_name [$path_end pin]]
    }
  }
  set endpoints [lsort -unique $endpoints]
  if {[llength $endpoints] == 0} {
    break
  }
  set progress 0
  foreach end_name $endpoints {
    # The cells are found by walking back from the endpoint over up to four
    # drivers, since Path pins crashes this release's STA.
    set best ""
    set end_pin [sta::sta_to_db_pin [get_pins $end_name]]
    if {$end_pin eq "NULL" || $end_pin eq ""} {
      continue
    }
    set net [$end_pin getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        break
      }
      set sequential [$master isSequential]
      set slower [slower_master [$master getName]]
      set spare [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slack_max]
      if {$sequential} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D SI}} {
            set input_spare [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$input_spare ne "INF" && $spare ne "INF" && $input_spare < $spare} {
              set spare $input_spare
            }
          }
        }
      }
      if {$slower ne "" && $slower ne "NULL" && $spare ne "INF" && $spare >= $hold_setup_reserve} {
        if {$best eq "" || $spare > [lindex $best 0]} {
          set best [list $spare $inst $slower]
        }
      }
      if {$sequential} {
        break
      }
      set next NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
      set net $next
    }
    if {$best ne ""} {
      lassign $best spare inst slower
      $inst swapMaster $slower
      incr progress
    }
  }
  if {$progress == 0} {
    break
  }
}
set hold_swaps [changed $before]

set out [open $timing a]
puts $out "after $setup_swaps setup and $hold_swaps hold threshold voltage swaps"
close $out
report_corner_slacks $timing {ss ff}
# Slew and capacitance on the extracted wires, for the record: swaps of one
# size mend neither, and sign-off's electrical check judges them.
report_check_types -max_slew -max_capacitance -violators >> $timing
puts "eco: $setup_swaps setup and $hold_swaps hold swaps, [expr {[clean] ? "timing met" : "timing still missed"}]"

# OUTPUT
# Extraction has dropped the router's patches from this session's database,
# so the swaps are applied to a fresh copy of the input in a session of its
# own, which writes the stage's database.
set swap_file $reports/5_3_eco_swaps.txt
set out [open $swap_file w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $original [$inst getName]] ne $master} {
    puts $out [list [$inst getName] $master]
  }
}
close $out
exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/common/eco_apply.tcl >@ stdout 2>@ stderr
