source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/corners.tcl
open_stage_db
read_corner_libraries ss
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# SETTINGS
# Clock wires are estimated on M5 (19 ohm/um), where the tree is routed,
# rather than at the platform's 51 ohm/um, which overstates their delay and
# makes the builder buffer too often.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12_ASAP7_75t_SL}
set root_buffer BUFx12_ASAP7_75t_SL
set port_buffer BUFx2_ASAP7_75t_L
set sram_reach 100.0                   ;# um, tree drivers tried for an SRAM clock pin
set wire_delay 0.5                     ;# ps/um, from the SRAM buffer to the clock pin
set sram_buffer BUFx12_ASAP7_75t_SL
set sram_buffer_delay 30.0             ;# ps, first guess for the ranking
set sram_trials 16
set sram_tolerance 3.0                 ;# ps
set sram_offset 0.0                    ;# ps, SRAM clock arrival against the flops' mean

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM CLOCK PINS OFF
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the flops. Their clock pins are taken off the clock net
# here and hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend srams $inst [$pin getNet]
  $pin disconnect
}

# TREE
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -sink_clustering_enable \
  -balance_levels -repair_clock_nets

# PORT BUFFER
# The SLVT tree alone lands about 25 ps under the planned insertion. A small
# LVT buffer beside the clock port delays every sink alike by that much, and
# takes the tree's load off the port's driver.
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell $port_buffer -net [$port_net getName] -buffer_name clk_port_buffer \
  -net_name clk_port -location [list [expr {([$port_box xMin] / double($dbu)) - 3.0}] [expr {[$port_box yMin] / double($dbu)}]]
detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# TAPS FOR THE SRAMS
# An SRAM can hang on any net of the register tree that is driven by a tree
# buffer with no clock gate between it and the root, so that it runs free.
# Leaves near the SRAM columns come late, so nets a level up count too.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set taps {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ![string match clknet_* [$net getName]] || ![ungated $inst]} {
      continue
    }
    lappend taps [list $net $inst [clock_arrival [sta::find_pin [$inst getName]/Y] ss]]
  }
}
puts "cts: [llength $taps] ungated tree nets"

# FLOP MEAN
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend arrivals [clock_arrival [sta::find_pin [$inst getName]/CLK] ss]
  }
}
lassign [summary $arrivals] flop_min flop_mean flop_max
set target [expr {$flop_mean + $sram_offset}]
puts [format "cts: flops %.1f / %.1f / %.1f ps, SRAM target %.1f ps" $flop_min $flop_mean $flop_max $target]

# SRAM CLOCK PINS ON
# An SRAM clock pin is 25 fF, as much as a dozen flops. Each SRAM therefore
# gets a buffer of its own, driven from a tree net and placed beside that
# net's driver, so that the pin and the long wire to it load the buffer and
# the tree net's own sinks keep their arrival. The taps within reach are
# ranked by the arrival that the buffer and its wire predict. Each trial corrects that prediction by what it missed, until
# one lands within the tolerance.
set index 0
set correction 0.0
foreach {sram clock_net} $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach tap $taps {
    lassign $tap net driver driven
    set driver_box [$driver getBBox]
    set distance [expr {hypot(([$driver_box xMin] - $pin_x) / double($dbu), ([$driver_box yMin] - $pin_y) / double($dbu))}]
    if {$distance <= $sram_reach} {
      set predicted [expr {$driven + $sram_buffer_delay + $wire_delay * $distance}]
      lappend candidates [list $predicted $net $driver $distance]
    }
  }
  if {[llength $candidates] == 0} {
    error "no tree net within $sram_reach um of [$sram getName]"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_buffer_$index]
  set sram_clock [odb::dbNet_create $block sram_clock_$index]
  $sram_clock setSigType CLOCK
  [$buffer findITerm Y] connect $sram_clock
  $pin connect $sram_clock
  set input [$buffer findITerm A]
  set best ""
  set tried {}
  for {set trial 0} {$trial < $sram_trials} {incr trial} {
    set pick ""
    foreach candidate $candidates {
      lassign $candidate predicted net driver distance
      if {[dict exists $tried [$net getName]]} {
        continue
      }
      set miss [expr {abs($predicted + $correction - $target)}]
      if {$pick eq "" || $miss < [lindex $pick 0]} {
        set pick [list $miss $predicted $net $driver $distance]
      }
    }
    if {$pick eq ""} {
      break
    }
    lassign $pick miss predicted net driver distance
    dict set tried [$net getName] 1
    $buffer setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
    $buffer setPlacementStatus PLACED
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [sta::find_pin [$sram getName]/clk] ss]
    set correction [expr {$arrival - $predicted}]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $driver $arrival $distance]
    }
    $input disconnect
    if {$error < $sram_tolerance} {
      break
    }
  }
  lassign $best error net driver arrival distance
  $buffer setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  $input connect $net
  puts [format "cts: %s on %s through %s, %.1f um, %.1f ps (%+.1f)" [$sram getName] [$net getName] \
    [$buffer getName] $distance $arrival [expr {$arrival - $target}]]
  incr index
}
global_connect
detailed_placement
foreach {sram clock_net} $srams {
  if {[llength [$clock_net getITerms]] == 0 && [llength [$clock_net getBTerms]] == 0} {
    odb::dbNet_destroy $clock_net
  }
}
estimate_parasitics -placement

# REPORTS
set clock_report $reports/4_1_cts_clock.rpt
file delete $clock_report
report_insertion $clock_report ss
utl::redirectFileAppendBegin $clock_report
report_clock_skew
report_clock_latency
utl::redirectFileEnd
set timing $reports/4_1_cts_timing.rpt
report_wns > $timing
report_tns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_stage_db
