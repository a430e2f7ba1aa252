# TRIAL, NOT PART OF THE FLOW
# Tried once as a stage between the ECO and fill, on release_005's routed
# bank (run record eco_slew_trial_001): it split the one net over the limit
# among six buffers, but its incremental route rerouted the whole bank and
# stalled at 415 metal-spacing violations on M1 and M2 after three
# iterations, and was stopped. It is kept for that record and runs nowhere;
# the stage it read its inputs from is flow/common/eco.tcl.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# SLEW ECO ON THE ROUTED LEVEL
# Nets with many loads can read far slower on extracted wires than on the
# estimates that repair judged. In release_005's bank one BUFx10 drove 66
# OR3 inputs of the allocator over its whole width: 57 ps at the driver and
# up to 0.41 ns at the far loads on the ECO stage's extraction, against the
# limit of 0.32 ns, while global route had seen no miss. A stronger driver
# does not mend it, since the wire's resistance makes the far slew (an
# SLVT BUFx16f gave 0.37 ns).
#
# Each net with a load over the limit at SS or FF on the ECO stage's
# extracted wires (5_3_eco.spef, whose wires the ECO's swaps leave as they
# are) gets its loads split by place into groups of at most
# ECO_SLEW_GROUP, each driven by a buffer of its own at the group's middle.
# Only the new buffers are legalized, the other cells stay locked, and the
# nets whose pins changed are routed again incrementally around the rest.
# Sign-off's electrical check judges the result on its own extraction. A
# level with no such net passes through unchanged.

set output $::env(OUTPUT_DB)
set group_size [expr {[info exists ::env(ECO_SLEW_GROUP)] ? $::env(ECO_SLEW_GROUP) : 16}]
set buffer_cell BUFx6f_ASAP7_75t_L

open_stage_db
read_corner_libraries
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set spef $reports/5_3_eco.spef
if {![file exists $spef]} {
  error "eco_slew: missing $spef"
}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]

# NETS OVER THE LIMIT
# Every load pin that sign-off's check would list, from the report of both
# corners; each violator line ends in (VIOLATED).
set nets {}
foreach corner {ss ff} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![string match "*(VIOLATED)" $line]} {
      continue
    }
    set pin [lindex $line 0]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_slew: cannot read the violator line '$line'"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_slew: no net on $pin"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "eco_slew: clock net [$net getName] over the slew limit, which this stage does not mend"
    }
    lappend nets [$net getName]
  }
}
set nets [lsort -unique $nets]
set out [open $reports/5_3_eco_slew.txt w]
puts $out "nets over the slew limit on the ECO's extraction: [llength $nets]"
if {[llength $nets] == 0} {
  close $out
  puts "eco_slew: no net over the slew limit"
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  exit 0
}

# LOAD GROUPS
# Halved along the longer side of their box until each holds at most
# group_size loads.
proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [load_groups [lrange $sorted $half end] $size]]
}

set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set dbu [[$block getTech] getDbUnitsPerMicron]
set count 0
foreach name $nets {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] $x $y]
    }
  }
  set groups [load_groups $loads $group_size]
  puts $out "$name: [llength $loads] loads in [llength $groups] groups"
  foreach group $groups {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    insert_buffer -net $name -buffer_cell $buffer_cell -location [list $x $y] \
      -load_pins [lmap load $group {lindex $load 0}] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts $out [format "  eco_slew_%d at (%.2f, %.2f) um drives %d loads" $count $x $y [llength $group]]
    incr count
  }
}
close $out

# Only the new buffers move.
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# ROUTE
# The nets whose pins changed are routed again around the rest, each try in
# a session of its own (route_repair_run.tcl), as the route repair stage
# does: a pin that the router then finds no access point for (DRT-1231, on
# a net that was not touched) has its net's wires taken off too in the next
# try, and so do the nets of any violation left.
set placed [file rootname $output]_placed.odb
write_db $placed
# The new buffers take the names of their nets' hierarchy, so their nets
# are found from the instances that this stage added.
set route_nets $nets
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend route_nets [[$iterm getNet] getName]
    }
  }
}
if {$added != $count} {
  error "eco_slew: $added new instances for $count buffers"
}
set pins {}
set done 0
set max_tries 4
for {set try 1} {$try <= $max_tries} {incr try} {
  puts "eco_slew: route try $try, pins [join $pins {, }]"
  set log $reports/5_3_eco_slew_route_$try.log
  set drc $reports/5_3_eco_slew_drc_$try.rpt
  file delete $drc
  set failed [catch {
    exec env INPUT_DB=$placed OUTPUT_DB=$output REPAIR_NETS=$route_nets REPAIR_PINS=$pins REPAIR_DRC=$drc \
      openroad -no_init -no_splash -exit -threads [ord::thread_count] \
      $::env(FLOW_DIR)/common/route_repair_run.tcl > $log 2>@1
  }]
  set stream [open $log]
  set text [read $stream]
  close $stream
  set new_pins [lmap {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
  if {$failed} {
    if {[llength $new_pins] == 0} {
      error "eco_slew: route try $try failed without DRT-1231, see $log"
    }
    set pins [lsort -unique [concat $pins $new_pins]]
    continue
  }
  set left {}
  set stream [open $drc]
  while {[gets $stream line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend left $name
    }
  }
  close $stream
  if {[llength $left] == 0} {
    set done 1
    break
  }
  set route_nets [lsort -unique [concat $route_nets $left]]
}
if {!$done} {
  error "eco_slew: routing violations left after $max_tries tries"
}
puts "eco_slew: $count buffers on [llength $nets] nets, routed in try $try"
