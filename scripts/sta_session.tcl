# DRIVER
proc parse_options {defaults arguments} {
  set options $defaults
  foreach {name value} $arguments {
    set key [string trimleft $name -]
    if {![dict exists $defaults $key] || $value eq ""} {
      puts "FAIL  options: unknown option or missing value '$name'"
      exit 2
    }
    dict set options $key $value
  }
  return $options
}

# CORNER and corner in a path stand for the corner's name (SS, ss).
proc for_corner {path corner} {
  return [string map [list CORNER $corner corner [string tolower $corner]] $path]
}

proc missing_inputs {paths} {
  set missing {}
  foreach path $paths {
    if {![file isfile $path]} {
      lappend missing $path
    }
  }
  return $missing
}

# Runs one timing session with its settings in the environment. Returns the lines that start with
# RESULT, or an error with the log's tail when the tool fails or times out.
proc run_session {tool script settings log seconds threads} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set command [list timeout $seconds $tool -no_init -no_splash -threads $threads -exit $script]
  set code [catch {exec {*}$command > $log 2>@1} message options]
  foreach {name value} $settings {
    unset -nocomplain ::env($name)
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {$code} {
    set status [lindex [dict get $options -errorcode] end]
    set reason [expr {$status == 124 ? "time-out after $seconds s" : "exit status $status"}]
    set tail [join [lrange [split [string trim $text] \n] end-5 end] "\n        "]
    error "$tool $reason, see $log\n        $tail"
  }
  set results {}
  foreach line [split $text \n] {
    if {[string match "RESULT\t*" $line]} {
      lappend results [lrange [split $line \t] 1 end]
    }
  }
  if {![regexp -line {^SESSION DONE$} $text]} {
    error "$tool stopped early, see $log"
  }
  return $results
}

# SESSION
proc result {args} {
  puts [join [concat RESULT $args] \t]
}

proc session_setting {name} {
  if {![info exists ::env($name)]} {
    error "session setting $name is not set"
  }
  return $::env($name)
}

# The kit's SEQ views guard the ICG's clock arc with when "(ENA) + (!ENA * SE)". With the enable
# or the test enable under case analysis the arc can drop out and the gated registers go
# unclocked, so the sessions read a run-time copy without that condition.
proc corner_libraries {corner work} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    # The releases that the platform's own lists name. The kit holds newer SIMPLE views beside them.
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      set library $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
      if {![file isfile $library]} {
        error "missing library $library"
      }
      lappend libraries $library
    }
    set source $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file isfile $source]} {
      error "missing library $source"
    }
    set copy [file join $work liberty [file tail $source]]
    if {![file exists $copy]} {
      file mkdir [file dirname $copy]
      set handle [open $source]
      set text [read $handle]
      close $handle
      set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text "" text]
      if {$removed == 0} {
        error "no ICG clock arc condition found in $source"
      }
      set handle [open $copy.tmp w]
      puts -nonewline $handle $text
      close $handle
      file rename -force $copy.tmp $copy
    }
    lappend libraries $copy
  }
  # The SRAMs have a typical view only. Their 10% derate comes from the SDC.
  lappend libraries $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x64.lib
  return $libraries
}

proc read_libraries {libraries} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  }
  foreach library $libraries {
    read_liberty $library
  }
}

# The top's netlist instantiates the banks as wfvbc_bank. Reading the bank's netlist first makes
# the link hierarchical, so the bank's nets are addressed as u_bankN/NET.
proc load_flat {top_netlist bank_netlist top_spef bank_spef banks} {
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design wfvbc
  foreach bank $banks {
    if {[get_cells -quiet $bank] eq "" || [get_property [get_cells $bank] ref_name] ne "wfvbc_bank"} {
      error "$bank is not an instance of wfvbc_bank after linking"
    }
  }
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
}

# Drivers whose nets carry no or partial parasitics after the reads. A block read that replaced
# the top's would show here.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts {}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count]} {
      lappend counts $count
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {^  +\S+$} $line]} {
      # a load pin of a partially annotated driver's net
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in report_parasitic_annotation: '$line'"
    }
  }
  if {[llength $counts] != 2} {
    error "report_parasitic_annotation gave no counts:\n$text"
  }
  if {[llength $pins] != [tcl::mathop::+ {*}$counts]} {
    error "report_parasitic_annotation counted [tcl::mathop::+ {*}$counts] drivers and listed [llength $pins]"
  }
  # A driver whose net reaches no load has no wire for the extractor to
  # write: the tree builder's dummy loads, unread SRAM outputs and logic
  # that synthesis left without a reader. Those are counted apart, and only
  # drivers with a load count as missing parasitics.
  set dangling 0
  set missing 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "report_parasitic_annotation listed '$name', which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      # Every other pin on the net counts, a bank's port among them.
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
      incr loads [llength [get_ports -quiet -of_objects $net]]
    }
    if {$loads == 0} {
      incr dangling
    } else {
      incr missing
    }
  }
  return [list $missing $dangling]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
