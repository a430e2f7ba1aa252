source $::env(FLOW_DIR)/common/open.tcl
open_stage_db

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# SETTINGS
set edge_gap 2.0                       ;# bank to die edge
set channel_gap 5.0                    ;# between the two banks of a column
set pin_margin 2.0                     ;# pin row to the bank edge on either side
set core_margin_x [expr {20 * $site_width}]
set core_margin_y [expr {4 * $row_height}]

# PARTITIONS BY QUERY
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wfvbc_bank"} {
    lappend banks [$inst getName] $inst
  }
}
if {[dict size $banks] != 4} {
  error "expected 4 wfvbc_bank instances, found [dict size $banks]"
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  if {![dict exists $banks $name]} {
    error "no partition $name"
  }
}
set bank_master [[dict get $banks u_bank0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# PIN EDGES
# The top edge takes dma_wd_out and the bottom edge every other port.
set bottom_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![string match {dma_wd_out*} [$bterm getName]]} {
    incr bottom_count
  }
}

# SPINE WIDTH
# Pins alternate between M5 and M7, each layer two of its own tracks apart, so
# a pin takes one M7 pitch (64 nm) of edge. The bottom edge binds: 867 pins
# take 55.5 um, and a margin to each bank edge gives about 59.5 um.
set m5 [$tech findLayer M5]
set m7 [$tech findLayer M7]
set pin_step [microns [$m7 getPitch]]
set pin_span [expr {$bottom_count * $pin_step}]
set spine_width [snap_up [expr {$pin_span + 2 * $pin_margin}] $site_width]

# DIE
# Bank corners sit on the site grid in x and on the common M4/M6 track period
# (192 nm) in y, so the banks' east-edge pins land on the top's tracks.
set track_period 0.192
set left_x [snap_up $edge_gap $site_width]
set spine_left [expr {$left_x + $bank_width}]
set spine_right [expr {$spine_left + $spine_width}]
set right_x $spine_right
set lower_y [snap_up $edge_gap $track_period]
set upper_y [snap_up [expr {$lower_y + $bank_height + $channel_gap}] $track_period]
set die_width [snap_up [expr {$right_x + $bank_width + $edge_gap}] $site_width]
set die_height [snap_up [expr {$upper_y + $bank_height + $edge_gap}] $row_height]
puts [format "floorplan: bank %.3f x %.3f um, %d bottom pins over %.2f um, spine %.3f um, die %.3f x %.3f um" \
  $bank_width $bank_height $bottom_count $pin_span $spine_width $die_width $die_height]

# The outline is frozen at 268.272 x 281.34 um. A bank or pin change that
# moves it stops here.
set frozen_die {268.272 281.340}
if {abs($die_width - [lindex $frozen_die 0]) > 0.0005 || abs($die_height - [lindex $frozen_die 1]) > 0.0005} {
  error [format "die %.3f x %.3f um, frozen at %.3f x %.3f um" $die_width $die_height {*}$frozen_die]
}

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step

# PARTITIONS
# The left column is in R0 and the right one in MY, so that every bank's east
# edge, which carries its ports, faces the spine.
set placements [list \
  u_bank0 [list $left_x $lower_y R0] \
  u_bank2 [list $left_x $upper_y R0] \
  u_bank1 [list $right_x $lower_y MY] \
  u_bank3 [list $right_x $upper_y MY]]
dict for {name placement} $placements {
  lassign $placement x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [dict get $banks $name] setPlacementStatus FIRM   ;# FIXED in DEF
}

# Place_macro may shift a bank to put its pins on track. Check the grids and
# the spine that the pins were sized for.
set grid [$tech getManufacturingGrid]
foreach {name inst} $banks {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    if {($centre - $origin) % $step} {
      error "pin $name/[$mterm getName] is off the [$layer getName] tracks"
    }
  }
}
set spine_left [microns [[[dict get $banks u_bank0] getBBox] xMax]]
set spine_right [microns [[[dict get $banks u_bank1] getBBox] xMin]]
if {abs(($spine_right - $spine_left) - $spine_width) > $site_width} {
  error [format "spine is %.3f um wide, planned %.3f um" [expr {$spine_right - $spine_left}] $spine_width]
}

# ROWS AND TAPS
# The halos cut every row beside the die edge and in the channels, so rows and
# cells are left in the spine alone.
set die_right [expr {$die_width - $core_margin_x}]
set die_top [expr {$die_height - $core_margin_y}]
set halo_x [snap_up [expr {max($left_x - $core_margin_x, $die_right - $right_x - $bank_width)}] 0.001]
set halo_y [snap_up [expr {max($lower_y - $core_margin_y, $die_top - $upper_y - $bank_height, \
  ($upper_y - $lower_y - $bank_height) / 2)}] 0.001]
foreach {name inst} $banks {
  set x [expr {round($halo_x * $dbu)}]
  set y [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst [expr {-$x}] [expr {-$y}] $x $y
}
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $spine_left * $dbu - 1 || [$box xMax] > $spine_right * $dbu + 1} {
    error "row [$row getName] reaches beyond the spine"
  }
}

# PINS
# Bus bits in order, left to right. The bottom edge carries dma_wd_in, then the
# request, response, ring, scan, clock and reset groups, with clk moved to the
# middle of the spine. The top edge carries dma_wd_out alone.
proc bus_order {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend found [list $bit $name]
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set bottom {}
foreach pattern {
  dma_wd_in*
  req_valid req_ready req_data*
  resp_valid resp_ready resp_data*
  ring_in_valid ring_in_data* ring_out_valid ring_out_data*
  scan_en scan_in* scan_out*
  ring_clk
  rst_n ring_rst_n
} {
  lappend bottom {*}[bus_order $pattern]
}
set bottom [linsert $bottom [expr {([llength $bottom] + 1) / 2}] clk]
if {[llength $bottom] != $bottom_count || [llength [lsort -unique $bottom]] != $bottom_count} {
  error "bottom edge lists [llength $bottom] pins, the design has $bottom_count"
}
set top [bus_order dma_wd_out*]

proc nearest_track {x origin step} {
  return [expr {$origin + round(($x - $origin) / double($step)) * $step}]
}

# The middle pin goes on M7 on the track nearest the spine's centre. Pins then
# step one M7 pitch apart, M7 on even steps, M5 on odd steps at the nearest M5
# track, which keeps each layer two of its own tracks apart.
proc place_edge {names y} {
  set middle [expr {[llength $names] / 2}]
  set centre [nearest_track [expr {round(($::spine_left + $::spine_right) / 2 * $::dbu)}] $::m7_origin $::m7_step]
  set index 0
  foreach name $names {
    set offset [expr {$index - $middle}]
    set x [expr {$centre + $offset * $::m7_step}]
    if {$offset % 2} {
      set layer M5
      set x [nearest_track $x $::m5_origin $::m5_step]
    } else {
      set layer M7
    }
    if {$x < $::spine_left * $::dbu || $x > $::spine_right * $::dbu} {
      error "pin $name falls outside the spine"
    }
    place_pin -pin_name $name -layer $layer -location [list [microns $x] $y] -force_to_die_boundary
    incr index
  }
}

# Each pin is pulled in to the die edge, which place_pin reports for every pin.
suppress_message PPL 70
place_edge $bottom 0
place_edge $top $die_height

# Pins by edge and layer, for the log. Every pin must be on the bottom or top edge.
set die [$block getDieArea]
array set edge_count {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        set edge bottom
      } elseif {[$box yMax] == [$die yMax]} {
        set edge top
      } else {
        error "pin [$bterm getName] is on neither the bottom nor the top edge"
      }
      incr edge_count($edge,[[$box getTechLayer] getName])
    }
  }
}
foreach edge {bottom top} {
  puts [format "floorplan: %s edge %d pins on M5, %d on M7" $edge $edge_count($edge,M5) $edge_count($edge,M7)]
}

write_stage_db
