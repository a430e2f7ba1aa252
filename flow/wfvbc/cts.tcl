source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clock_steps.tcl
open_stage_db
read_corner_libraries ss
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# SETTINGS
# Clock wires are estimated on M5, where the tree is routed, as in the bank.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12_ASAP7_75t_SL}
set root_buffer BUFx12_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_L      ;# one step of a balancing chain
set step_parasitics placement
set tolerance 6.0                       ;# ps, flat bank flop mean against the top's flop mean
set max_steps 40                        ;# delay buffers on any one branch

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# BANK INSERTION
# The mean late derated arrival at the bank's flops from its own clk pin, at
# SS, from the routed bank's final clock report. A bank flop's flat
# insertion is the top's arrival at the bank's clk pin plus this.
set bank_report $::env(BANK_CLOCK_REPORT)
set bank_mean ""
set in_ss 0
set stream [open $bank_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^corner (\S+),} $line -> corner]} {
    set in_ss [expr {$corner eq "ss"}]
  } elseif {$in_ss && [regexp {^flops\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)} $line -> low mean high count]} {
    set bank_mean $mean
    set bank_low $low
    set bank_high $high
    break
  }
}
close $stream
if {$bank_mean eq ""} {
  error "no SS flop line in $bank_report"
}
puts [format "cts: bank flops %.1f / %.1f / %.1f ps from the bank's clk pin" $bank_low $bank_mean $bank_high]

# BANK CLOCK PINS OFF
# The builder would put the banks on a macro tree of their own and, left to
# balance the banks' Liberty insertion, spread 710 delay buffers over the
# register tree's leaves. The banks' clock pins are taken off here and given
# trunks of their own from the port below.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wfvbc_bank"} {
    lappend banks $inst
    [$inst findITerm clk] disconnect
  }
}
if {[llength $banks] != 4} {
  error "expected 4 banks, found [llength $banks]"
}

# TREE
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -sink_clustering_enable \
  -balance_levels -repair_clock_nets
set port_net [[$block findBTerm clk] getNet]
set root_loads [$port_net getITerms]

# BANK TRUNKS
# Each bank gets a chain of tree buffers from the port to its clock pin, up
# the spine and across to the pin, one buffer every trunk_step of the way.
set trunk_step 60.0                     ;# um between trunk buffers
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2 / double($dbu)}]
foreach bank $banks {
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]
  set rise [expr {abs($pin_y - $port_y)}]
  set across [expr {abs($pin_x - $port_x)}]
  set length [expr {$rise + $across}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  set label [string map {/ _} [$bank getName]]
  set net $port_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * ($index - 0.5) / $count}]
    if {$along <= $rise} {
      set x $port_x
      set y [expr {$port_y + ($pin_y > $port_y ? $along : -$along)}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($along - $rise)}]
      set y $pin_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clk_trunk_${label}_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_trunk_${label}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  puts [format "cts: %s trunk of %d buffers over %.1f um" [$bank getName] $count $length]
}
global_connect
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# CLOCK DOMAINS
# Port that clocks a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set clk_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [clock_port [$inst findITerm CLK]] eq "clk"} {
    lappend clk_flops $inst
  }
}
if {[llength $clk_flops] == 0} {
  error "no scan flop traced to the clk port"
}

proc flop_mean {} {
  set arrivals {}
  foreach inst $::clk_flops {
    lappend arrivals [clock_arrival [sta::find_pin [$inst getName]/CLK] ss]
  }
  return [summary $arrivals]
}

proc bank_arrival {inst} {
  return [clock_arrival [sta::find_pin [$inst getName]/clk] ss]
}

proc report_balance {label} {
  lassign [flop_mean] low mean high
  set line [format "cts: %s: top flops %.1f / %.1f / %.1f ps" $label $low $mean $high]
  foreach bank $::banks {
    set arrival [bank_arrival $bank]
    append line [format ", %s %.1f (flat %.1f)" [$bank getName] $arrival [expr {$arrival + $::bank_mean}]]
  }
  puts $line
  return $mean
}

# BALANCE
# The specification (section Clocking) gives the top about 245 ps to the
# banks' clock pins and its own flops 470 to 555 ps, so that they land with
# the banks' flops. Here both are judged late and derated at SS: 257 ps at
# the pins (245 ps with the 5% late derate). Each bank's trunk first gets
# delay buffers at its clk pin up to that arrival. The register tree then
# gets a chain at its root buffer's input until the top's flop mean meets
# the banks' flat flop mean. One buffer goes in at a time, and each chain
# stops at the step that lands closest.
set pin_target 257.0                    ;# ps, late derated at SS

set top_mean [report_balance "after the tree"]

proc register_root {} {
  # The loads that the builder left on the port's net, beside the bank
  # trunks, are the roots of the flops' tree.
  if {[llength $::root_loads] == 0} {
    error "the tree leaves no load on the clk port's net"
  }
  return $::root_loads
}

# SUBTREES
# The builder leaves the clock gates and the free flops on two subtrees from
# the port, and the free flops came about 50 ps after the gated ones. The
# earlier subtree gets delay buffers at its root until their flop means meet.
proc subtree_root {iterm} {
  # The load on the port's net that a clock pin descends from.
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set input [$cell findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    if {[$input getNet] eq $::port_net} {
      return $input
    }
    set net [$input getNet]
  }
  return ""
}

set subtree_of {}
foreach inst $clk_flops {
  dict lappend subtree_of [subtree_root [$inst findITerm CLK]] $inst
}

proc subtree_means {} {
  set means {}
  dict for {root members} $::subtree_of {
    set arrivals [lmap inst $members {clock_arrival [sta::find_pin [$inst getName]/CLK] ss}]
    dict set means $root [lindex [summary $arrivals] 1]
  }
  return $means
}

set means [subtree_means]
dict for {root mean} $means {
  puts [format "cts: subtree under %s: %d flops, mean %.1f ps" [[$root getInst] getName] \
    [llength [dict get $subtree_of $root]] $mean]
}
if {[dict size $means] == 2} {
  lassign [dict keys $means] first second
  if {[dict get $means $first] > [dict get $means $second]} {
    lassign [list $second $first] first second
  }
  for {set step 0} {$step < $max_steps} {incr step} {
    set early [dict get $means $first]
    set late [dict get $means $second]
    if {$early > $late - $tolerance} {
      break
    }
    set added [add_step [list $first] subtree]
    set means [subtree_means]
    set after [dict get $means $first]
    if {$after > $late && ($after - $late) > ($late - $early)} {
      remove_step $added
      set means [subtree_means]
      break
    }
  }
  dict for {root mean} $means {
    puts [format "cts: subtree under %s: flop mean %.1f ps after balancing" [[$root getInst] getName] $mean]
  }
}

# The register chain goes in first, since its first buffer takes the tree's
# load off the port's net and so speeds up the bank trunks.
proc register_steps {target} {
  set root [register_root]
  for {set step 0} {$step < $::max_steps} {incr step} {
    set before [lindex [flop_mean] 1]
    if {$before > $target - $::tolerance} {
      break
    }
    set added [add_step $root registers]
    lappend ::register_chain $added
    set after [lindex [flop_mean] 1]
    if {$after > $target && ($after - $target) > ($target - $before)} {
      remove_step $added
      set ::register_chain [lrange $::register_chain 0 end-1]
      break
    }
  }
}

set register_chain {}
register_steps [expr {$pin_target + $bank_mean}]
set top_mean [report_balance "registers delayed"]

foreach bank $banks {
  set pin [$bank findITerm clk]
  set label [string map {/ _} [$bank getName]]
  for {set step 0} {$step < $max_steps} {incr step} {
    set before [bank_arrival $bank]
    if {$before > $pin_target - $tolerance} {
      break
    }
    set added [add_step $pin $label]
    set after [bank_arrival $bank]
    if {$after > $pin_target && ($after - $pin_target) > ($pin_target - $before)} {
      remove_step $added
      break
    }
  }
}
set top_mean [report_balance "bank pins delayed"]

# The register chain is then trimmed to the banks' flat flop mean.
set bank_flat 0.0
foreach bank $banks {
  set bank_flat [expr {$bank_flat + [bank_arrival $bank] + $bank_mean}]
}
set bank_flat [expr {$bank_flat / [llength $banks]}]
puts [format "cts: banks' flat flop mean %.1f ps" $bank_flat]
register_steps $bank_flat
while {[llength $register_chain] > 0} {
  set before [lindex [flop_mean] 1]
  if {$before < $bank_flat + $tolerance} {
    break
  }
  remove_step [lindex $register_chain end]
  set register_chain [lrange $register_chain 0 end-1]
  set after [lindex [flop_mean] 1]
  if {$after < $bank_flat && ($bank_flat - $after) > ($before - $bank_flat)} {
    lappend register_chain [add_step [register_root] registers]
    break
  }
}
detailed_placement
estimate_parasitics -placement
set top_mean [report_balance "balanced"]

# REPORTS
set clock_report $reports/4_1_cts_clock.rpt
file delete $clock_report
set out [open $clock_report w]
lassign [flop_mean] low mean high
puts $out "corner ss, late derated, ps from the clk port; bank flops from the bank's own report"
puts $out [format "%-40s %8s %8s %8s" sinks min mean max]
puts $out [format "%-40s %8.1f %8.1f %8.1f" "top flops on clk" $low $mean $high]
set flat_low $low
set flat_high $high
foreach bank $banks {
  set arrival [bank_arrival $bank]
  puts $out [format "%-40s %8.1f %8.1f %8.1f   clk pin %.1f" "[$bank getName] flops" \
    [expr {$arrival + $bank_low}] [expr {$arrival + $bank_mean}] [expr {$arrival + $bank_high}] $arrival]
  set flat_low [expr {min($flat_low, $arrival + $bank_low)}]
  set flat_high [expr {max($flat_high, $arrival + $bank_high)}]
}
puts $out [format "%-40s %8.1f %8.1f   window %.1f" "all clk flops" $flat_low $flat_high [expr {$flat_high - $flat_low}]]
close $out
utl::redirectFileAppendBegin $clock_report
report_clock_skew
utl::redirectFileEnd
set timing $reports/4_1_cts_timing.rpt
report_wns > $timing
report_tns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_stage_db
