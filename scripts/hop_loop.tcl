source [file join [file dirname [file normalize [info script]]] sta_session.tcl]
package require json

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting HOP_CORNER SS]
set db [setting HOP_DB build/wfvbc_bank/6_final.odb]
set spef [for_corner [setting HOP_SPEF build/signoff/wfvbc_bank/parasitics/CORNER.spef] $corner]
set sdc [setting HOP_SDC constraints/wfvbc_bank.func.sdc]
set out [setting HOP_OUT build/own_checks/hop_loop]

set missing [missing_inputs [list $db $spef $sdc]]
if {[llength $missing] > 0} {
  puts "FAIL  inputs: missing [join $missing {, }]"
  exit 1
}
file mkdir $out

# SESSION
# The parasitics are read before the SDC, because the SDC takes the mean clock arrival for its
# port budgets when it is read.
read_libraries [corner_libraries $corner $out]
read_db $db
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

lassign [unannotated_drivers] unannotated dangling
if {$unannotated > 0} {
  puts "FAIL  parasitics: $unannotated drivers with loads lack parasitics"
  exit 1
}

# REGISTERS
proc pin_arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no clock arrival at $pin"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set srams {}
set flop_clocks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "fakeram_256x64"} {
    dict set srams [get_full_name $cell] pool
  } elseif {$master eq "fakeram7_128x64"} {
    dict set srams [get_full_name $cell] tag
  } elseif {![string match ICG* $master] && ![string match fakeram* $master]} {
    lappend flop_clocks [get_full_name $pin]
  }
}
set pools [dict keys [dict filter $srams value pool]]
set tags [dict keys [dict filter $srams value tag]]
if {[llength $pools] == 0 || [llength $flop_clocks] == 0} {
  puts "FAIL  registers: [llength $pools] pool SRAMs and [llength $flop_clocks] flops found"
  exit 1
}

# A clock gate's enable is no register data pin, so the gates' inputs are gathered apart.
set flop_data {}
foreach pin [all_registers -data_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_data $pin
  }
}
set gate_data {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] ne "CLK"} {
      lappend gate_data $pin
    }
  }
}
if {[llength $flop_data] == 0 || [llength $gate_data] == 0} {
  puts "FAIL  registers: [llength $flop_data] flop and [llength $gate_data] clock gate data pins found"
  exit 1
}

set flop_late [mean [lmap pin $flop_clocks {pin_arrival $pin max}]]
set flop_early [mean [lmap pin $flop_clocks {pin_arrival $pin min}]]

# WORST PATHS
# Each path is found twice, by find_timing_paths for full precision and by the JSON report for the
# clock paths and CRPR, which the path end does not give. The two must name the same endpoint.
proc worst_path {from to} {
  set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  # The report below starts a new search, which frees the path ends.
  set end [lindex $ends 0]
  set endpoint [get_full_name [$end pin]]
  set slack [expr {[$end slack] * 1e12}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set setup [expr {[$end margin] * 1e12}]

  sta::redirect_string_begin
  report_checks -path_delay max -from $from -to $to -group_path_count 1 -format json
  set checks [dict get [json::json2dict [sta::redirect_string_end]] checks]
  if {[llength $checks] != 1} {
    error "the JSON report holds [llength $checks] paths instead of one"
  }
  set check [lindex $checks 0]
  if {[dict get $check endpoint] ne $endpoint} {
    error "the JSON report ends at [dict get $check endpoint] and the path end at $endpoint"
  }
  if {abs([dict get $check slack] * 1e12 - $slack) > 0.05} {
    error "slack to $endpoint is [format %.2f $slack] ps, the JSON report says [dict get $check slack] s"
  }

  set launch_point [lindex [dict get $check source_clock_path] end]
  set capture_point [lindex [dict get $check target_clock_path] end]
  set launch_pin [dict get $launch_point pin]
  set launch [pin_arrival $launch_pin max]
  foreach {value point} [list $launch $launch_point $capture $capture_point] {
    if {abs([dict get $point arrival] * 1e12 - $value) > 0.1} {
      error "clock arrival at [dict get $point pin] is [format %.2f $value] ps, the JSON report says [dict get $point arrival] s"
    }
  }
  set access [expr {([dict get [lindex [dict get $check source_path] 0] arrival] - [dict get $launch_point arrival]) * 1e12}]

  return [dict create endpoint $endpoint launch_pin $launch_pin capture_pin [dict get $capture_point pin] \
    slack $slack arrival $arrival launch $launch capture $capture crpr [expr {[dict get $check crpr] * 1e12}] \
    setup $setup access $access]
}

proc sram_pins {sram names} {
  return [get_pins [lmap name $names {string cat $sram / $name}]]
}

proc label {name} {
  return [regsub {\.u_ram/u_sram$} $name ""]
}

set rows {}

# HOP LOOP
set hop_pins {addr_in* ce_in}
set tried 0
foreach launch [dict keys $srams] {
  foreach capture [dict keys $srams] {
    incr tried
    set path [worst_path [sram_pins $launch clk] [sram_pins $capture $hop_pins]]
    if {$path ne ""} {
      lappend rows [dict merge $path [dict create group hop from [label $launch] to [label $capture] \
        launch_sram 1 capture_sram 1]]
    }
  }
}
set hop_rows [lmap row $rows {expr {[dict get $row group] eq "hop" ? $row : [continue]}}]
if {[llength $hop_rows] == 0} {
  puts "FAIL  hop loop: no path from an SRAM clock to SRAM address pins"
  exit 1
}

# SRAM TO FLOPS AND CLOCK GATES
set unmatched {}
foreach sram [dict keys $srams] {
  foreach {group pins} [list sram_flop $flop_data sram_gate $gate_data] {
    set path [worst_path [sram_pins $sram clk] $pins]
    if {$path eq ""} {
      lappend unmatched "$group [label $sram]"
      continue
    }
    lappend rows [dict merge $path [dict create group $group from [label $sram] \
      to [label [get_full_name [get_cells -of_objects [get_pins [dict get $path endpoint]]]]] \
      launch_sram 1 capture_sram 0]]
  }
}

# FLOPS TO SRAM
foreach sram [dict keys $srams] {
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set inputs [lmap pin $inputs {expr {[get_name $pin] eq "clk" ? [continue] : $pin}}]
  set path [worst_path [get_pins $flop_clocks] $inputs]
  if {$path eq ""} {
    lappend unmatched "flop_sram [label $sram]"
    continue
  }
  lappend rows [dict merge $path [dict create group flop_sram \
    from [get_full_name [get_cells -of_objects [get_pins [dict get $path launch_pin]]]] to [label $sram] \
    launch_sram 0 capture_sram 1]]
}

set worst [lindex $hop_rows 0]
foreach row $hop_rows {
  if {[dict get $row slack] < [dict get $worst slack]} {
    set worst $row
  }
}
sta::redirect_file_begin $out/worst_hop.rpt
report_checks -path_delay max -from [get_pins [dict get $worst launch_pin]] -to [get_pins [dict get $worst endpoint]] \
  -format full_clock_expanded -fields {slew cap} -digits 1
sta::redirect_file_end

# NOMINAL ARRIVALS
# The SRAM access delay of the worst hop path is measured again without derates to show the
# SRAM derate that the SDC applies.
unset_timing_derate
set nominal {}
foreach sram [dict keys $srams] {
  dict set nominal [label $sram] [pin_arrival $sram/clk max]
}
set flop_nominal [lmap pin $flop_clocks {pin_arrival $pin max}]
set flop_mean [mean $flop_nominal]
set plain [worst_path [get_pins [dict get $worst launch_pin]] [get_pins [dict get $worst endpoint]]]
if {$plain eq "" || [dict get $plain access] <= 0} {
  puts "FAIL  nominal: the worst hop path was not found again without derates"
  exit 1
}

# TABLE
set columns {group from to endpoint slack_ps arrival_ps launch_clock_ps capture_clock_ps crpr_ps setup_ps
  launch_nominal_ps capture_nominal_ps skew_ps zero_skew_slack_ps flop_mean_slack_ps}
set table [open $out/hop_loop.tsv w]
puts $table [join $columns \t]
foreach row $rows {
  dict with row {
    set launch_nominal [expr {$launch_sram ? [format %.1f [dict get $nominal $from]] : "flop"}]
    set capture_nominal [expr {$capture_sram ? [format %.1f [dict get $nominal $to]] : "flop"}]
    set skew [expr {$capture - $launch}]
    # Either SRAM clock pin is moved to the flops' mean, late for a launch and early for a
    # capture, and the CRPR of the path is kept.
    set at_mean $slack
    if {$launch_sram} {
      set at_mean [expr {$at_mean + $launch - $flop_late}]
    }
    if {$capture_sram} {
      set at_mean [expr {$at_mean - ($capture - $flop_early)}]
    }
    set line [list $group $from $to $endpoint]
    foreach value [list $slack $arrival $launch $capture $crpr $setup] {
      lappend line [format %.1f $value]
    }
    lappend line $launch_nominal $capture_nominal [format %.1f $skew] [format %.1f [expr {$slack - $skew}]] \
      [format %.1f $at_mean]
  }
  if {[llength $line] != [llength $columns]} {
    error "table row has [llength $line] fields for [llength $columns] columns"
  }
  puts $table [join $line \t]
}
close $table

# SUMMARY
set sram_nominal [lsort -real [dict values $nominal]]
set lines [list \
  "corner $corner, [llength $pools] pool and [llength $tags] tag SRAMs, $tried SRAM pairs timed, [llength $hop_rows] with a hop path" \
  [format "flop clock, nominal late: %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$flop_nominal] [tcl::mathfunc::max {*}$flop_nominal] $flop_mean] \
  [format "flop clock mean, derated: late %.1f ps, early %.1f ps" $flop_late $flop_early] \
  [format "SRAM clock, nominal late: %.1f to %.1f ps" [lindex $sram_nominal 0] [lindex $sram_nominal end]] \
  [format "SRAM access on the worst hop path: %.1f ps derated, %.1f ps nominal, factor %.3f" \
    [dict get $worst access] [dict get $plain access] [expr {[dict get $worst access] / [dict get $plain access]}]] \
  [format "worst hop path: %s to %s, slack %.1f ps, %.1f ps from the launching clock pin to the setup point" \
    [dict get $worst from] [dict get $worst endpoint] [dict get $worst slack] \
    [expr {[dict get $worst arrival] - [dict get $worst launch] + [dict get $worst setup]}]]]
if {[llength $unmatched] > 0} {
  lappend lines "no path for: [join $unmatched {, }]"
}
set summary [open $out/summary.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
puts "HOP LOOP DONE: [llength $rows] paths in $out/hop_loop.tsv"
