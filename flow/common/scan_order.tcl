source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
open_stage_db
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# SCAN ORDER AGAINST THE TREE
# The chains were stitched by position before the tree existed
# (scan_stitch.tcl), so a chain stepped between subtrees of different arrival
# and hold repair paid for each step up. Each chain keeps its members, its
# ports and its length here, and its flops are put in a new order: the flops
# of one leaf net together, and the leaves from the latest clock arrival to
# the earliest, so that a step between leaves goes to an earlier clock. Leaves
# whose arrivals lie within step_tolerance of the latest one left form a tier,
# and a tier's leaves are walked by position, nearest first, since a step up
# by less than the tolerance is covered by the flop's clock-to-output. A
# synchronizer's first stage stays right ahead of its second stage.

# SETTINGS
set corner ff                           ;# hold is judged at FF
set step_tolerance 5.0                  ;# ps, largest step up to a later leaf
set first_stage_patterns {*_sync/meta* *_sync.meta*}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# The SI pins and the ports that a net reaches, through buffers that serve
# only the scan path.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend found [list block $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

# CHAINS
# Each chain is read from the netlist, from scan_in[k] along SI and QN to
# scan_out[k]. A chain whose scan_in reaches a partition's pin is the
# partition's and is left alone.
set chains {}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set own 1
  while {1} {
    set loads [scan_loads $net]
    set flops [lmap entry $loads {expr {[lindex $entry 0] eq "flop" ? [lindex $entry 1] : [continue]}}]
    set ports [lmap entry $loads {expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [continue]}}]
    set blocks [lmap entry $loads {expr {[lindex $entry 0] eq "block" ? [lindex $entry 1] : [continue]}}]
    if {[llength $members] == 0 && [llength $flops] == 0 && [llength $blocks] > 0} {
      set own 0
      break
    }
    if {"scan_out\[$chain\]" in $ports} {
      if {[llength $flops] > 0} {
        error "chain $chain reaches scan_out\[$chain\] and a further SI on one net"
      }
      break
    }
    if {[llength $flops] != 1} {
      error "chain $chain: net [$net getName] reaches [llength $flops] SI pins after [llength $members] flops"
    }
    set inst [lindex $flops 0]
    lappend members $inst
    if {[llength $members] > 100000} {
      error "chain $chain does not end"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: [$inst getName] has no QN net"
    }
  }
  if {$own} {
    dict set chains $chain $members
  }
}
if {[dict size $chains] == 0} {
  error "no chain is stitched at this level"
}
set stitched 0
dict for {chain members} $chains {
  incr stitched [llength $members]
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr all_flops
  }
}
if {$stitched != $all_flops} {
  error "the chains hold $stitched of $all_flops scan flops"
}
puts "scan_order: [dict size $chains] chains, $stitched flops"

# ARRIVALS AND LEAVES
# The latest arrival at the corner, one figure a flop, and the net that
# drives its clock pin.
estimate_parasitics -placement
set arrival {}
set leaf_of {}
dict for {chain members} $chains {
  foreach inst $members {
    set pin [sta::find_pin [$inst getName]/CLK]
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      error "no clock arrival at [$inst getName]/CLK"
    }
    dict set arrival $inst $time
    dict set leaf_of $inst [[$inst findITerm CLK] getNet]
  }
}

# Steps up to a later clock, by more than the tolerance, and the wire of a
# chain in its order, for the before and after table.
proc chain_figures {members} {
  set up 0
  set worst 0.0
  set length 0.0
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      set rise [expr {[dict get $::arrival $inst] - [dict get $::arrival $previous]}]
      if {$rise > $::step_tolerance} {
        incr up
      }
      set worst [expr {max($worst, $rise)}]
      set length [expr {$length + [distance $previous $inst]}]
    }
    set previous $inst
  }
  return [list $up $worst $length]
}

# SYNCHRONIZER FIRST STAGES
# A first stage is stitched right ahead of the flop that it feeds, and moves
# with it.
proc first_stage {inst} {
  foreach pattern $::first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# ORDER
# Nearest-first walk over items {inst x y}, from a start point.
proc walk {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_d ""
    set index 0
    foreach item $items {
      set d [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_d eq "" || $d < $best_d} {
        set best $index
        set best_d $d
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

proc port_xy {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The unit nearest a point, taken out of the list.
proc take_nearest {units_name x y} {
  upvar $units_name units
  set best 0
  set best_d ""
  set index 0
  foreach unit $units {
    lassign [centre [lindex $unit end]] ux uy
    set d [expr {abs($ux - $x) + abs($uy - $y)}]
    if {$best_d eq "" || $d < $best_d} {
      set best $index
      set best_d $d
    }
    incr index
  }
  set unit [lindex $units $best]
  set units [lreplace $units $best $best]
  return $unit
}

proc order_chain {members start end} {
  # Units: a flop, or a first stage with the flop that it feeds.
  set units {}
  set pending ""
  foreach inst $members {
    if {[first_stage $inst]} {
      if {$pending ne ""} {
        error "[$pending getName] and [$inst getName] are first stages in a row"
      }
      set pending $inst
      continue
    }
    if {$pending ne ""} {
      lappend units [list $pending $inst]
      set pending ""
    } else {
      lappend units [list $inst]
    }
  }
  if {$pending ne ""} {
    error "chain ends on the first stage [$pending getName]"
  }
  # The chain's ends stay next to its ports: the first unit is the one
  # nearest scan_in and the last the one nearest scan_out, so that the ports'
  # paths inside the level stay short. The two steps next to them may go up.
  set first [take_nearest units {*}$start]
  set last [take_nearest units {*}$end]

  # A unit belongs to the leaf of its last flop.
  set leaves {}
  foreach unit $units {
    dict lappend leaves [dict get $::leaf_of [lindex $unit end]] $unit
  }
  set leaf_items {}
  dict for {net leaf_units} $leaves {
    set times {}
    set xs 0.0
    set ys 0.0
    foreach unit $leaf_units {
      lappend times [dict get $::arrival [lindex $unit end]]
      lassign [centre [lindex $unit end]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $leaf_units]
    lappend leaf_items [list $net [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] \
      [expr {$xs / $count}] [expr {$ys / $count}]]
  }
  # Tiers from the latest leaf down.
  set leaf_items [lsort -real -decreasing -index 1 $leaf_items]
  lassign [centre [lindex $first end]] x y
  set order $first
  while {[llength $leaf_items] > 0} {
    set head [lindex $leaf_items 0 1]
    set tier {}
    set rest {}
    foreach item $leaf_items {
      if {[lindex $item 1] >= $head - $::step_tolerance} {
        lappend tier [list [lindex $item 0] [lindex $item 3] [lindex $item 4]]
      } else {
        lappend rest $item
      }
    }
    set leaf_items $rest
    foreach net [walk $tier $x $y] {
      # Inside a leaf, the latest flop first, then nearest first.
      set items {}
      foreach unit [dict get $leaves $net] {
        lassign [centre [lindex $unit end]] ux uy
        lappend items [list $unit $ux $uy]
      }
      foreach unit [walk $items $x $y] {
        lappend order {*}$unit
        lassign [centre [lindex $unit end]] x y
      }
    }
  }
  lappend order {*}$last
  if {[llength $order] != [llength $members]} {
    error "ordering lost flops: [llength $order] of [llength $members]"
  }
  return $order
}

# RESTITCH
# Every member's SI comes off its net, and buffers that served only the scan
# path go. The ports keep their own buffers: the chain starts on the output
# of the buffer behind scan_in, and the buffer ahead of scan_out takes the
# last QN. The chain is then joined in its new order, QN to SI.
proc port_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [port_buffer $inst]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed_buffers
    set net $input
  }
}

set removed_buffers 0
set table {}
set new_chains {}
dict for {chain members} $chains {
  set before [chain_figures $members]
  set order [order_chain $members [port_xy "scan_in\[$chain\]"] [port_xy "scan_out\[$chain\]"]]
  set after [chain_figures $order]
  dict set new_chains $chain $order
  lappend table [list $chain [llength $members] {*}$before {*}$after]

  set touched {}
  foreach inst $members {
    set si [$inst findITerm SI]
    lappend touched [$si getNet]
    $si disconnect
  }
  # The scan_out port's own buffer, or the port itself where it has none.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_driver [driver_of [$scan_out getNet]]
  if {$out_driver ne "NULL" && [port_buffer [$out_driver getInst]] \
      && [llength [[$scan_out getNet] getITerms]] == 1} {
    set out_pin [[$out_driver getInst] findITerm A]
    lappend touched [$out_pin getNet]
    $out_pin disconnect
  } else {
    set out_pin $scan_out
    lappend touched [$scan_out getNet]
    $scan_out disconnect
  }
  foreach net $touched {
    remove_dead_buffers $net
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$previous getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] == 1 && [port_buffer [[lindex $loads 0] getInst]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_pin connect $previous
}
puts "scan_order: $removed_buffers scan-path buffers removed"

# The new nets may be long; the repair gives them buffers where slew or load
# needs them.
estimate_parasitics -placement
set before_cells [llength [$block getInsts]]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
# The estimate reads slews about 4% under the routed ones on these nets, so the
# repair keeps a margin.
repair_design -slew_margin 20 -cap_margin 20
set added [expr {[llength [$block getInsts]] - $before_cells}]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "scan_order: repair_design added $added cells"

# REPORTS
# scan_chains.txt takes the new order, for the shift simulation; the
# placement's order stays in scan_chains_place.txt.
if {[file exists $reports/scan_chains.txt]} {
  file copy -force $reports/scan_chains.txt $reports/scan_chains_place.txt
}
set out [open $reports/scan_chains.txt w]
dict for {chain members} $new_chains {
  foreach inst $members {
    puts $out "$chain [$inst getName]"
  }
}
close $out

set out [open $reports/4_1_scan_order.rpt w]
puts $out "scan order against the tree, corner $corner, latest arrival; a step up counts when it exceeds $step_tolerance ps"
puts $out [format "%-6s %6s | %9s %10s %10s | %9s %10s %10s" chain flops "up before" "worst ps" "wire um" \
  "up after" "worst ps" "wire um"]
set sums {0 0 0.0 0 0.0}
foreach row $table {
  lassign $row chain count up0 worst0 wire0 up1 worst1 wire1
  puts $out [format "%-6s %6d | %9d %10.1f %10.0f | %9d %10.1f %10.0f" $chain $count $up0 $worst0 $wire0 $up1 $worst1 $wire1]
  lassign $sums c u0 w0 u1 w1
  set sums [list [expr {$c + $count}] [expr {$u0 + $up0}] [expr {$w0 + $wire0}] [expr {$u1 + $up1}] [expr {$w1 + $wire1}]]
}
lassign $sums c u0 w0 u1 w1
puts $out [format "%-6s %6d | %9d %10s %10.0f | %9d %10s %10.0f" all $c $u0 "" $w0 $u1 "" $w1]
puts $out "scan-path buffers removed $removed_buffers, cells added by repair_design $added"
close $out
puts "scan_order: steps up $u0 before, $u1 after; chain wire [format %.0f $w0] um before, [format %.0f $w1] um after"

write_stage_db
