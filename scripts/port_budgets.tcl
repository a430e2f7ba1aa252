set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# THE BANK'S PORT BUDGETS
# The bank's SDC of each mode gives each port group a budget outside the bank,
# a maximum and a minimum counted from the mean clock arrival at the bank's
# registers (the reference). The bank is signed off against those budgets
# alone; the top is signed off on the bank's timing views. This report splits
# each crossing at the bank's edge and sets what each side delivered beside its
# budget, in modes func and shift, setup at SS and hold at FF:
#   inside   the bank's own worst slack on its SDC (bank netlist and
#            parasitics), the same for every bank;
#   outside  the slack that the top leaves on its segment against the budget,
#            from the flat netlist of both levels, for each bank;
#   flat     the worst flat slack through the group's pins of that bank.
# The port's arrival is read at the cells on the bank's side of the edge: at the
# loads of an input and at the driver of an output. The few ps of wire inside
# the bank between the edge and those cells therefore count against the
# outside figure.
# scan_en stays out of scan_in although the shift SDC gives it a budget. Both
# modes hold it constant by case analysis, so no path through it is timed.
set groups {
  request  in  {req_valid req_data[*]}
  reset    in  {rst_n}
  scan_in  in  {scan_in[*]}
  response out {resp_valid resp_data[*]}
  status   out {init_done free_count[*]}
  scan_out out {scan_out[*]}
}
set modes {func shift}
set bank_setup_uncertainty 30.0
set bank_hold_uncertainty 8.0

# Run by tclsh, this file is the driver. It starts itself in sta once for each level, mode and
# corner, so that no figure mixes two corners, and each session takes its settings from the
# environment.
if {[info commands read_liberty] eq ""} {
  # DRIVER
  # Each group's maximum and minimum as the bank's SDC sets them, as a dict group -> {max min}.
  # Only the form the bank's SDCs use is read, so that a budget set any other way fails here
  # rather than dropping out of the report.
  proc sdc_budgets {path groups} {
    if {![file isfile $path]} {
      error "missing $path"
    }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set ports_pattern {\[get_ports\s+(?:\{([^{}]*)\}|([^\s\[\]{}$]+))\]}
    set port_lists {}
    set budgets {}
    set number 0
    foreach line $lines {
      incr number
      set line [string trim $line]
      set where "$path line $number"

      # Port lists
      if {[regexp "^set\\s+(\\w+)\\s+$ports_pattern\$" $line -> name braced bare]} {
        dict set port_lists $name [regexp -all -inline {\S+} "$braced $bare"]
        continue
      }
      if {![regexp {^set_(input|output)_delay\M} $line]} {
        continue
      }

      # Delay line
      if {![regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+(.+)$} $line \
              -> direction side value target] || ![string is double -strict $value]} {
        error "$where does not parse: $line"
      }
      if {[regexp {^\$(\w+)$} $target -> name]} {
        if {![dict exists $port_lists $name]} {
          error "$where times \$$name, which no get_ports line above sets"
        }
        set ports [dict get $port_lists $name]
      } elseif {[regexp "^$ports_pattern\$" $target -> braced bare]} {
        set ports [regexp -all -inline {\S+} "$braced $bare"]
      } else {
        error "$where does not parse: $line"
      }

      # Groups timed by the line
      set direction [expr {$direction eq "input" ? "in" : "out"}]
      set timed 0
      foreach {group group_direction members} $groups {
        set covered [lmap port $members {expr {$port in $ports}}]
        if {1 ni $covered} {
          continue
        }
        if {0 in $covered} {
          error "$where times part of group $group only"
        }
        if {$group_direction ne $direction} {
          error "$where times $group, which is an $group_direction group, as $direction"
        }
        if {[dict exists $budgets $group $side]} {
          error "$where sets -$side of $group a second time"
        }
        dict set budgets $group $side [expr {double($value)}]
        set timed 1
      }
      if {!$timed} {
        error "$where times no port of the report's groups: $line"
      }
    }

    set absent {}
    foreach {group direction members} $groups {
      foreach side {max min} {
        if {![dict exists $budgets $group $side]} {
          lappend absent "-$side of $group"
        }
      }
    }
    if {[llength $absent] > 0} {
      error "$path sets no [join $absent {, }]"
    }
    return $budgets
  }

  set options [parse_options {
    top-netlist build/signoff/wfvbc/layout/final.v
    bank-netlist build/signoff/wfvbc_bank/layout/final.v
    top-spef build/signoff/wfvbc/parasitics/CORNER.spef
    bank-spef build/signoff/wfvbc_bank/parasitics/CORNER.spef
    top-sdc-func constraints/wfvbc.func.sdc
    top-sdc-shift constraints/wfvbc.shift.sdc
    bank-sdc-func constraints/wfvbc_bank.func.sdc
    bank-sdc-shift constraints/wfvbc_bank.shift.sdc
    levels {bank flat}
    out build/own_checks/port_budgets
    timeout 3600
    threads 4
  } $argv]
  set out [dict get $options out]
  file mkdir $out
  set failures 0
  proc say {line} {
    puts $line
    puts $::summary $line
  }
  set summary [open $out/summary.txt w]

  # BUDGETS
  # mode -> group -> {max min}
  set budgets {}
  foreach mode $modes {
    if {[catch {sdc_budgets [dict get $options bank-sdc-$mode] $groups} found]} {
      say "FAIL  budgets $mode: $found"
      incr failures
      continue
    }
    dict set budgets $mode $found
    foreach {group direction ports} $groups {
      say [format "INFO  budget %-5s %-8s %-3s max %5g ps  min %4g ps" $mode $group $direction \
        [dict get $found $group max] [dict get $found $group min]]
    }
  }
  if {$failures} {
    say "PORT BUDGETS FAIL: the bank's budgets could not be read, no session run"
    close $summary
    exit 1
  }

  # SESSIONS
  # {mode check} -> {kind bank group} -> {slack detail}
  set figures {}
  foreach level [dict get $options levels] {
    foreach mode $modes {
      foreach {corner check} {SS setup FF hold} {
        set name "$level $mode $corner"
        set settings [list BUDGET_LEVEL $level BUDGET_CORNER $corner BUDGET_CHECK $check BUDGET_WORK $out \
          BUDGET_LIMITS [dict get $budgets $mode] BUDGET_BANK_NETLIST [dict get $options bank-netlist] \
          BUDGET_BANK_SPEF [for_corner [dict get $options bank-spef] $corner]]
        set needed [list [dict get $options bank-netlist] [for_corner [dict get $options bank-spef] $corner]]
        if {$level eq "flat"} {
          set sdc [dict get $options top-sdc-$mode]
          lappend settings BUDGET_TOP_NETLIST [dict get $options top-netlist] \
            BUDGET_TOP_SPEF [for_corner [dict get $options top-spef] $corner] BUDGET_SDC $sdc
          lappend needed [dict get $options top-netlist] [for_corner [dict get $options top-spef] $corner] $sdc
        } else {
          set sdc [dict get $options bank-sdc-$mode]
          lappend settings BUDGET_SDC $sdc
          lappend needed $sdc
        }
        set missing [missing_inputs $needed]
        if {[llength $missing] > 0} {
          say "FAIL  inputs $name: missing [join $missing {, }]"
          incr failures
          continue
        }
        if {[catch {run_session sta $script $settings $out/${level}_${mode}_$corner.log \
                      [dict get $options timeout] [dict get $options threads]} results]} {
          say "FAIL  session $name: $results"
          incr failures
          continue
        }
        foreach result $results {
          lassign $result kind
          switch -- $kind {
            reference {
              lassign $result - bank value
              say [format "INFO  reference %s %s: mean clock arrival at the bank's registers %.1f ps" \
                $bank $name $value]
            }
            inside - outside - flat {
              lassign $result - bank group slack detail
              dict set figures [list $mode $check] [list $kind $bank $group] [list $slack $detail]
            }
            default {
              say "FAIL  session $name: unparsed result '$result'"
              incr failures
            }
          }
        }
      }
    }
  }

  # TABLE
  set table [open $out/budgets.tsv w]
  puts $table [join {mode check group direction budget_outside_ps bank inside_ps outside_ps flat_ps worst_flat_path} \t]
  foreach mode $modes {
    foreach {check side} {setup max hold min} {
      if {![dict exists $figures [list $mode $check]]} {
        continue
      }
      set found [dict get $figures [list $mode $check]]
      foreach {group direction ports} $groups {
        set budget [dict get $budgets $mode $group $side]
        set inside "-"
        if {[dict exists $found [list inside bank $group]]} {
          set inside [lindex [dict get $found [list inside bank $group]] 0]
        }
        foreach bank $banks {
          set outside "-"
          set flat "-"
          set path "-"
          if {[dict exists $found [list outside $bank $group]]} {
            set outside [lindex [dict get $found [list outside $bank $group]] 0]
          }
          if {[dict exists $found [list flat $bank $group]]} {
            lassign [dict get $found [list flat $bank $group]] flat path
          }
          puts $table [join [list $mode $check $group $direction $budget $bank $inside $outside $flat $path] \t]
          say [format "INFO  %-5s %-5s %-8s %-3s budget %5.0f ps  %s  inside %7s  outside %7s  flat %7s" \
            $mode $check $group $direction $budget $bank $inside $outside $flat]
        }
      }
    }
  }
  close $table
  say "[expr {$failures ? "PORT BUDGETS FAIL" : "INFO  port budgets complete"}]: $failures sessions failed, table in $out/budgets.tsv"
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

# SESSION
set level [session_setting BUDGET_LEVEL]
set check [session_setting BUDGET_CHECK]
set side [expr {$check eq "setup" ? "max" : "min"}]
set limits [session_setting BUDGET_LIMITS]
read_libraries [corner_libraries [session_setting BUDGET_CORNER] [session_setting BUDGET_WORK]]
if {$level eq "flat"} {
  load_flat [session_setting BUDGET_TOP_NETLIST] [session_setting BUDGET_BANK_NETLIST] \
    [session_setting BUDGET_TOP_SPEF] [session_setting BUDGET_BANK_SPEF] $banks
} else {
  read_verilog [session_setting BUDGET_BANK_NETLIST]
  link_design wfvbc_bank
  read_spef [session_setting BUDGET_BANK_SPEF]
}
# The SDC measures the mean clock arrival for its port budgets, so the parasitics come first.
set ::clock_tree_built 1
read_sdc [session_setting BUDGET_SDC]
set period [expr {[get_property [get_clocks clk] period]}]

proc worst {ends} {
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

# In ps; a path end's figures are in seconds, a pin's arrival in the library's ps.
proc end_ps {value} {
  return [expr {$value * 1e12}]
}

proc pin_arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

if {$level eq "bank"} {
  # INSIDE: the bank's worst slack from each input group and to each output group, on its own SDC.
  foreach {group direction ports} $groups {
    set objects [get_ports -quiet $ports]
    if {[llength $objects] == 0} {
      error "the bank has no ports $ports"
    }
    set key [expr {$direction eq "in" ? "-from" : "-to"}]
    set end [worst [find_timing_paths $key $objects -path_delay $side -group_path_count 1 -sort_by_slack]]
    if {$end eq ""} {
      result inside bank $group "-" "no constrained path"
    } else {
      result inside bank $group [format %.1f [end_ps [$end slack]]] \
        "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
  puts "SESSION DONE"
  exit 0
}

# REFERENCES: each bank's mean clock arrival at its registers, as the bank's SDC measures it at
# the bank's level, here with the top's tree in front of it.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  error "no register latencies for clk"
}
set reference {}
foreach bank $banks {
  set values {}
  dict for {pin corners} [dict get $latencies clk] {
    if {[string match $bank/* [get_full_name $pin]]} {
      dict for {corner time} $corners {
        lappend values $time
      }
    }
  }
  if {[llength $values] == 0} {
    error "no registers of $bank on clk"
  }
  dict set reference $bank [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
  result reference $bank [format %.1f [dict get $reference $bank]]
}

# OUTSIDE AND FLAT
# Input, setup: the data may reach the bank by reference + max, which leaves reference + max - arrival.
# Input, hold: the data may not reach the bank before reference + min, which leaves
# arrival - (reference + min).
# Output, setup: the bank hands its data over by reference + period - 30 ps - max.
# Output, hold: the bank's hold check at the port keeps its data until reference + 8 ps - min. A
# minimum of -15 ps thus hands over 15 ps later, and the top's segment needs that much less delay.
foreach bank $banks {
  set ref [dict get $reference $bank]
  foreach {group direction ports} $groups {
    set pins [get_pins -quiet [lmap port $ports {string cat $bank/ $port}]]
    if {[llength $pins] == 0} {
      error "$bank has no pins $ports"
    }
    set outside ""
    set flat ""
    set flat_path "-"
    foreach pin $pins {
      # The net inside the bank carries the port's name, and only the bank's own cells.
      set net [get_nets -quiet [get_full_name $pin]]
      if {$net eq ""} {
        error "no net inside the bank for [get_full_name $pin]"
      }
      set leaf_direction [expr {$direction eq "in" ? "input" : "output"}]
      set leaves [lsearch -all -inline -glob \
        [lmap leaf [get_pins -quiet -of_objects $net -filter "direction == $leaf_direction"] {get_full_name $leaf}] $bank/*]
      set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
      set end [worst $ends]
      if {$end eq "" || [llength $leaves] == 0} {
        continue
      }
      set slack [end_ps [$end slack]]
      if {$flat eq "" || $slack < $flat} {
        set flat $slack
        set flat_path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      }
      set arrivals [lmap leaf $leaves {pin_arrival [get_pins $leaf] $side}]
      set arrivals [lsearch -all -inline -not -exact $arrivals ""]
      if {[llength $arrivals] == 0} {
        continue
      }
      set at [tcl::mathfunc::$side {*}$arrivals]
      set limit [dict get $limits $group $side]
      if {$direction eq "in"} {
        set value [expr {$check eq "setup" ? $ref + $limit - $at : $at - ($ref + $limit)}]
      } else {
        # The worst path through the pin: what the top leaves after the bank's hand-over time.
        set handed [expr {$check eq "setup" ? $ref + $period - $bank_setup_uncertainty - $limit
                                            : $ref + $bank_hold_uncertainty - $limit}]
        set value [expr {$check eq "setup" ? $slack + $at - $handed : $slack - $at + $handed}]
      }
      if {$outside eq "" || $value < $outside} {
        set outside $value
      }
    }
    result outside $bank $group [expr {$outside eq "" ? "-" : [format %.1f $outside]}] "-"
    result flat $bank $group [expr {$flat eq "" ? "-" : [format %.1f $flat]}] $flat_path
  }
}
puts "SESSION DONE"
