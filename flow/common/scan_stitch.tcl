source $::env(FLOW_DIR)/common/open.tcl
open_stage_db

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# SETTINGS
set max_chain 1000
set lane_height 3.0                    ;# um, target height of one pass of the serpentine
# First stages of synchronizers. Each one is stitched right ahead of its own
# second stage and never ends a chain, so that it still feeds only that flop.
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

# Port that clocks a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# Removes the buffers and the tie that drove a port low, as far as nothing
# else uses them.
proc remove_constant_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master]} {
      error "[$net getName] is driven by $master, not by a tie"
    }
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

# SCAN FLOPS AND TIES
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
  lappend flops $inst
}
set ties {}
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "SI of [$inst getName] is not held by a tie cell"
  }
  if {[llength [$net getITerms]] != 2} {
    error "tie net [$net getName] has other loads"
  }
  lappend ties [$driver getInst] $net
}

# CHAIN PORTS
# A chain is stitched at this level when the RTL drives its scan_out low.
# The others pass through a partition, which has its own chains.
proc constant_driven {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIELO* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set free_chains {}
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  set scan_out [$block findBTerm "scan_out\[$port_count\]"]
  if {$scan_out eq "NULL"} {
    error "scan_in\[$port_count\] has no scan_out\[$port_count\]"
  }
  if {[constant_driven [$scan_out getNet]]} {
    lappend free_chains $port_count
  }
  incr port_count
}
if {[llength $free_chains] == 0} {
  error "no scan_out port is driven low, so no chain is left to stitch here"
}

# CHAINS BY CLOCK
# SCAN_CHAIN_CLOCKS gives each clock port its chains, as 'first-last:clock'
# or 'chain:clock' entries. With one clock and no plan, it takes every chain.
set chains_of {}
if {[info exists ::env(SCAN_CHAIN_CLOCKS)] && $::env(SCAN_CHAIN_CLOCKS) ne ""} {
  foreach entry $::env(SCAN_CHAIN_CLOCKS) {
    if {![regexp {^(\d+)(?:-(\d+))?:(\S+)$} $entry -> first last clock_name]} {
      error "SCAN_CHAIN_CLOCKS entry '$entry' is not first-last:clock"
    }
    if {$last eq ""} {
      set last $first
    }
    for {set chain $first} {$chain <= $last} {incr chain} {
      if {$chain ni $free_chains} {
        error "chain $chain is planned for $clock_name but its scan_out is not free at this level"
      }
      dict lappend chains_of $clock_name $chain
    }
  }
} elseif {[dict size $domains] == 1} {
  dict set chains_of [lindex [dict keys $domains] 0] $free_chains
} else {
  error "flops on clocks [dict keys $domains] need SCAN_CHAIN_CLOCKS"
}
dict for {clock members} $domains {
  if {![dict exists $chains_of $clock]} {
    error "[llength $members] flops on $clock have no chain"
  }
}
dict for {clock chain_list} $chains_of {
  if {![dict exists $domains $clock]} {
    error "chains $chain_list are planned for $clock, which clocks no scan flop"
  }
  set length [expr {int(ceil([llength [dict get $domains $clock]] / double([llength $chain_list])))}]
  if {$length > $max_chain} {
    error "[llength [dict get $domains $clock]] flops on $clock need chains of $length, over $max_chain"
  }
}

# SYNCHRONIZER FIRST STAGES
# The second stage is the flop whose D is the first stage's output, directly
# or through one inverter or buffer.
set first_stages {}
foreach inst $flops {
  foreach pattern $first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      dict set first_stages [$inst getName] $inst
      break
    }
  }
}
set followed_by {}
dict for {name inst} $first_stages {
  set loads {}
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads $load
    } elseif {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D"} {
          lappend loads [$next getInst]
        }
      }
    }
  }
  if {[llength $loads] != 1} {
    error "first stage $name feeds [llength $loads] flops"
  }
  dict set followed_by [[lindex $loads 0] getName] $inst
}

# ORDER BY PLACEMENT
# Each clock's flops are split by height into one band a chain. Each band is
# walked as a serpentine of an even number of lanes, starting and ending at
# the east edge.
proc order_chains {flops chains} {
  global dbu lane_height max_chain first_stages followed_by
  set ordered {}
  foreach inst $flops {
    if {![dict exists $first_stages [$inst getName]]} {
      lassign [centre $inst] x y
      lappend ordered [list $x $y $inst]
    }
  }
  set ordered [lsort -integer -index 1 $ordered]
  set movable_length [expr {int(ceil([llength $ordered] / double($chains)))}]

  set chain_members {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $ordered [expr {$chain * $movable_length}] [expr {($chain + 1) * $movable_length - 1}]]
    set bottom [lindex $band 0 1]
    set top [lindex $band end 1]
    set lanes [expr {max(2, 2 * int(round(($top - $bottom) / double($dbu) / (2 * $lane_height))))}]
    set lane_step [expr {max(1.0, double($top - $bottom + 1) / $lanes)}]
    set by_lane {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      dict set by_lane $lane {}
    }
    foreach entry $band {
      set lane [expr {min($lanes - 1, int(([lindex $entry 1] - $bottom) / $lane_step))}]
      dict lappend by_lane $lane $entry
    }
    set members {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set order [expr {$lane % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $order -index 0 [dict get $by_lane $lane]] {
        set inst [lindex $entry 2]
        if {[dict exists $followed_by [$inst getName]]} {
          lappend members [dict get $followed_by [$inst getName]]
        }
        lappend members $inst
      }
    }
    if {[llength $members] > $max_chain} {
      error "chain $chain has [llength $members] flops, over $max_chain"
    }
    lappend chain_members $members
  }
  return $chain_members
}

set chain_ports {}
set chain_clocks {}
set chain_members {}
dict for {clock chain_list} $chains_of {
  foreach port $chain_list members [order_chains [dict get $domains $clock] [llength $chain_list]] {
    lappend chain_ports $port
    lappend chain_clocks $clock
    lappend chain_members $members
  }
}
set stitched 0
foreach members $chain_members {
  incr stitched [llength $members]
}
if {$stitched != [llength $flops]} {
  error "$stitched of [llength $flops] flops are in chains"
}

# TIES OUT
foreach {tie net} $ties {
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

# STITCH
foreach chain $chain_ports clock $chain_clocks members $chain_members {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  if {[dict exists $first_stages [[lindex $members end] getName]]} {
    error "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
  }

  # The RTL drives scan_out low, through a buffer from synthesis. Both go,
  # and the port moves to the last flop's output net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  remove_constant_driver $old
  $scan_out connect $previous

  set first [lindex $members 0]
  set last [lindex $members end]
  puts [format "scan chain %d: %d flops on %s, %s to %s" $chain [llength $members] $clock \
    [$first getName] [$last getName]]
}

# CHAIN FILE
# One line a flop, in shift order, read by the shift simulation.
file mkdir $::env(REPORT_DIR)
set out [open $::env(REPORT_DIR)/scan_chains.txt w]
foreach chain $chain_ports members $chain_members {
  foreach inst $members {
    puts $out "$chain [$inst getName]"
  }
}
close $out

write_stage_db
