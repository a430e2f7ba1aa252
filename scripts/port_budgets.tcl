set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# THE BANK'S PORT BUDGETS
# The bank's SDC gives each crossing a budget outside the bank, counted from the
# mean clock arrival at the bank's registers (the reference): 550 ps for its
# inputs and 500 ps for its outputs, with a minimum of zero. The bank is signed
# off against those budgets alone; the top is signed off on the bank's timing
# views. This report splits each crossing at the bank's edge and sets what each
# side delivered beside its budget, in functional mode, setup at SS and hold at
# FF:
#   inside   the bank's own worst slack on its SDC (bank netlist and
#            parasitics), the same for every bank;
#   outside  the slack that the top leaves on its segment against the budget,
#            from the flat netlist of both levels, for each bank;
#   flat     the worst flat slack through the group's pins of that bank.
# The port's arrival is read at the cells on the bank's side of the edge: at the
# loads of an input and at the driver of an output. The few ps of wire inside
# the bank between the edge and those cells therefore count against the
# outside figure.
set groups {
  request  in  {req_valid req_data[*]}
  reset    in  {rst_n}
  scan_in  in  {scan_in[*]}
  response out {resp_valid resp_data[*]}
  status   out {init_done free_count[*]}
  scan_out out {scan_out[*]}
}
set budget_in 550.0
set budget_out 500.0
set bank_hold_uncertainty 8.0

# Run by tclsh, this file is the driver. It starts itself in sta once for each level and corner,
# so that no figure mixes two corners, and each session takes its settings from the environment.
if {[info commands read_liberty] eq ""} {
  # DRIVER
  set options [parse_options {
    top-netlist build/signoff/wfvbc/layout/final.v
    bank-netlist build/signoff/wfvbc_bank/layout/final.v
    top-spef build/signoff/wfvbc/parasitics/CORNER.spef
    bank-spef build/signoff/wfvbc_bank/parasitics/CORNER.spef
    top-sdc constraints/wfvbc.func.sdc
    bank-sdc constraints/wfvbc_bank.func.sdc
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

  # {level check} -> {kind bank group} -> {slack detail}
  set figures {}
  foreach level [dict get $options levels] {
    foreach {corner check} {SS setup FF hold} {
      set name "$level $corner"
      set settings [list BUDGET_LEVEL $level BUDGET_CORNER $corner BUDGET_CHECK $check BUDGET_WORK $out \
        BUDGET_BANK_NETLIST [dict get $options bank-netlist] \
        BUDGET_BANK_SPEF [for_corner [dict get $options bank-spef] $corner]]
      set needed [list [dict get $options bank-netlist] [for_corner [dict get $options bank-spef] $corner]]
      if {$level eq "flat"} {
        lappend settings BUDGET_TOP_NETLIST [dict get $options top-netlist] \
          BUDGET_TOP_SPEF [for_corner [dict get $options top-spef] $corner] BUDGET_SDC [dict get $options top-sdc]
        lappend needed [dict get $options top-netlist] [for_corner [dict get $options top-spef] $corner] \
          [dict get $options top-sdc]
      } else {
        lappend settings BUDGET_SDC [dict get $options bank-sdc]
        lappend needed [dict get $options bank-sdc]
      }
      set missing [missing_inputs $needed]
      if {[llength $missing] > 0} {
        say "FAIL  inputs $name: missing [join $missing {, }]"
        incr failures
        continue
      }
      if {[catch {run_session sta $script $settings $out/${level}_$corner.log [dict get $options timeout] \
                    [dict get $options threads]} results]} {
        say "FAIL  session $name: $results"
        incr failures
        continue
      }
      foreach result $results {
        lassign $result kind
        switch -- $kind {
          reference {
            lassign $result - bank value
            say [format "INFO  reference %s %s: mean clock arrival at the bank's registers %.1f ps" $bank $name $value]
          }
          inside - outside - flat {
            lassign $result - bank group slack detail
            dict set figures $check [list $kind $bank $group] [list $slack $detail]
          }
          default {
            say "FAIL  session $name: unparsed result '$result'"
            incr failures
          }
        }
      }
    }
  }

  # TABLE
  set table [open $out/budgets.tsv w]
  puts $table "check\tgroup\tdirection\tbudget_outside_ps\tbank\tinside_ps\toutside_ps\tflat_ps\tworst_flat_path"
  foreach check {setup hold} {
    if {![dict exists $figures $check]} {
      continue
    }
    set found [dict get $figures $check]
    foreach {group direction ports} $groups {
      set budget [expr {$check eq "hold" ? 0.0 : $direction eq "in" ? $budget_in : $budget_out}]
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
        puts $table [join [list $check $group $direction $budget $bank $inside $outside $flat $path] \t]
        say [format "INFO  %-5s %-8s %-3s budget %5.0f ps  %s  inside %7s  outside %7s  flat %7s" \
          $check $group $direction $budget $bank $inside $outside $flat]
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
# Input, setup: the budget lets the data reach the bank at reference + 550 ps.
# Input, hold: the data may not reach the bank before the reference.
# Output, setup: the bank may hand its data over at reference + period - 30 - 500 ps.
# Output, hold: the bank holds its data until the reference plus its 8 ps of hold uncertainty.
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
      if {$direction eq "in"} {
        set value [expr {$check eq "setup" ? $ref + $budget_in - $at : $at - $ref}]
      } else {
        # The worst path through the pin: what the top leaves after the bank's hand-over time.
        set handed [expr {$check eq "setup" ? $ref + $period - 30.0 - $budget_out : $ref + $bank_hold_uncertainty}]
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
