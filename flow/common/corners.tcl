# The slow and fast corners in one session. The SRAMs have only a typical
# view, which serves both. A level whose macros have a view a corner names
# the fast ones in ADDITIONAL_LIBS_FF.
proc read_corner_libraries {{corners {ss ff}}} {
  source $::env(PLATFORM_TCL)
  define_corners {*}$corners
  foreach corner $corners {
    set files [expr {$corner eq "ss" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
    set macros $::env(ADDITIONAL_LIBS)
    if {$corner eq "ff" && [info exists ::env(ADDITIONAL_LIBS_FF)]} {
      set macros $::env(ADDITIONAL_LIBS_FF)
    }
    foreach lib [concat $files $macros] {
      read_liberty -corner $corner $lib
    }
  }
}

# Latest arrival of a rising clock edge at a pin, in ps, at one corner.
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> scene] || $scene ne $corner} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / max([llength $values], 1)}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Clock insertion at the scan flops and at the SRAM clock pins, late derated.
proc report_insertion {file corner} {
  set flops {}
  set srams {}
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[string match SDF* $cell]} {
      lappend flops [clock_arrival [get_pins -of_objects $inst -filter "name == CLK"] $corner]
    } elseif {[string match fakeram* $cell]} {
      lappend srams [list [get_full_name $inst] [clock_arrival [get_pins -of_objects $inst -filter "name == clk"] $corner]]
    }
  }
  lassign [summary $flops] flop_min flop_mean flop_max
  set out [open $file a]
  puts $out [format "corner %s, late derated, ps from the clk port" $corner]
  puts $out [format "%-40s %8s %8s %8s %6s" sinks min mean max count]
  puts $out [format "%-40s %8.1f %8.1f %8.1f %6d" flops $flop_min $flop_mean $flop_max [llength $flops]]
  set sram_times [lmap entry $srams {lindex $entry 1}]
  set sram_min ""
  set sram_mean ""
  set sram_max ""
  if {[llength $srams] > 0} {
    lassign [summary $sram_times] sram_min sram_mean sram_max
    puts $out [format "%-40s %8.1f %8.1f %8.1f %6d" "SRAM clock pins" $sram_min $sram_mean $sram_max [llength $srams]]
  }
  puts $out [format "%-40s %8.1f" "flop window" [expr {$flop_max - $flop_min}]]
  foreach entry $srams {
    lassign $entry name time
    puts $out [format "  %-38s %8.1f  offset %+6.1f" $name $time [expr {$time - $flop_mean}]]
  }
  puts $out ""
  close $out
  return [list $flop_min $flop_mean $flop_max $sram_min $sram_mean $sram_max]
}

# Worst slack and total negative slack at one corner, in ps.
proc corner_slack {corner delay} {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path_end $paths {
    set slack [sta::time_sta_ui [$path_end slack]]
    set total [expr {$total + $slack}]
  }
  # One path a group comes back, so the worst is the least of them.
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total [llength $paths]]
}

proc report_corner_slacks {file corners} {
  set out [open $file a]
  puts $out [format "%-8s %-6s %10s %12s %10s" corner check worst tns failing]
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      lassign [corner_slack $corner $delay] worst total count
      puts $out [format "%-8s %-6s %10.1f %12.1f %10d" $corner $check $worst $total $count]
    }
  }
  puts $out ""
  close $out
}
