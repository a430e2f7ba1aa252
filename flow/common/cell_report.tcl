# Cell counts by kind, module and Vt. Taps and endcaps are counted apart. The
# Vt shares leave out taps and the tie cells that hold unstitched scan inputs.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- $name {
    TAPCELL* { return tap }
    TIEHI* - TIELO* { return tie }
    DFF* - SDF* { return flop }
    ICG* { return clock_gate }
    BUF* - INV* - HB* { return buffer }
  }
  return logic
}

proc report_cells {file} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  array set count {}
  array set module_count {}
  array set vt_count {L 0 R 0 SL 0}
  set cells 0
  set vt_cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    incr count($kind)
    if {$kind in {macro tap}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set module [lindex [split [$inst getName] /] 0]
    if {$module eq [$inst getName]} {
      set module (top)
    }
    incr module_count($module)
    if {$kind ne "tie" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr vt_count($vt)
      incr vt_cells
    }
  }

  set out [open $file w]
  puts $out [format "%-14s %8s" kind cells]
  foreach kind {logic buffer flop clock_gate tie tap macro} {
    puts $out [format "%-14s %8d" $kind [expr {[info exists count($kind)] ? $count($kind) : 0}]]
  }
  puts $out [format "%-14s %8d" "standard" $cells]
  puts $out [format "%-14s %8.1f" "area_um2" $cell_area]
  puts $out ""
  puts $out [format "%-14s %8s" module cells]
  foreach module [lsort [array names module_count]] {
    puts $out [format "%-14s %8d" $module $module_count($module)]
  }
  puts $out ""
  puts $out [format "%-14s %8s %7s" vt cells share]
  foreach vt {L R SL} {
    puts $out [format "%-14s %8d %6.1f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / max($vt_cells, 1)}]]
  }
  close $out
  return [expr {100.0 * $vt_count(SL) / max($vt_cells, 1)}]
}

# Start, end, slack and logic depth of the worst setup paths, one per endpoint.
# A path lists its pins from the end back to the clock source.
proc report_worst_paths {count} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins $pin 1
  }
  puts [format "%-8s %-6s %-50s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set start 0
    foreach pin $pins {
      if {[dict exists $clock_pins $pin]} {
        break
      }
      incr start
    }
    if {$start == [llength $pins]} {
      set start 0
    }
    set pins [lrange $pins $start end]
    set launch [[lindex $pins 0] instance]
    set depth 0
    foreach pin $pins {
      if {![$pin is_top_level_port] && [$pin instance] ne $launch && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    puts [format "%-8.1f %-6d %-50s %s" [sta::time_sta_ui [$path_end slack]] $depth \
      [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  }
}
