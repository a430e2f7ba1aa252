source $::env(FLOW_DIR)/common/open.tcl
open_stage_db

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# SETTINGS
set macro_gap 2.0                      ;# between macros of one column
set channel_width 30.0                 ;# between the two columns
set core_margin_x [expr {20 * $site_width}]
set core_margin_y [expr {5 * $row_height}]
set halo 1.0                           ;# rows cut around every macro
set hold_room 2.0                      ;# soft blockage beside each pin edge
set region_width 12.0                  ;# walker and tag compare strip in the channel
set pin_pitch 0.48
set pin_layer M4

# MACROS BY QUERY
# Pools and tags are told apart by master, and their order by the index in
# the wrapper's generate scope (u_pool/g_ram[k], u_tag/g_way[k]).
proc find_macros {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "no index in macro instance [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set pools [find_macros $block fakeram_256x64]
set tags [find_macros $block fakeram7_128x64]
if {[llength $pools] != 4 || [llength $tags] != 4} {
  error "expected 4 pool and 4 tag SRAMs, found [llength $pools] and [llength $tags]"
}
set west_column [list [lindex $pools 0] [lindex $pools 1] [lindex $tags 0] [lindex $tags 1]]
set east_column [list [lindex $pools 2] [lindex $pools 3] [lindex $tags 2] [lindex $tags 3]]

# AREAS FROM SYNTHESIS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# MACRO HEIGHTS
# M4 is rect-only, so a wire that ends on a fakeram pin must match the pin's
# 24 nm height exactly. Each macro is therefore placed at a height that puts
# its pin centres on the platform's M4 tracks, and is not held to a row
# boundary. With the macros on rows, the union of wire and pin was an L at
# every SRAM pin (1,524 rect-only markers in the first routing pass).
set tracks [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
set track_text [read $tracks]
close $tracks
if {![regexp -line {^make_tracks M4 .*-y_offset (\S+) -y_pitch (\S+)} $track_text -> m4_offset m4_pitch]} {
  error "no M4 track line in make_tracks.tcl"
}
set m4_offset [expr {round($m4_offset * $dbu)}]
set m4_pitch [expr {round($m4_pitch * $dbu)}]

proc pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  error "[$master getName] has no M4 signal pin"
}

proc on_m4_track {y master} {
  global dbu m4_offset m4_pitch
  set y [expr {round($y * $dbu)}]
  set miss [expr {($y + [pin_centre $master] - $m4_offset) % $m4_pitch}]
  if {$miss != 0} {
    set y [expr {$y + $m4_pitch - $miss}]
  }
  return [expr {$y / double($dbu)}]
}

proc column_heights {column} {
  global dbu core_margin_y macro_gap
  set heights {}
  set y $core_margin_y
  foreach inst $column {
    set y [on_m4_track $y [$inst getMaster]]
    lappend heights $y
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $macro_gap}]
  }
  return $heights
}

# CORE SIZE
# The outline is frozen at 102.33 x 136.08 um, the size that the synthesized
# area gave at 53% utilization. A later netlist keeps it, and only the
# utilization that it now gives is reported.
set frozen_die {102.330 136.080}
set last [lindex $west_column end]
set column_top [expr {[lindex [column_heights $west_column] end] + [[$last getMaster] getHeight] / double($dbu) - $core_margin_y}]
set core_height [snap_up $column_top $row_height]
set core_width [expr {round(([lindex $frozen_die 0] - 2 * $core_margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
if {abs($die_height - [lindex $frozen_die 1]) > 0.0005} {
  error [format "macro columns give a die %.3f um high, frozen at %.3f um" $die_height [lindex $frozen_die 1]]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO COLUMNS
# West column in MY so that its pins face east, east column in R0 so that its
# pins face west. Both face the channel that holds the tag compare and walker.
#
# A fakeram pin is a 24 nm square on M4 at the macro's edge, with M1 to M4
# obstructed behind it, so the detailed router reaches it only from the M3
# and M5 tracks that cross it. place_macro -exact keeps the location given,
# so the east column is pushed east until its pins sit at the same offsets
# to both grids as the west column's pins (a multiple of 144 nm, the least
# common multiple of the M3 and M5 pitches, between them). 20 nm off, 13
# east pins had no access point (DRT-0255).
set macro_width [expr {[[[lindex $pools 0] getMaster] getWidth] / double($dbu)}]
set pin_width 0.024
set west_x $core_margin_x
set east_x [expr {$core_margin_x + [snap_up [expr {$macro_width + $channel_width}] $site_width]}]
set tech [$block getTech]
set m3_pitch [lindex [[$block findTrackGrid [$tech findLayer M3]] getGridPatternX 0] 2]
set m5_pitch [lindex [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] 2]
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set track_period [expr {$m3_pitch * $m5_pitch / [gcd $m3_pitch $m5_pitch]}]
set west_pin_dbu [expr {round(($west_x + $macro_width - $pin_width) * $dbu)}]
set east_dbu [expr {round($east_x * $dbu)}]
set east_dbu [expr {$west_pin_dbu + int(ceil(($east_dbu - $west_pin_dbu) / double($track_period))) * $track_period}]
set east_x [expr {$east_dbu / double($dbu)}]
puts [format "macro columns: west at %.3f um, east at %.3f um, pins %d nm apart on a %d nm period" \
  $west_x $east_x [expr {$east_dbu - $west_pin_dbu}] $track_period]
foreach {column x orientation} [list $west_column $west_x MY $east_column $east_x R0] {
  foreach inst $column y [column_heights $column] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# Every M4 pin of every macro must now sit on an M4 track.
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] grid_origin grid_count grid_step
foreach inst [concat $west_column $east_column] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $grid_origin) % $grid_step != 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

# HALOS
set margin [expr {round($halo * $dbu)}]
foreach inst [concat $west_column $east_column] {
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# ROWS AND TAPS
# The halo cuts the rows around each macro. The 2 um gaps inside a column are
# left without rows.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# HOLD BUFFER ROOM
# Each SRAM input needs about five hold buffers once the tree is built. A soft
# blockage beside every pin edge keeps global placement out and leaves the rows
# free for the buffers that repair places later.
foreach inst [concat $west_column $east_column] {
  set box [$inst getBBox]
  set room [expr {round($hold_room * $dbu)}]
  set gap [expr {round($halo * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $gap}]
    set x2 [expr {$x1 + $room}]
  } else {
    set x2 [expr {[$box xMin] - $gap}]
    set x1 [expr {$x2 - $room}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# LOGIC REGION
# The chain walker and the tag compare sit in the channel, between the SRAMs
# that they read, so every SRAM pin is near the logic that uses it. The placer
# keeps other cells out of a region, so it is a strip down the middle of the
# channel and the channel's sides stay open to the rest of the logic. The
# tracker belongs to the east region. One region serves both, because global
# placement charges every soft blockage against each region's free area.
set core [$block getCoreArea]
set channel_middle [expr {($west_x + $macro_width + $east_x) / 2}]
set region [odb::dbRegion_create $block channel_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round(($channel_middle - $region_width / 2) * $dbu)}] [$core yMin] \
  [expr {round(($channel_middle + $region_width / 2) * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region channel_logic]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match u_tag/u_tracker/* $name]} {
    continue
  }
  if {[string match u_pool/* $name] || [string match u_tag/* $name]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no pool stage or tag stage cells found for the channel"
}
puts "channel_logic: $members cells"

# MACRO CHECK
set macros [concat $west_column $east_column]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# PINS
# Every port is on the east edge, facing the spine. The clock sits at
# mid-height, inputs above it and outputs below, each group in name and bit order.
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  set entry [concat [port_key $name] [list $name]]
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $entry
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $entry
  } else {
    error "port $name is neither input nor output"
  }
}
set inputs [lsort -dictionary -index 0 [lsort -integer -index 1 $inputs]]
set outputs [lsort -dictionary -index 0 [lsort -integer -index 1 $outputs]]

set layer [[$block getTech] findLayer $pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin track_count track_step
set track_pitch [expr {$track_step / double($dbu)}]
set track_offset [expr {$track_origin / double($dbu)}]
proc on_track {y} {
  return [expr {$::track_offset + round(($y - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

# Each pin is asked for on the die edge and pulled in by half its length, and
# the placer notes that for every pin.
suppress_message PPL 70
set middle [on_track [expr {$die_height / 2}]]
place_pin -pin_name clk -layer $pin_layer -location [list $die_width $middle] -force_to_die_boundary
set step [expr {round($pin_pitch / $track_pitch) * $track_pitch}]
set y $middle
foreach entry $inputs {
  set y [expr {$y + $step}]
  place_pin -pin_name [lindex $entry 2] -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
}
set y $middle
foreach entry $outputs {
  set y [expr {$y - $step}]
  place_pin -pin_name [lindex $entry 2] -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
}

write_stage_db
