# CLOCK TRIM ON EXTRACTED WIRES (the top's hook of the ECO stage)
#
# The tree step balances on placement estimates. In release_002 the routed
# and extracted top came out with its flops' middle 14.3 ps before the
# middle of the banks' sinks, and with its port registers (pass-through
# stage 1) at 423.9 ps nominal, under their budget of 440 to 480 ps
# (specification, Clock plan by sink group). That is trimmed here, on the
# extracted wires, by swapping the threshold voltage of the delay steps
# that stand ahead of the register tree and of the port registers' tree. A swap keeps the cell's size and footprint, so every wire stays as
# routed.
#
# Sourced by flow/common/eco.tcl once the extracted parasitics are read and
# an incremental global route is open; it sources clock_steps.tcl itself.
# Every arrival is late and derated at SS, as the clock targets are.

source $::env(FLOW_DIR)/common/clock_steps.tcl

set clock_trim_tolerance 2.0            ;# ps, a middle against its target
set clock_trim_advance 35.0             ;# ps, port registers ahead of the top flops' middle
# The port registers' budget starts at 440 ps nominal (specification,
# Clocking), which the late derate of 5% puts at 462 ps; their earliest
# flop is kept 3 ps above that.
set clock_trim_port_floor [expr {440.0 * 1.05 + 3.0}]
set clock_trim_report $::env(REPORT_DIR)/5_3_eco_clock.rpt

# The banks' sink range from their own clock pin, from the routed bank's
# final clock report, as the tree step reads it.
lassign [bank_clock_report $::env(BANK_CLOCK_REPORT)] trim_bank_low trim_bank_high trim_bank_mean
set trim_bank_middle [expr {($trim_bank_low + $trim_bank_high) / 2}]

# Sinks: the top's flops on clk, split into the port registers (on the
# leaves of their own tree, clk_port_regs_*) and the rest, one flop a leaf
# net standing for its leaf.
set trim_banks {}
set trim_flop_leaves {}
set trim_port_leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "wfvbc_bank"} {
    lappend trim_banks $inst
    continue
  }
  if {![string match SDF* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[clock_port $clock_pin] ne "clk"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match clk_port_regs_* [[$driver getInst] getName]]} {
    dict set trim_port_leaves [$net getName] $clock_pin
  } else {
    dict set trim_flop_leaves [$net getName] $clock_pin
  }
}
if {[llength $trim_banks] == 0 || [dict size $trim_flop_leaves] == 0 || [dict size $trim_port_leaves] == 0} {
  error "clock trim: found [llength $trim_banks] banks, [dict size $trim_flop_leaves] flop leaves and\
    [dict size $trim_port_leaves] port register leaves"
}

# {earliest latest} over one flop a leaf.
proc trim_range {leaves} {
  set arrivals {}
  foreach clock_pin [dict values $leaves] {
    lappend arrivals [clock_arrival [sta::find_pin [[$clock_pin getInst] getName]/CLK] ss]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc trim_middle {leaves} {
  lassign [trim_range $leaves] low high
  return [expr {($low + $high) / 2}]
}
proc trim_flops {} {
  return [trim_middle $::trim_flop_leaves]
}
proc trim_ports {} {
  return [trim_middle $::trim_port_leaves]
}
proc trim_bank_pins {} {
  set sum 0.0
  foreach bank $::trim_banks {
    set sum [expr {$sum + [clock_arrival [sta::find_pin [$bank getName]/clk] ss]}]
  }
  return [expr {$sum / [llength $::trim_banks]}]
}

# The steps of a chain, named clk_balance_<label>_*, in database order: each
# is tried as each threshold-voltage flavour of its own size, and keeps the
# one that brings the measure nearest the target. Where a minimum is given,
# a measure under it counts as a miss of its own: any flavour that reaches
# the minimum beats one that does not, and of two that do not, the later.
proc trim_score {value target minimum} {
  if {$value < $minimum} {
    return [expr {1e6 + $minimum - $value}]
  }
  return [expr {abs($value - $target)}]
}
proc trim_flavours {label measure target {minimum -1e9}} {
  set steps {}
  foreach inst [$::block getInsts] {
    if {[string match clk_balance_${label}_* [$inst getName]]} {
      lappend steps $inst
    }
  }
  if {[llength $steps] == 0} {
    error "clock trim: no clk_balance_${label}_* step"
  }
  set swaps 0
  set miss [trim_score [$measure] $target $minimum]
  foreach inst $steps {
    if {$miss <= $::clock_trim_tolerance} {
      break
    }
    set kept [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $kept -> stem -]} {
      continue
    }
    foreach flavour {SL L R} {
      set cell $stem$flavour
      if {$cell eq [[$inst getMaster] getName]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set trial [trim_score [$measure] $target $minimum]
      if {$trial < $miss} {
        set miss $trial
        set kept $cell
      }
    }
    if {[[$inst getMaster] getName] ne $kept} {
      $inst swapMaster [[ord::get_db] findMaster $kept]
    }
    if {[dict get $::original [$inst getName]] ne $kept} {
      incr swaps
    }
  }
  return [list $swaps [$measure]]
}

# The banks' clock pins have a range of their own, 228 to 250 ps nominal
# (specification, Clock plan by sink group), 239.4 to 262.5 ps late
# derated. A pin outside it, with 3 ps kept from each end, has the steps of
# its own chain (clk_balance_u_bankN_*) trimmed towards the nearer end; a pin
# inside it keeps its steps. This comes first, since the top flops' target
# follows the pins.
set clock_trim_pin_low [expr {228.0 * 1.05 + 3.0}]
set clock_trim_pin_high [expr {250.0 * 1.05 - 3.0}]
proc trim_pin_of {bank} {
  return [clock_arrival [sta::find_pin [$bank getName]/clk] ss]
}
set pin_lines {}
set pin_swaps 0
foreach bank $trim_banks {
  set label [string map {/ _} [$bank getName]]
  set before [trim_pin_of $bank]
  set target [expr {min(max($before, $clock_trim_pin_low), $clock_trim_pin_high)}]
  set after $before
  set swaps 0
  if {$target != $before} {
    proc trim_pin_$label {} [list trim_pin_of $bank]
    lassign [trim_flavours $label trim_pin_$label $target $clock_trim_pin_low] swaps after
    incr pin_swaps $swaps
  }
  lappend pin_lines [format "%-36s %8.1f %8.1f %8.1f %6d" "[$bank getName] clock pin" $before $after $target $swaps]
}

set trim_out [open $clock_trim_report w]
set pins [trim_bank_pins]
set flop_target [expr {$pins + $trim_bank_middle}]
set flops_before [trim_flops]
set ports_before [trim_ports]
puts $trim_out "clock trim on extracted wires, ps, late derated at SS, middles on one flop a leaf net"
puts $trim_out [format "bank clock pins, mean                 %7.1f" $pins]
puts $trim_out [format "bank sinks from the pin, middle       %7.1f" $trim_bank_middle]
puts $trim_out [format "top flops' target (pins + middle)     %7.1f" $flop_target]

# The register chain moves the top's flops and the port registers together,
# the port registers' own chain only them.
lassign [trim_flavours registers trim_flops $flop_target] register_swaps flops_after
lassign [trim_range $trim_port_leaves] port_low port_high
set port_minimum [expr {$clock_trim_port_floor + ($port_high - $port_low) / 2}]
set port_target [expr {max($flops_after - $clock_trim_advance, $port_minimum)}]
lassign [trim_flavours port_registers trim_ports $port_target $port_minimum] port_swaps ports_after

puts $trim_out [format "%-36s %8s %8s %8s %6s" group before after target swaps]
foreach line $pin_lines {
  puts $trim_out $line
}
puts $trim_out [format "%-36s %8.1f %8.1f %8.1f %6d" "top flops, middle" $flops_before $flops_after $flop_target $register_swaps]
puts $trim_out [format "%-36s %8.1f %8.1f %8.1f %6d" "port registers, middle" $ports_before $ports_after $port_target $port_swaps]
lassign [trim_range $trim_flop_leaves] flop_low flop_high
lassign [trim_range $trim_port_leaves] port_low port_high
puts $trim_out [format "top flops, earliest to latest          %7.1f to %.1f" $flop_low $flop_high]
puts $trim_out [format "port registers, earliest to latest     %7.1f to %.1f (floor %.1f)" $port_low $port_high $clock_trim_port_floor]
foreach bank $trim_banks {
  puts $trim_out [format "%-36s %8.1f" "[$bank getName] clock pin" [clock_arrival [sta::find_pin [$bank getName]/clk] ss]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_balance_registers_* $name] || [string match clk_balance_port_registers_* $name] ||
      ([string match clk_balance_u_bank*_* $name] && [dict get $original $name] ne [[$inst getMaster] getName])} {
    puts $trim_out [format "%-36s %s -> %s" $name [dict get $original $name] [[$inst getMaster] getName]]
  }
}
close $trim_out
puts [format "eco: clock trim, top flops %.1f -> %.1f (target %.1f), port registers %.1f -> %.1f (target %.1f), %d swaps" \
  $flops_before $flops_after $flop_target $ports_before $ports_after $port_target [expr {$pin_swaps + $register_swaps + $port_swaps}]]
