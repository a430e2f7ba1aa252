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
  } elseif {$in_ss && [regexp {^SRAM clock pins\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)} $line -> low mean high count]} {
    set sram_low $low
    set sram_high $high
    break
  }
}
close $stream
if {$bank_mean eq "" || ![info exists sram_low]} {
  error "no SS flop and SRAM lines in $bank_report"
}
set bank_low [expr {min($bank_low, $sram_low)}]
set bank_high [expr {max($bank_high, $sram_high)}]
set bank_middle [expr {($bank_low + $bank_high) / 2}]
puts [format "cts: bank sinks %.1f to %.1f ps from the bank's clk pin, flop mean %.1f" $bank_low $bank_high $bank_mean]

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
    set net [odb::dbNet_create $block clk_trunk_${label}_${index}_net]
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
# banks' clock pins, 257 ps late and derated, and the top's flops land among
# the banks' sinks. The upper banks' trunks are longer than that allows, so
# every bank pin is brought to the target or to the latest trunk, whichever
# is later. The register tree then gets a chain at its root until the middle
# of the top's flop range meets the middle of the banks' sink range, which
# keeps the window across both levels smallest. Each step is one buffer,
# and each chain stops at the step that lands closest.
set pin_target 257.0                    ;# ps, late derated at SS

proc middle {} {
  lassign [flop_mean] low mean high
  return [expr {($low + $high) / 2}]
}

proc register_root {} {
  # The loads that the builder left on the port's net, beside the bank
  # trunks, are the roots of the flops' tree.
  if {[llength $::root_loads] == 0} {
    error "the tree leaves no load on the clk port's net"
  }
  return $::root_loads
}

report_balance "after the tree"
set register_chain {}

# The register chain starts with one buffer, which takes the tree's load off
# the port's net and so speeds up the bank trunks.
lappend register_chain [add_step [register_root] registers]
foreach bank $banks {
  set pin_target [expr {max($pin_target, [bank_arrival $bank])}]
}
puts [format "cts: bank pins aimed at %.1f ps" $pin_target]

foreach bank $banks {
  set pin [$bank findITerm clk]
  set label [string map {/ _} [$bank getName]]
  for {set step 0} {$step < $max_steps} {incr step} {
    set before [bank_arrival $bank]
    if {$before > $pin_target - $tolerance} {
      break
    }
    set added [add_step [list $pin] $label]
    set after [bank_arrival $bank]
    if {$after > $pin_target && ($after - $pin_target) > ($pin_target - $before)} {
      remove_step $added
      break
    }
  }
}
report_balance "bank pins delayed"

set pins 0.0
foreach bank $banks {
  set pins [expr {$pins + [bank_arrival $bank]}]
}
set target [expr {$pins / [llength $banks] + $bank_middle}]
puts [format "cts: top flop range centred on %.1f ps" $target]
for {set step 0} {$step < $max_steps} {incr step} {
  set before [middle]
  if {$before > $target - $tolerance} {
    break
  }
  set added [add_step [register_root] registers]
  lappend register_chain $added
  set after [middle]
  if {$after > $target && ($after - $target) > ($target - $before)} {
    remove_step $added
    set register_chain [lrange $register_chain 0 end-1]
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
  puts $out [format "%-40s %8.1f %8.1f %8.1f   clk pin %.1f" "[$bank getName] sinks" \
    [expr {$arrival + $bank_low}] [expr {$arrival + $bank_mean}] [expr {$arrival + $bank_high}] $arrival]
  set flat_low [expr {min($flat_low, $arrival + $bank_low)}]
  set flat_high [expr {max($flat_high, $arrival + $bank_high)}]
}
puts $out [format "%-40s %8.1f %8.1f   window %.1f" "all clk sinks" $flat_low $flat_high [expr {$flat_high - $flat_low}]]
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
