set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# LIMITS
set judged_corner SS
set insertion_limit 595.0             ;# late and derated, every sink
set window_limit 100.0                ;# across both levels
set bank_range {222.0 285.0}          ;# every sink from the bank's pin, nominal
set top_partition_range {228.0 250.0} ;# nominal
set top_flop_range {452.0 520.0}      ;# nominal, the top's flops other than its port registers
set port_register_range {440.0 480.0} ;# nominal, pass-through stage 1 (specification, Clock plan by sink group)
set port_register_pins u_passthrough/stage*
set sram_offset 20.0                  ;# beyond the bank flops' range

# Run by tclsh, this file is the driver. It starts itself in sta or openroad, once for each level and corner,
# so that no figure mixes two corners, and each session takes its settings from the environment.
if {[info commands read_liberty] eq ""} {
  # DRIVER
  set options [parse_options {
    levels {flat bank top}
    corners {SS TT FF}
    top-netlist build/signoff/wfvbc/layout/final.v
    bank-netlist build/signoff/wfvbc_bank/layout/final.v
    top-spef build/signoff/wfvbc/parasitics/CORNER.spef
    bank-spef build/signoff/wfvbc_bank/parasitics/CORNER.spef
    top-db build/wfvbc/6_final.odb
    bank-db build/wfvbc_bank/6_final.odb
    bank-lib build/wfvbc_bank/views/wfvbc_bank_corner.lib
    top-sdc constraints/wfvbc.func.sdc
    bank-sdc constraints/wfvbc_bank.func.sdc
    only *
    out build/own_checks/clock_report
    timeout 1800
    threads 2
  } $argv]
  set out [dict get $options out]
  file mkdir $out
  set failures 0
  set summary [open $out/summary.txt w]
  proc say {line} {
    puts $line
    puts $::summary $line
  }
  proc item {passed name detail} {
    if {![string match [dict get $::options only] $name]} {
      say "INFO  $name: $detail"
      return
    }
    if {!$passed} {
      incr ::failures
    }
    say [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  }

  proc read_table {path} {
    set rows {}
    set handle [open $path]
    gets $handle header
    if {$header ne "pin\tlevel\tkind\tderated_ps\tnominal_ps"} {
      close $handle
      error "$path has the header '$header'"
    }
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]
          || ![string is double -strict [lindex $fields 4]]} {
        close $handle
        error "unparsed line in $path: $line"
      }
      lappend rows $fields
    }
    close $handle
    return $rows
  }

  # {count min max min_pin max_pin} of one column over the rows that match level and kind.
  proc spread {rows column {level *} {kind *}} {
    set count 0
    foreach row $rows {
      lassign $row pin row_level row_kind
      if {![string match $level $row_level] || ![string match $kind $row_kind]} {
        continue
      }
      set value [lindex $row $column]
      if {$count == 0 || $value < $low} {
        set low $value
        set low_pin $pin
      }
      if {$count == 0 || $value > $high} {
        set high $value
        set high_pin $pin
      }
      incr count
    }
    if {$count == 0} {
      return {0 0 0 - -}
    }
    return [list $count $low $high $low_pin $high_pin]
  }

  # The rows whose pin matches pattern, and the rest.
  proc split_rows {rows pattern} {
    set matching {}
    set rest {}
    foreach row $rows {
      if {[string match $pattern [lindex $row 0]]} {
        lappend matching $row
      } else {
        lappend rest $row
      }
    }
    return [list $matching $rest]
  }

  proc describe {figures} {
    lassign $figures count low high low_pin high_pin
    return [format "%d sinks, %.1f to %.1f ps (window %.1f), latest %s" $count $low $high [expr {$high - $low}] $high_pin]
  }

  proc within {figures range} {
    lassign $figures count low high
    return [expr {$count > 0 && $low >= [lindex $range 0] && $high <= [lindex $range 1]}]
  }

  set derated 3
  set nominal 4

  # One line a sink group of a session's full sink table (bank flops, bank SRAM pins, the top's
  # two pass-through stages apart, its other flops, partition clock pins, ring_clk sinks): level corner group sinks, then the
  # earliest and latest late derated arrival, their spread (the group's skew), and the earliest and
  # latest early derated arrival, in ps.
  proc group_summary {path level corner} {
    set handle [open $path]
    gets $handle header
    if {$header ne "pin\tlevel\tkind\tclock\tlate_derated_ps\tearly_derated_ps\tlate_nominal_ps\tearly_nominal_ps\tfrom_mean_ps"} {
      close $handle
      error "$path has the header '$header'"
    }
    set groups {}
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 9 || ![string is double -strict [lindex $fields 4]]
          || ![string is double -strict [lindex $fields 5]]} {
        close $handle
        error "unparsed line in $path: $line"
      }
      lassign $fields pin owner kind clock late early
      if {$kind eq "ring"} {
        set group "ring_clk sinks"
      } elseif {$kind eq "flop" && [string match u_passthrough/stage* $pin]} {
        set group "top pass-through stage 1"
      } elseif {$kind eq "flop" && [string match u_passthrough/* $pin]} {
        set group "top pass-through stage 2"
      } elseif {[string match u_bank* $owner] || $owner eq "bank"} {
        set group "bank $kind"
      } else {
        set group "top $kind"
      }
      dict lappend groups $group [list $late $early]
    }
    close $handle
    if {[dict size $groups] == 0} {
      error "no sinks in $path"
    }
    set lines {}
    foreach group [lsort [dict keys $groups]] {
      set pairs [dict get $groups $group]
      set lates [lmap pair $pairs {lindex $pair 0}]
      set earlies [lmap pair $pairs {lindex $pair 1}]
      set low [tcl::mathfunc::min {*}$lates]
      set high [tcl::mathfunc::max {*}$lates]
      lappend lines [list $level $corner $group [llength $pairs] [format %.1f $low] [format %.1f $high] \
        [format %.1f [expr {$high - $low}]] [format %.1f [tcl::mathfunc::min {*}$earlies]] \
        [format %.1f [tcl::mathfunc::max {*}$earlies]]]
    }
    return $lines
  }
  set groups_table [open $out/groups.tsv w]
  puts $groups_table "level\tcorner\tgroup\tsinks\tlate_min_ps\tlate_max_ps\tlate_skew_ps\tearly_min_ps\tearly_max_ps"
  foreach level [dict get $options levels] {
    foreach corner [dict get $options corners] {
      set name "$level $corner"
      set table [expr {$level eq "flat" ? "$out/$corner.tsv" : "$out/${level}_$corner.tsv"}]
      set settings [list CLOCK_LEVEL $level CLOCK_CORNER $corner CLOCK_WORK $out CLOCK_TABLE $table]

      # INPUTS
      switch -- $level {
        flat {
          set tool sta
          set needed [list [dict get $options top-netlist] [dict get $options bank-netlist] \
            [for_corner [dict get $options top-spef] $corner] [for_corner [dict get $options bank-spef] $corner] \
            [dict get $options top-sdc]]
          lappend settings CLOCK_TOP_NETLIST [lindex $needed 0] CLOCK_BANK_NETLIST [lindex $needed 1] \
            CLOCK_TOP_SPEF [lindex $needed 2] CLOCK_BANK_SPEF [lindex $needed 3] CLOCK_SDC [lindex $needed 4]
        }
        bank - top {
          set tool openroad
          set spef [for_corner [dict get $options $level-spef] $corner]
          set needed [list [dict get $options $level-db] [dict get $options $level-sdc]]
          if {$spef ne "estimate"} {
            lappend needed $spef
          }
          lappend settings CLOCK_DB [dict get $options $level-db] CLOCK_SPEF $spef \
            CLOCK_SDC [dict get $options $level-sdc] CLOCK_BANK_LIB ""
          if {$level eq "top"} {
            set bank_lib [for_corner [dict get $options bank-lib] $corner]
            lappend needed $bank_lib
            lappend settings CLOCK_BANK_LIB $bank_lib
          }
        }
        default {
          item 0 "options" "unknown level $level"
          continue
        }
      }
      set missing [missing_inputs $needed]
      if {[llength $missing] > 0} {
        item 0 "inputs $name" "missing [join $missing {, }]"
        continue
      }
      say "INFO  $name: reading [join $needed {, }][expr {[string match *estimate* $settings] ? ", placement parasitics" : ""}]"

      # SESSION
      if {[catch {run_session $tool $script $settings $out/${level}_$corner.log [dict get $options timeout] \
                    [dict get $options threads]} results]} {
        item 0 "session $name" $results
        continue
      }
      set unclocked -1
      foreach result $results {
        switch -- [lindex $result 0] {
          unclocked {
            set unclocked [lindex $result 1]
          }
          ring {
            lassign [lrange $result 2 end] derated_low derated_high nominal_low nominal_high
            say [format "INFO  ring_clk $name: %d sinks, %.1f to %.1f ps late derated, %.1f to %.1f ps late nominal" \
              [lindex $result 1] $derated_low $derated_high $nominal_low $nominal_high]
          }
        }
      }
      item [expr {$unclocked == 0}] "clocked sinks $name" "$unclocked register clock pins reached by no clock"
      if {[catch {read_table $table} rows]} {
        item 0 "table $name" $rows
        continue
      }
      if {[llength $rows] == 0} {
        item 0 "table $name" "no sinks in $table"
        continue
      }

      # GROUPS: a report from the full sink table, not judged.
      set sink_path [file rootname $table].sinks.tsv
      if {[catch {group_summary $sink_path $level $corner} lines]} {
        item 0 "sink table $name" $lines
      } else {
        foreach line $lines {
          lassign $line - - group count late_low late_high skew early_low early_high
          say [format "INFO  %s %s, %s: %d sinks, late derated %s to %s ps (skew %s), early derated %s to %s ps" \
            $level $corner $group $count $late_low $late_high $skew $early_low $early_high]
          puts $groups_table [join $line \t]
        }
      }

      # JUDGEMENT
      set judged [expr {$corner eq $judged_corner}]
      switch -- $level {
        flat {
          set all [spread $rows $derated]
          lassign $all count low high
          if {$judged} {
            item [expr {$high <= $insertion_limit}] "insertion $name" \
              "[describe $all], late derated, limit $insertion_limit ps"
            item [expr {$high - $low <= $window_limit}] "window $name" \
              [format "%.1f ps across both levels, limit %.1f ps" [expr {$high - $low}] $window_limit]
          } else {
            say "INFO  insertion $name: [describe $all], late derated"
          }
          say "INFO  top flops $name: [describe [spread $rows $derated top flop]]"
          say "INFO  bank flops $name: [describe [spread $rows $derated u_bank* flop]]"
          say "INFO  bank SRAMs $name: [describe [spread $rows $derated u_bank* sram]]"
        }
        bank {
          set flops [spread $rows $nominal bank flop]
          set srams [spread $rows $nominal bank sram]
          set all [spread $rows $nominal]
          if {$judged} {
            item [within $all $bank_range] "bank tree $name" \
              "[describe $all], late nominal, range [join $bank_range { to }] ps"
            lassign $flops - flop_low flop_high
            item [within $srams [list [expr {$flop_low - $sram_offset}] [expr {$flop_high + $sram_offset}]]] \
              "SRAM offset $name" "[describe $srams], flops $flop_low to $flop_high ps, offset limit $sram_offset ps"
          } else {
            say "INFO  bank tree $name: [describe $all], late nominal"
          }
        }
        top {
          set partitions [spread $rows $nominal top partition]
          lassign [split_rows $rows $port_register_pins] port_rows flop_rows
          set flops [spread $flop_rows $nominal top flop]
          set ports [spread $port_rows $nominal top flop]
          if {$judged} {
            item [within $partitions $top_partition_range] "top tree $name" \
              "partition pins [describe $partitions], late nominal, range [join $top_partition_range { to }] ps"
            item [within $flops $top_flop_range] "top flops $name" \
              "[describe $flops], late nominal, range [join $top_flop_range { to }] ps"
            item [within $ports $port_register_range] "top port registers $name" \
              "[describe $ports], late nominal, range [join $port_register_range { to }] ps"
          } else {
            say "INFO  top tree $name: partition pins [describe $partitions], flops [describe $flops],\
              port registers [describe $ports], late nominal"
          }
        }
      }
    }
  }
  close $groups_table
  say "CLOCK REPORT [expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

# SESSION
set level [session_setting CLOCK_LEVEL]
set libraries [corner_libraries [session_setting CLOCK_CORNER] [session_setting CLOCK_WORK]]
if {$level eq "flat"} {
  read_libraries $libraries
  load_flat [session_setting CLOCK_TOP_NETLIST] [session_setting CLOCK_BANK_NETLIST] \
    [session_setting CLOCK_TOP_SPEF] [session_setting CLOCK_BANK_SPEF] $banks
} else {
  if {[session_setting CLOCK_BANK_LIB] ne ""} {
    lappend libraries [session_setting CLOCK_BANK_LIB]
  }
  read_libraries $libraries
  read_db [session_setting CLOCK_DB]
  if {[session_setting CLOCK_SPEF] eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef [session_setting CLOCK_SPEF]
  }
}
set ::clock_tree_built 1
read_sdc [session_setting CLOCK_SDC]

# SINKS
# Clock gates pass the clock on and are no sinks. A bank seen from the top is a macro, and its
# clock pin is the sink. A register that no clock reaches is counted apart.
set on_clk {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set on_clk [get_full_name $pin] 1
}
set other_clocks [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] clk]
set on_other {}
if {[llength $other_clocks] > 0} {
  foreach pin [all_registers -clock [get_clocks $other_clocks] -clock_pins] {
    dict set on_other [get_full_name $pin] 1
  }
}
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  if {[dict exists $on_clk $name]} {
    dict set sinks $name $master
  } elseif {![dict exists $on_other $name]} {
    incr unclocked
  }
}
if {$level eq "top"} {
  foreach bank $banks {
    dict set sinks $bank/clk wfvbc_bank
  }
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc early_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_min_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

set derated {}
set early {}
foreach pin [dict keys $sinks] {
  dict set derated $pin [arrival $pin]
  dict set early $pin [early_arrival $pin]
}

# RING CLOCK
set ring_pins {}
if {[llength [get_clocks -quiet ring_clk]] > 0} {
  set ring_pins [lmap pin [all_registers -clock [get_clocks ring_clk] -clock_pins] {get_full_name $pin}]
}
set ring_derated [lmap pin $ring_pins {arrival $pin}]
set ring_early [lmap pin $ring_pins {early_arrival $pin}]
unset_timing_derate
set ring_nominal [lmap pin $ring_pins {arrival $pin}]
if {[llength $ring_pins] > 0} {
  if {"" in $ring_derated || "" in $ring_nominal} {
    error "a ring_clk sink has no arrival"
  }
  result ring [llength $ring_pins] [tcl::mathfunc::min {*}$ring_derated] [tcl::mathfunc::max {*}$ring_derated] \
    [tcl::mathfunc::min {*}$ring_nominal] [tcl::mathfunc::max {*}$ring_nominal]
}

set table [open [session_setting CLOCK_TABLE] w]
puts $table "pin\tlevel\tkind\tderated_ps\tnominal_ps"
dict for {pin master} $sinks {
  set nominal [arrival $pin]
  if {[dict get $derated $pin] eq "" || $nominal eq ""} {
    incr unclocked
    continue
  }
  set kind [expr {[string match fakeram* $master] ? "sram" : $master eq "wfvbc_bank" ? "partition" : "flop"}]
  if {$level eq "flat"} {
    set owner [expr {[regexp {^(u_bank\d)/} $pin -> bank] ? $bank : "top"}]
  } else {
    set owner $level
  }
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f" $pin $owner $kind [dict get $derated $pin] $nominal]
}
close $table

# THE FULL SINK TABLE
# Every sink of clk and of ring_clk with its late and early arrival, derated as
# the SDC sets it and nominal, and its offset from the mean late derated arrival
# of the clk sinks of its level. The judgement above reads only the first table.
set rows {}
dict for {pin master} $sinks {
  set nominal [arrival $pin]
  set nominal_early [early_arrival $pin]
  if {[dict get $derated $pin] eq "" || [dict get $early $pin] eq "" || $nominal eq "" || $nominal_early eq ""} {
    continue
  }
  set kind [expr {[string match fakeram* $master] ? "sram" : $master eq "wfvbc_bank" ? "partition" : "flop"}]
  set owner [expr {$level eq "flat" ? ([regexp {^(u_bank\d)/} $pin -> bank] ? $bank : "top") : $level}]
  lappend rows [list $pin $owner $kind clk [dict get $derated $pin] [dict get $early $pin] $nominal $nominal_early]
}
set late_values [lmap row $rows {lindex $row 4}]
set mean [expr {[llength $late_values] ? [tcl::mathop::+ {*}$late_values] / double([llength $late_values]) : 0.0}]
foreach pin $ring_pins late $ring_derated early_value $ring_early {
  if {$late eq "" || $early_value eq ""} {
    error "ring_clk sink $pin has no arrival"
  }
  set nominal [arrival $pin]
  set nominal_early [early_arrival $pin]
  lappend rows [list $pin $level ring ring_clk $late $early_value $nominal $nominal_early]
}
set sink_table [open [file rootname [session_setting CLOCK_TABLE]].sinks.tsv w]
puts $sink_table "pin\tlevel\tkind\tclock\tlate_derated_ps\tearly_derated_ps\tlate_nominal_ps\tearly_nominal_ps\tfrom_mean_ps"
foreach row $rows {
  lassign $row pin owner kind clock late early_value nominal nominal_early
  set offset [expr {$clock eq "clk" ? [format %.1f [expr {$late - $mean}]] : "-"}]
  puts $sink_table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $pin $owner $kind $clock $late $early_value \
    $nominal $nominal_early $offset]
}
close $sink_table
result unclocked $unclocked
puts "SESSION DONE"
