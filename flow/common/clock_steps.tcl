# Delay steps on clock nets, one buffer at a time. A level sets
# ::delay_buffer and ::step_parasitics (placement, or none where the caller
# estimates the parasitics itself).

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Puts one buffer between the load pins and their net, beside the first of
# them, and returns it.
proc add_step {load_pins label} {
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  set first [lindex $load_pins 0]
  set net [$first getNet]
  set box [$first getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]

  # A location on a macro crashes the legalizer (SIGFPE in pointOffMacro),
  # so a step for a macro pin goes 1.5 um out from the macro's nearer edge.
  set load [$first getInst]
  if {[[$load getMaster] isBlock]} {
    set outline [$load getBBox]
    if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
      set x [expr {[$outline xMin] / double($dbu) - 1.5}]
    } else {
      set x [expr {[$outline xMax] / double($dbu) + 1.5}]
    }
  }
  set names [lmap iterm $load_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set name [format "clk_balance_%s_%d" $label [incr ::balance_steps($label)]]
  insert_buffer -buffer_cell $::delay_buffer -net [$net getName] -load_pins $names \
    -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  if {$::step_parasitics ne "none"} {
    estimate_parasitics -$::step_parasitics
  }
  return [[driver_of [$first getNet]] getInst]
}

# Takes a step out again, its loads back on its input net.
proc remove_step {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {$::step_parasitics ne "none"} {
    estimate_parasitics -$::step_parasitics
  }
}

# The port that clocks a pin, through buffers, inverters and clock gates, or
# "" where the walk ends elsewhere.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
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

# The earliest and latest sink (flops and SRAM clock pins) and the flops'
# mean, late derated at SS, from a routed bank's final clock report:
# {low high mean}.
proc bank_clock_report {file} {
  set flop_mean ""
  set in_ss 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^corner (\S+),} $line -> corner]} {
      set in_ss [expr {$corner eq "ss"}]
    } elseif {$in_ss && [regexp {^flops\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)} $line -> low mean high count]} {
      set flop_mean $mean
      set flop_low $low
      set flop_high $high
    } elseif {$in_ss && [regexp {^SRAM clock pins\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)} $line -> low mean high count]} {
      set sram_low $low
      set sram_high $high
      break
    }
  }
  close $stream
  if {$flop_mean eq "" || ![info exists sram_low]} {
    error "no SS flop and SRAM lines in $file"
  }
  return [list [expr {min($flop_low, $sram_low)}] [expr {max($flop_high, $sram_high)}] $flop_mean]
}
