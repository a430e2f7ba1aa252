source $::env(FLOW_DIR)/common/open.tcl
open_stage_db
set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# SPINE
# Between the inner edges of the banks, from the core's foot to its head.
set square [expr {10 * $dbu}]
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
if {[llength $spine_left] != 2 || [llength $spine_right] != 2} {
  error "expected two banks on each side of the spine"
}
set spine_left [tcl::mathfunc::max {*}$spine_left]
set spine_right [tcl::mathfunc::min {*}$spine_right]
set core [$block getCoreArea]
set bottom [$core yMin]
set top [$core yMax]
set columns [expr {int(ceil(double($spine_right - $spine_left) / $square))}]
set rows [expr {int(ceil(double($top - $bottom) / $square))}]

# CELL AREA BY SQUARE
# A cell's area is shared among the squares that it overlaps; each square's
# share is taken against the part of it that lies inside the spine.
array set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin], $spine_left)}]
  set x2 [expr {min([$box xMax], $spine_right)}]
  if {$x2 <= $x1} {
    continue
  }
  set y1 [$box yMin]
  set y2 [$box yMax]
  for {set column [expr {($x1 - $spine_left) / $square}]} {$column * $square + $spine_left < $x2} {incr column} {
    set cx1 [expr {$spine_left + $column * $square}]
    set cx2 [expr {min($cx1 + $square, $spine_right)}]
    for {set row [expr {($y1 - $bottom) / $square}]} {$row * $square + $bottom < $y2} {incr row} {
      set cy1 [expr {$bottom + $row * $square}]
      set cy2 [expr {min($cy1 + $square, $top)}]
      set overlap [expr {double(min($x2, $cx2) - max($x1, $cx1)) * (min($y2, $cy2) - max($y1, $cy1))}]
      if {$overlap > 0} {
        set key $column,$row
        set used($key) [expr {[info exists used($key)] ? $used($key) + $overlap : $overlap}]
      }
    }
  }
}

# REPORT
set fills {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cx1 [expr {$spine_left + $column * $square}]
    set cx2 [expr {min($cx1 + $square, $spine_right)}]
    set cy1 [expr {$bottom + $row * $square}]
    set cy2 [expr {min($cy1 + $square, $top)}]
    set area [expr {double($cx2 - $cx1) * ($cy2 - $cy1)}]
    set key $column,$row
    set fill [expr {[info exists used($key)] ? $used($key) / $area : 0.0}]
    lappend fills [list $fill [expr {($cx1 - [$core xMin]) / double($dbu)}] [expr {($cy1 - $bottom) / double($dbu)}]]
  }
}
set fills [lsort -real -decreasing -index 0 $fills]
set over80 [llength [lsearch -all -inline -regexp [lmap entry $fills {expr {[lindex $entry 0] > 0.8 ? "x" : "-"}}] x]]
set over60 [llength [lsearch -all -inline -regexp [lmap entry $fills {expr {[lindex $entry 0] > 0.6 ? "x" : "-"}}] x]]
set out [open $reports/spine_density.rpt w]
puts $out [format "spine %.2f um wide, %d x %d squares of 10 um from the core's foot" \
  [expr {($spine_right - $spine_left) / double($dbu)}] $columns $rows]
puts $out [format "densest square %.1f%%, squares over 80%% %d, over 60%% %d" \
  [expr {100 * [lindex $fills 0 0]}] $over80 $over60]
puts $out "ten densest: fill, x and y of the square's corner from the core's corner (um)"
foreach entry [lrange $fills 0 9] {
  lassign $entry fill x y
  puts $out [format "  %5.1f%%  %7.1f %7.1f" [expr {100 * $fill}] $x $y]
}
puts $out "fill by row of squares, from the foot"
for {set row 0} {$row < $rows} {incr row} {
  set line [format "  %6.1f" [expr {$row * 10.0}]]
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    set cx1 [expr {$spine_left + $column * $square}]
    set cx2 [expr {min($cx1 + $square, $spine_right)}]
    set cy1 [expr {$bottom + $row * $square}]
    set cy2 [expr {min($cy1 + $square, $top)}]
    set area [expr {double($cx2 - $cx1) * ($cy2 - $cy1)}]
    append line [format " %5.1f" [expr {[info exists used($key)] ? 100 * $used($key) / $area : 0.0}]]
  }
  puts $out $line
}
close $out
puts [format "density: densest square %.1f%%, %d over 80%%, %d over 60%%" \
  [expr {100 * [lindex $fills 0 0]}] $over80 $over60]
