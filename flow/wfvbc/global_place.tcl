source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
open_stage_db
read_slow_libraries
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set reports $::env(REPORT_DIR)
file mkdir $reports

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# CELL CHOICE
# The scan flops are allowed back in so that repair can size them. The
# negative-edge scan flops, DFFHQx4 and the x1p/xp cells stay out.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SPINE GUIDANCE
# Pass-through stage 2 goes to a band at the head of the spine, under
# dma_wd_out, and every other cell to a band at the foot, each band sized for
# its cells at the fill below. Regions make the global placer diverge in this
# release (GPL-0304), so each group's placement is compressed in y into its
# band, keeping its order, and repair and legalization go on from there.
set region_fill 0.35
set spine_left {}
set spine_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wfvbc_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend spine_left [$box xMax]
  } else {
    lappend spine_right [$box xMin]
  }
}
set spine_left [tcl::mathfunc::max {*}$spine_left]
set spine_right [tcl::mathfunc::min {*}$spine_right]
set spine_width [expr {$spine_right - $spine_left}]
set core [$block getCoreArea]

# The head takes stage 2, the inverter behind each QN and each flop's scan tie,
# which carries the flop's name.
proc output_chain {inst} {
  set chain {}
  while {1} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return $chain
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMaster] isSequential]} {
      return $chain
    }
    set inst [lindex $sinks 0]
    lappend chain $inst
  }
}

set head {}
foreach inst [$block getInsts] {
  if {[string match {u_passthrough/data_out*} [$inst getName]]} {
    lappend head $inst
    if {[[$inst getMaster] isSequential]} {
      lappend head {*}[output_chain $inst]
    }
  }
}
array set in_head {}
foreach inst $head {
  set in_head([$inst getName]) 1
}
set foot {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [info exists in_head([$inst getName])]} {
    continue
  }
  lappend foot $inst
}

proc band_height {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {round($area / ($::region_fill * $::spine_width))}]
}

proc compress {name insts y1 y2} {
  set low {}
  set high {}
  foreach inst $insts {
    lappend low [[$inst getBBox] yMin]
    lappend high [[$inst getBBox] yMax]
  }
  set low [tcl::mathfunc::min {*}$low]
  set high [tcl::mathfunc::max {*}$high]
  set scale [expr {min(1.0, double($y2 - $y1) / max($high - $low, 1))}]
  foreach inst $insts {
    set box [$inst getBBox]
    set y [expr {$y1 + round(([$box yMin] - $low) * $scale)}]
    set y [expr {min($y, $y2 - [$box getDY])}]
    set x [expr {max($::spine_left, min([$box xMin], $::spine_right - [$box getDX]))}]
    $inst setLocation $x $y
  }
  puts [format "place: %s band %.2f um tall, %d cells, compressed from %.2f um" $name \
    [expr {($y2 - $y1) / double($::dbu)}] [llength $insts] [expr {($high - $low) / double($::dbu)}]]
}

# The placer's heights are uneven, and scaled into the foot band they left
# squares of 10 um up to 98% full, where the detailed router stalled. The foot
# is therefore filled evenly: each cell keeps its order in y and takes the
# height at which the cells below it fill the same share of the band, and then,
# in slices of the band, its order in x and the place at which the cells to
# its left fill the same share of the spine's width.
set slice_height 10.0                   ;# um
proc spread {name insts y1 y2} {
  set total 0.0
  set entries {}
  foreach inst $insts {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set total [expr {$total + $area}]
    lappend entries [list $inst [expr {([$box yMin] + [$box yMax]) / 2.0}] [expr {([$box xMin] + [$box xMax]) / 2.0}] $area]
  }
  set below 0.0
  set slices {}
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry inst cy cx area
    set y [expr {$y1 + ($below + $area / 2.0) / $total * ($y2 - $y1)}]
    set below [expr {$below + $area}]
    dict lappend slices [expr {int(($y - $y1) / ($::slice_height * $::dbu))}] [list $inst $y $cx $area]
  }
  dict for {slice members} $slices {
    set width 0.0
    foreach member $members {
      set width [expr {$width + [lindex $member 3]}]
    }
    set left 0.0
    foreach member [lsort -real -index 2 $members] {
      lassign $member inst y cx area
      set box [$inst getBBox]
      set x [expr {$::spine_left + ($left + $area / 2.0) / $width * ($::spine_right - $::spine_left)}]
      set left [expr {$left + $area}]
      set x [expr {max($::spine_left, min(round($x - [$box getDX] / 2.0), $::spine_right - [$box getDX]))}]
      set y [expr {max($y1, min(round($y - [$box getDY] / 2.0), $y2 - [$box getDY]))}]
      $inst setLocation $x $y
    }
  }
  puts [format "place: %s band %.2f um tall, %d cells, filled evenly in %d slices" $name \
    [expr {($y2 - $y1) / double($::dbu)}] [llength $insts] [dict size $slices]]
}

compress spine_head $head [expr {[$core yMax] - [band_height $head]}] [$core yMax]
spread spine_foot $foot [$core yMin] [expr {[$core yMin] + [band_height $foot]}]
detailed_placement
estimate_parasitics -placement
report_wns > $reports/3_1_global_place.rpt
report_tns >> $reports/3_1_global_place.rpt

write_stage_db
