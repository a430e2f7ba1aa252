source $::env(FLOW_DIR)/common/open.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# ROUTE REPAIR
# Violations that the detailed router leaves after its last iteration are
# mended by routing their nets again from scratch around the rest. In
# top_004 one net from u_bank0's scan_out[0] kept two M6 shorts against the
# bank's abstract. Each try runs in a session of its own: the nets named in
# the route's violation report lose their wires, global route takes them up
# incrementally, and the detailed router routes what has no wire. A pin that
# the router then finds no access point for (DRT-1231, on nets that were not
# touched) has its net's wires taken off too, in the next try. A route
# without violations passes through unchanged.

# Nets named in a detailed router's violation report.
proc violation_nets {report} {
  set nets {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  close $stream
  return [lsort -unique $nets]
}

set nets [violation_nets $reports/5_2_route_drc.rpt]
if {[llength $nets] == 0} {
  puts "route_repair: no violations after detailed route"
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  exit 0
}

set max_tries 4
set pins {}
set done 0
for {set try 1} {$try <= $max_tries} {incr try} {
  puts "route_repair: try $try, nets [join $nets {, }], pins [join $pins {, }]"
  set log $reports/5_2_route_repair_$try.log
  set drc $reports/5_2_route_repair_drc_$try.rpt
  file delete $drc
  set failed [catch {
    exec env REPAIR_NETS=$nets REPAIR_PINS=$pins REPAIR_DRC=$drc \
      openroad -no_init -no_splash -exit -threads [ord::thread_count] \
      $::env(FLOW_DIR)/common/route_repair_run.tcl > $log 2>@1
  }]
  set stream [open $log]
  set text [read $stream]
  close $stream
  set new_pins [lmap {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
  if {$failed} {
    if {[llength $new_pins] == 0} {
      error "route_repair: try $try failed without DRT-1231, see $log"
    }
    set pins [lsort -unique [concat $pins $new_pins]]
    continue
  }
  set left [violation_nets $drc]
  if {[llength $left] == 0} {
    set done 1
    break
  }
  set nets [lsort -unique [concat $nets $left]]
}
if {!$done} {
  error "route_repair: violations left after $max_tries tries"
}
puts "route_repair: no violations after try $try"
