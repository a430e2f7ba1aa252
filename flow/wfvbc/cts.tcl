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
set step_parasitics none                ;# the steps below settle each one themselves
set tolerance 3.0                       ;# ps, a bank pin or the top flops' middle against its target
set max_steps 40                        ;# delay buffers on any one branch

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# BANK INSERTION
# The mean late derated arrival at the bank's flops from its own clk pin, at
# SS, from the routed bank's final clock report. A bank flop's flat
# insertion is the top's arrival at the bank's clk pin plus this.
lassign [bank_clock_report $::env(BANK_CLOCK_REPORT)] bank_low bank_high bank_mean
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

# PORT REGISTERS OFF
# The flops that take an input port straight into D, through buffers and
# inverters only, capture data timed from the reference, the register nearest
# the mean arrival, with no minimum delay. Hung on the register tree they came
# up to 54 ps after the reference at FF and took two hold cells a bit. Their
# clock pins come off here and get a small tree of their own ahead of the
# register chain below.
set early_ports {dma_wd_in*}
proc port_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV)} [$master getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[port_loads [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set match 0
  foreach pattern $early_ports {
    if {[string match $pattern [$bterm getName]]} {
      set match 1
    }
  }
  if {!$match || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach inst [port_loads [$bterm getNet] 4] {
    if {[lsearch -exact $port_registers $inst] < 0} {
      lappend port_registers $inst
    }
  }
}
if {[llength $port_registers] == 0} {
  error "no port register found on $early_ports"
}
foreach inst $port_registers {
  [$inst findITerm CLK] disconnect
}
puts "cts: [llength $port_registers] port registers taken off the clock net"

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
# clock_port (clock_steps.tcl) names the port that clocks a pin.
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
#
# The estimates here run later than the extracted wires. In release_005 the
# bank pins came out 6.6 to 20.4 ps earlier on the ECO's extraction than
# here (mean 11.9), the top flops' middle 20.9 ps and the port registers'
# 21.7 ps, which left one bank pin at 224.7 ps nominal and the earliest port
# register at 436.0, under the floors of 228 and 440 (specification, Clock
# plan by sink group). The pins are therefore aimed 12 ps above the 257 ps
# of the plan, and the top's flops and port registers, which follow the
# pins, with them. On the extracted wires the ECO stage brings a pin that
# lands outside its range back into it, and trims the top flops against the
# pins (flow/wfvbc/eco_clock.tcl).
set pin_allowance 12.0                  ;# ps, estimate over extraction
set pin_target [expr {257.0 + $pin_allowance}] ;# ps, late derated at SS

# The middle of the top's flop range, on one flop of each leaf net.
proc middle {} {
  if {![info exists ::flop_sample]} {
    set ::flop_sample [leaf_sample [lmap inst $::clk_flops {$inst findITerm CLK}]]
  }
  return [sink_middle $::flop_sample]
}

# STEPS
# Delay steps in front of the pins that pins_script gives until the value
# that measure_script gives reaches the target. A step at SS adds 20 to 35
# ps, more than the tolerance, so each step is tried as each of the step
# cells, roughly from the fastest to the slowest (SLVT, LVT, then RVT at
# each size), and keeps the one that lands
# nearest the target; where none lands nearer than no step, it is taken
# out. Returns the number of steps that stay.
set step_cells {BUFx12_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
# Each step is legalized as soon as it is placed or resized, since the
# legalizer moves it by several um where the banks' output buffers crowd
# the bank edges, and that alone moved a bank pin by 8 to 34 ps in trials.
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

proc swap_step {inst cell} {
  $inst swapMaster [[ord::get_db] findMaster $cell]
  settle
}

proc step_up {pins_script measure_script target tolerance label} {
  set count 0
  set ::delay_buffer [lindex $::step_cells 0]
  for {set step 0} {$step < $::max_steps} {incr step} {
    set before [uplevel #0 $measure_script]
    if {$before >= $target - $tolerance} {
      break
    }
    set added [add_step [uplevel #0 $pins_script] $label]
    settle
    set best ""
    set best_miss [expr {$target - $before}]
    # The cells run roughly from the fastest to the slowest, so the trials
    # stop at the first one that overshoots.
    foreach cell $::step_cells {
      swap_step $added $cell
      set after [uplevel #0 $measure_script]
      if {abs($after - $target) < $best_miss} {
        set best $cell
        set best_miss [expr {abs($after - $target)}]
        set best_after $after
      }
      if {$after >= $target} {
        break
      }
    }
    if {$best eq ""} {
      remove_step $added
      settle
      break
    }
    if {$best ne $cell} {
      swap_step $added $best
    }
    incr count
    if {$best_after >= $target - $tolerance} {
      break
    }
  }
  return $count
}

# The steps of a chain, nearest the pin first: the cells named
# clk_balance_<label>_* that drive the pin's net and each other.
proc chain_steps {pin label} {
  set steps {}
  set net [$pin getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clk_balance_${label}_* [[$driver getInst] getName]]} {
      return $steps
    }
    lappend steps [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Once no further step lands nearer, each step of the chain is tried as each
# of the other step cells, which moves the arrival by a few ps at a time.
proc trim_chain {steps measure_script target} {
  set best_miss [expr {abs([uplevel #0 $measure_script] - $target)}]
  foreach inst $steps {
    set kept [[$inst getMaster] getName]
    foreach cell $::step_cells {
      if {$cell eq $kept} {
        continue
      }
      swap_step $inst $cell
      set miss [expr {abs([uplevel #0 $measure_script] - $target)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set kept $cell
      }
    }
    if {[[$inst getMaster] getName] ne $kept} {
      swap_step $inst $kept
    }
  }
  return $best_miss
}

report_balance "after the tree"

# SLOW LEAVES
# A leaf whose own buffer and wire take far longer than its siblings' gets a
# second buffer of the same cell, and each buffer takes the half of the sinks
# nearest it. In release 1.0 one leaf under a response FIFO took 76.7 ps
# where its siblings took 16 to 20 ps, 80 ps of skew to the FIFO's gated
# flops beside it.
set split_excess 15.0                   ;# ps over the median leaf delay
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } else {
        incr other
      }
    }
    if {[llength $sinks] >= 2 && $other == 0} {
      lappend leaves [list $net [$driver getInst] $sinks]
    }
  }
  return $leaves
}

proc leaf_delay {driver sinks} {
  set start [clock_arrival [sta::find_pin [$driver getName]/A] ss]
  set latest 0.0
  foreach sink $sinks {
    set latest [expr {max($latest, [clock_arrival [sta::find_pin [[$sink getInst] getName]/CLK] ss])}]
  }
  return [expr {$latest - $start}]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [leaf_nets]
set delays {}
foreach leaf $leaves {
  lassign $leaf net driver sinks
  lappend delays [leaf_delay $driver $sinks]
}
set median [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
set split 0
foreach leaf $leaves delay $delays {
  if {$delay <= $median + $split_excess} {
    continue
  }
  lassign $leaf net driver sinks
  set xs [lmap sink $sinks {lindex [iterm_xy $sink] 0}]
  set ys [lmap sink $sinks {lindex [iterm_xy $sink] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap sink $sinks {list $sink [lindex [iterm_xy $sink] $axis]}]]
  set half [expr {[llength $ordered] / 2}]
  set moved [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
  set kept [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
  set name [$driver getName]_split
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach sink $moved {
    $sink disconnect
    $sink connect $clone_net
  }
  foreach group [list $kept $moved] inst [list $driver $clone] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [iterm_xy $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  puts [format "cts: leaf %s took %.1f ps against a median of %.1f, split into %d and %d sinks" \
    [$net getName] $delay $median [llength $kept] [llength $moved]]
  incr split
}
if {$split > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $split slow leaves split"
report_balance "slow leaves split"

# ROOT
# The register tree gets one root buffer of its own, which takes the tree's
# load off the port's net and so speeds up the bank trunks. Steps of the
# root chain later go in ahead of it, so that the nets below keep their
# drivers and the balance made there.
if {[llength $root_loads] == 0} {
  error "the tree leaves no load on the clk port's net"
}
set delay_buffer $root_buffer
set root_step [add_step $root_loads registers]
set delay_buffer [lindex $step_cells 0]
set register_net [[$root_step findITerm Y] getNet]

# The root buffer stands beside the port. With the foot filled evenly the
# builder put its own root in the middle of the spine, 141 um up, and a root
# buffer placed there left that wire on the port's net, which made the bank
# trunks 80 ps late and every sink with them.
$root_step setLocation [expr {round($port_x * $dbu)}] [expr {round(($port_y + 3.0) * $dbu)}]
$root_step setPlacementStatus PLACED
settle

proc chain_head {} {
  set inst $::root_step
  while {1} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match clk_balance_registers_* [[$driver getInst] getName]]} {
      return $inst
    }
    set inst [$driver getInst]
  }
}

# BRANCHES
# The builder's tree for the top's flops is an H-tree of buffers from the
# middle of the spine, with a second tree behind the clock gates. Its
# branch points do not sit among their sinks: in top_002 one branch drove
# 110 um of wire from the middle of the spine down to 135 flops at its foot,
# which arrived 40 ps after the rest and set the flat window, the port skew
# and the hold misses. Branches are balanced here from the leaves up: at
# each net of the tree, every branch whose sinks' middle arrival is early of
# the latest sibling's gets delay steps at its input until it lands within
# the tolerance.
set branch_tolerance 4.0                ;# ps, a branch's middle against the latest sibling's

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A load of a clock net is a branch if its cell drives more of the tree: a
# buffer, an inverter or a clock gate.
proc is_branch {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
    return 0
  }
  set output [output_iterm [$iterm getInst]]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The sink pins below a load: itself if a register's clock pin, else every
# sink of the net that its cell drives. The builder's dummy loads (clkload*,
# inverters with open outputs) hang on the upper nets; counted as sinks they
# made branches look 35 ps early in trials.
proc sinks_below {iterm} {
  if {![is_branch $iterm]} {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      return [list $iterm]
    }
    return {}
  }
  set sinks {}
  foreach load [clock_loads [[output_iterm [$iterm getInst]] getNet]] {
    lappend sinks {*}[sinks_below $load]
  }
  return $sinks
}

# The middle of the sinks' arrivals, between the earliest and the latest.
proc sink_middle {sinks} {
  set arrivals {}
  foreach sink $sinks {
    lappend arrivals [clock_arrival [sta::find_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]] ss]
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# One sink for each leaf net stands for it: a leaf's sinks lie within 2 ps
# of each other, and measuring every flop made each step slow.
proc leaf_sample {sinks} {
  set nets {}
  set sample {}
  foreach sink $sinks {
    set net [$sink getNet]
    if {![dict exists $nets $net]} {
      dict set nets $net 1
      lappend sample $sink
    }
  }
  return $sample
}

proc balance_net {net} {
  set branches {}
  set direct {}
  foreach load [clock_loads $net] {
    if {[is_branch $load]} {
      balance_net [[output_iterm [$load getInst]] getNet]
      lappend branches $load
    } elseif {[[[$load getInst] getMaster] isSequential]} {
      lappend direct $load
    }
  }
  if {[llength $branches] == 0 || ([llength $branches] == 1 && [llength $direct] == 0)} {
    return
  }
  # Flops hung on the net itself take no step; they count towards the target.
  set target -1e9
  if {[llength $direct] > 0} {
    set target [sink_middle [leaf_sample $direct]]
  }
  set sinks {}
  foreach load $branches {
    set below [leaf_sample [sinks_below $load]]
    if {[llength $below] == 0} {
      continue
    }
    dict set sinks $load $below
    set target [expr {max($target, [sink_middle $below])}]
  }
  # A step on one branch moves its siblings by a few ps, so a second pass
  # takes up what the first left.
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach load [dict keys $sinks] {
      incr ::branch_steps [step_up [list list $load] [list sink_middle [dict get $sinks $load]] \
        $target $::branch_tolerance branch]
    }
  }
}

set branch_steps 0
balance_net $register_net
detailed_placement
estimate_parasitics -placement
puts "cts: $branch_steps delay steps at the branches of the top's tree"
report_balance "branches balanced"

# BANK PINS
foreach bank $banks {
  set pin_target [expr {max($pin_target, [bank_arrival $bank])}]
}
puts [format "cts: bank pins aimed at %.1f ps" $pin_target]
foreach bank $banks {
  set label [string map {/ _} [$bank getName]]
  set pin [$bank findITerm clk]
  step_up [list list $pin] [list bank_arrival $bank] $pin_target $tolerance $label
  set miss [trim_chain [chain_steps $pin $label] [list bank_arrival $bank] $pin_target]
  puts [format "cts: %s clock pin %.1f ps from its target after trimming" [$bank getName] $miss]
}
report_balance "bank pins delayed"

# ROOT CHAIN
set pins 0.0
foreach bank $banks {
  set pins [expr {$pins + [bank_arrival $bank]}]
}
set target [expr {$pins / [llength $banks] + $bank_middle}]
puts [format "cts: top flop range centred on %.1f ps" $target]
set chain [step_up {list [[chain_head] findITerm A]} middle $target $tolerance registers]
set miss [trim_chain [chain_steps [$root_step findITerm A] registers] middle $target]
puts [format "cts: %d steps in the register chain, %.1f ps from its target after trimming" $chain $miss]
detailed_placement
estimate_parasitics -placement
set top_mean [report_balance "balanced"]

# PORT REGISTER TREE
# Leaves of at most port_leaf_size flops, by halving the set across its
# longer side, each level driving at most port_fanout buffers, from the clk
# port's net. A chain of steps ahead of its root then brings the middle of the
# port registers to port_advance ahead of the top flops' middle, within the
# port-skew bar of 55.6 ps and the window across both levels.
set port_leaf_size 24
set port_fanout 8
set port_advance 40.0                   ;# ps, late derated at SS

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halve {insts size} {
  if {[llength $insts] <= $size} {
    return [list $insts]
  }
  set xs [lmap inst $insts {lindex [inst_xy $inst] 0}]
  set ys [lmap inst $insts {lindex [inst_xy $inst] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [inst_xy $inst] $axis]}]] {lindex $entry 0}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [halve [lrange $ordered 0 [expr {$half - 1}]] $size] [halve [lrange $ordered $half end] $size]]
}

proc port_buffer_for {loads pin_name level index} {
  set block [ord::get_db_block]
  set name clk_port_regs_${level}_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::root_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [inst_xy $load] x y
    incr sum_x $x
    incr sum_y $y
    [$load findITerm $pin_name] connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set level 0
set loads $port_registers
set pin_name CLK
set size $port_leaf_size
while {1} {
  set groups [halve $loads $size]
  set buffers {}
  set index 0
  foreach group $groups {
    lappend buffers [port_buffer_for $group $pin_name $level $index]
    incr index
  }
  set loads $buffers
  set pin_name A
  set size $port_fanout
  incr level
  if {[llength $buffers] == 1} {
    break
  }
}
set port_root [lindex $loads 0]
global_connect
puts "cts: port register tree of $level levels under [$port_root getName]"

proc port_middle {} {
  if {![info exists ::port_sample]} {
    set ::port_sample [leaf_sample [lmap inst $::port_registers {$inst findITerm CLK}]]
  }
  return [sink_middle $::port_sample]
}
set port_target [expr {[middle] - $port_advance}]

# The tree's root taps the register chain as late as lets it land at or
# before its target, from the register tree's own root net up to the port,
# so that it shares as much of the clock path with the top's flops as it can.
set taps [list $register_net]
foreach step [chain_steps [$root_step findITerm A] registers] {
  lappend taps [[$step findITerm Y] getNet]
}
lappend taps [[[chain_head] findITerm A] getNet]
set tapped ""
foreach tap $taps {
  [$port_root findITerm A] connect $tap
  settle
  set arrival [port_middle]
  if {$arrival <= $port_target + $tolerance} {
    set tapped $tap
    break
  }
  [$port_root findITerm A] disconnect
}
if {$tapped eq ""} {
  error [format "the port register tree lands at %.1f ps even on the port's net, after its target of %.1f" $arrival $port_target]
}
puts [format "cts: port register tree on %s, %.1f ps against a target of %.1f" [$tapped getName] $arrival $port_target]
set port_steps [step_up [list list [$port_root findITerm A]] port_middle $port_target $tolerance port_registers]
set miss [trim_chain [chain_steps [$port_root findITerm A] port_registers] port_middle $port_target]
puts [format "cts: port registers centred on %.1f ps against %.1f, %d steps, %.1f ps from the target after trimming" \
  [port_middle] $port_target $port_steps $miss]

# FIXED IN PLACE
# Every buffer and inverter that drives a clock net stays where the balance
# left it. In top_003 hold repair and the repair at global route crowded the
# bank edges, the legalizer moved u_bank1's four delay steps by up to 16 um
# apart, and its clock pin came 69 ps later at sign-off than here. FIRM
# cells are not moved by later legalization.
set fixed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[[$output getNet] getSigType] eq "CLOCK" || [string match clk_balance_* $name] \
      || [string match clk_trunk_* $name] || [string match clkbuf_* $name] || [string match delaybuf_* $name]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "cts: $fixed clock buffers fixed in place"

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
lassign [summary [lmap inst $port_registers {clock_arrival [sta::find_pin [$inst getName]/CLK] ss}]] low mean high
puts $out [format "%-40s %8.1f %8.1f %8.1f" "port registers" $low $mean $high]
set flat_low [expr {min($flat_low, $low)}]
set flat_high [expr {max($flat_high, $high)}]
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
