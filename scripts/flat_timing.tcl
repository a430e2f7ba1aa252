set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Run by tclsh, this file is the driver. It starts itself in sta, once for each mode and corner,
# so that no figure mixes two corners, and each session takes its settings from the environment.
if {[info commands read_liberty] eq ""} {
  # DRIVER
  set options [parse_options {
    top-netlist build/signoff/wfvbc/layout/final.v
    bank-netlist build/signoff/wfvbc_bank/layout/final.v
    top-spef build/signoff/wfvbc/parasitics/CORNER.spef
    bank-spef build/signoff/wfvbc_bank/parasitics/CORNER.spef
    sdc constraints/wfvbc.MODE.sdc
    modes {func shift}
    corners {SS FF}
    out build/own_checks/flat_timing
    timeout 3600
    threads 4
    paths 5
  } $argv]
  set out [dict get $options out]
  file mkdir $out
  set failures 0
  proc item {passed name detail} {
    if {!$passed} {
      incr ::failures
    }
    puts [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  }

  # INPUTS
  set needed [list [dict get $options top-netlist] [dict get $options bank-netlist]]
  foreach corner [dict get $options corners] {
    lappend needed [for_corner [dict get $options top-spef] $corner] [for_corner [dict get $options bank-spef] $corner]
  }
  foreach mode [dict get $options modes] {
    lappend needed [string map [list MODE $mode] [dict get $options sdc]]
  }
  puts "reading [join [lsort -unique $needed] {, }]"
  set missing [missing_inputs $needed]
  if {[llength $missing] > 0} {
    item 0 inputs "missing [join $missing {, }]. Flat timing needs both levels' final netlists and extracted parasitics."
    puts "FLAT TIMING FAIL: cannot run"
    exit 1
  }

  # SESSIONS
  foreach mode [dict get $options modes] {
    foreach corner [dict get $options corners] {
      set name "$mode $corner"
      set settings [list FLAT_MODE $mode FLAT_CORNER $corner FLAT_WORK $out FLAT_PATHS [dict get $options paths] \
        FLAT_TOP_NETLIST [dict get $options top-netlist] FLAT_BANK_NETLIST [dict get $options bank-netlist] \
        FLAT_TOP_SPEF [for_corner [dict get $options top-spef] $corner] \
        FLAT_BANK_SPEF [for_corner [dict get $options bank-spef] $corner] \
        FLAT_SDC [string map [list MODE $mode] [dict get $options sdc]]]
      if {[catch {run_session sta $script $settings $out/$mode.$corner.log [dict get $options timeout] \
                    [dict get $options threads]} results]} {
        item 0 "session $name" $results
        continue
      }
      set seen {}
      foreach result $results {
        lassign $result kind
        dict incr seen $kind
        switch -- $kind {
          annotation {
            lassign $result - count dangling
            item [expr {$count == 0}] "parasitics $name" \
              "$count drivers with loads without full parasitics; $dangling drivers of nets without a load carry none"
          }
          clocking {
            lassign $result - count
            item [expr {$count == 0}] "clocking $name" "$count check_setup lines on unclocked registers or loops"
          }
          setup - hold {
            lassign $result - wns tns violations
            item [expr {$wns >= 0}] "$kind $name" "WNS $wns ps, TNS $tns ps, $violations endpoints failing"
          }
          crossing {
            lassign $result - direction check slack start end
            item [expr {$slack >= 0}] "crossing $direction $check $name" "$slack ps from $start to $end"
          }
          place {
            lassign $result - check place slack start end
            puts [format "INFO  worst %s path %s %s: %s ps from %s to %s" $place $check $name $slack $start $end]
          }
          default {
            item 0 "session $name" "unparsed result '$result'"
          }
        }
      }
      foreach kind {annotation clocking setup hold} {
        if {![dict exists $seen $kind]} {
          item 0 "session $name" "no $kind result, see $out/$mode.$corner.log"
        }
      }
    }
  }
  puts "FLAT TIMING [expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# SESSION
set corner [session_setting FLAT_CORNER]
read_libraries [corner_libraries $corner [session_setting FLAT_WORK]]
load_flat [session_setting FLAT_TOP_NETLIST] [session_setting FLAT_BANK_NETLIST] \
  [session_setting FLAT_TOP_SPEF] [session_setting FLAT_BANK_SPEF] $banks

# The SDC measures the mean clock arrival for its port budgets, so the parasitics come first.
set ::clock_tree_built 1
read_sdc [session_setting FLAT_SDC]
result annotation {*}[unannotated_drivers]

sta::redirect_string_begin
check_setup -verbose -no_clock -loops
set lines [llength [lsearch -all -inline -not [split [string trim [sta::redirect_string_end]] \n] {}]]
result clocking $lines

# SLACK
foreach {check side} {setup max hold min} {
  result $check [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]
}

# PATHS ACROSS THE BANK BOUNDARY
set bank_cells [get_cells $banks]
set crossings [dict create \
  in [get_pins -of_objects $bank_cells -filter "direction == input"] \
  out [get_pins -of_objects $bank_cells -filter "direction == output"]]
foreach {direction pins} $crossings {
  set pins [lmap pin $pins {expr {[string match */clk [get_full_name $pin]] ? [continue] : $pin}}]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count [session_setting FLAT_PATHS] \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      result crossing $direction $check [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
    }
  }
}
# WORST PATHS BY PLACE
# The worst path of each of the worst endpoints of every path group, sorted by where its two
# ends lie: both in one bank (inside), both in the top (top), or one on each side (across). The
# worst of each place is written out in full. A report, not judged: the slack above is.
sta::set_report_path_format full_clock_expanded
set paths_file [session_setting FLAT_WORK]/[session_setting FLAT_MODE].[session_setting FLAT_CORNER].paths.txt
set handle [open $paths_file w]
puts $handle "Worst paths by place, mode [session_setting FLAT_MODE], corner $corner, flat netlist of both levels"
close $handle
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set start_bank [expr {[regexp {^(u_bank\d)/} $start -> bank] ? $bank : ""}]
    set stop_bank [expr {[regexp {^(u_bank\d)/} $stop -> bank] ? $bank : ""}]
    if {$start_bank ne "" && $start_bank eq $stop_bank} {
      set place inside
    } elseif {$start_bank eq "" && $stop_bank eq ""} {
      set place top
    } else {
      set place across
    }
    if {![dict exists $worst $place] || [$end slack] < [[dict get $worst $place] slack]} {
      dict set worst $place $end
    }
  }
  foreach place {inside across top} {
    if {![dict exists $worst $place]} {
      result place $check $place - "no path among the worst [llength $ends] endpoints" -
      continue
    }
    set end [dict get $worst $place]
    result place $check $place [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
    set handle [open $paths_file a]
    puts $handle "\n==== $check, worst path $place ([llength $ends] endpoints searched)"
    close $handle
    sta::redirect_file_append_begin $paths_file
    sta::report_path_end $end
    sta::redirect_file_end
  }
}
puts "SESSION DONE"
