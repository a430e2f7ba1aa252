set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]

set columns {name master area_um2 class startpoint endpoint launch_ps capture_ps slack_ps kind start_clock end_clock}

# Run by tclsh, this file is the driver. It starts itself in openroad once for each level and corner,
# and the sessions take their settings from the environment.
if {[info commands read_liberty] eq ""} {
  # DRIVER
  set options [parse_options {
    top-db build/wfvbc/6_final.odb
    bank-db build/wfvbc_bank/6_final.odb
    top-spef build/signoff/wfvbc/parasitics/CORNER.spef
    bank-spef build/signoff/wfvbc_bank/parasitics/CORNER.spef
    bank-lib build/wfvbc_bank/views/wfvbc_bank_corner.lib
    top-sdc constraints/wfvbc.func.sdc
    bank-sdc constraints/wfvbc_bank.func.sdc
    out build/own_checks/hold_classes
    timeout 1800
    threads 2
  } $argv]
  set out [dict get $options out]
  set work [file join $out work]
  file mkdir $work
  set levels {top bank}
  set corners {FF SS}

  # SESSIONS
  set facts {}
  foreach level $levels {
    foreach corner $corners {
      set spef [for_corner [dict get $options $level-spef] $corner]
      set needed [list [dict get $options $level-db] $spef [dict get $options $level-sdc]]
      set bank_lib ""
      if {$level eq "top"} {
        set bank_lib [for_corner [dict get $options bank-lib] $corner]
        lappend needed $bank_lib
      }
      set missing [missing_inputs $needed]
      if {[llength $missing] > 0} {
        puts "FAIL  inputs $level $corner: missing [join $missing {, }]"
        exit 1
      }
      set table [file join $out ${level}_[string tolower $corner].tsv]
      set settings [list HOLD_LEVEL $level HOLD_CORNER $corner HOLD_WORK $work HOLD_TABLE $table \
        HOLD_DB [dict get $options $level-db] HOLD_SPEF $spef HOLD_SDC [dict get $options $level-sdc] \
        HOLD_BANK_LIB $bank_lib]
      puts "INFO  $level $corner: reading [join $needed {, }]"
      set start [clock seconds]
      if {[catch {run_session openroad $script $settings [file join $work ${level}_$corner.log] \
                    [dict get $options timeout] [dict get $options threads]} results]} {
        puts "FAIL  session $level $corner: $results"
        exit 1
      }
      foreach result $results {
        dict set facts $level $corner [lindex $result 0] [lrange $result 1 end]
      }
      dict set facts $level $corner seconds [expr {[clock seconds] - $start}]
      puts "INFO  $level $corner: [lindex [dict get $facts $level $corner cells] 0] hold cells in\
        [dict get $facts $level $corner seconds] s"
    }
  }

  proc read_table {path} {
    set handle [open $path]
    gets $handle header
    if {$header ne [join $::columns \t]} {
      close $handle
      error "$path has the header '$header'"
    }
    set rows {}
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != [llength $::columns]} {
        close $handle
        error "unparsed line in $path: $line"
      }
      set row [dict create]
      foreach column $::columns value $fields {
        dict set row $column $value
      }
      set timed [expr {[dict get $row class] ne "unconstrained"}]
      foreach column {area_um2 launch_ps capture_ps slack_ps} {
        set value [dict get $row $column]
        if {![string is double -strict $value] && !($value eq "-" && !$timed && $column ne "area_um2")} {
          close $handle
          error "unparsed line in $path: $line"
        }
      }
      dict set rows [dict get $row name] $row
    }
    close $handle
    return $rows
  }

  proc mean {values} {
    return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  }

  proc spread {values} {
    return [format "%.1f..%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # Figures of one corner for the cells in names: launch and capture as mean and range, the mean skew,
  # the share of cells captured later than launched and the worst slack.
  proc corner_figures {rows names} {
    set launch {}
    set capture {}
    set skew {}
    set slack {}
    set later 0
    foreach name $names {
      set row [dict get $rows $name]
      if {[dict get $row class] eq "unconstrained"} {
        continue
      }
      lappend launch [dict get $row launch_ps]
      lappend capture [dict get $row capture_ps]
      lappend skew [expr {[dict get $row capture_ps] - [dict get $row launch_ps]}]
      lappend slack [dict get $row slack_ps]
      if {[lindex $skew end] > 0} {
        incr later
      }
    }
    if {[llength $launch] == 0} {
      return [lrepeat 7 -]
    }
    return [list [mean $launch] [spread $launch] [mean $capture] [spread $capture] [format %+.1f [mean $skew]] \
      [format %.0f [expr {100.0 * $later / [llength $skew]}]] [format %.1f [tcl::mathfunc::min {*}$slack]]]
  }

  set row_format "%-28s %6s %9s %6s | %9s %-13s %9s %-13s %7s %5s %7s | %9s %-13s %9s %-13s %7s %5s %7s"

  proc table_row {level label names} {
    set area 0.0
    foreach name $names {
      set area [expr {$area + [dict get $::tables $level FF $name area_um2]}]
    }
    set total [lindex [dict get $::facts $level FF area] 0]
    set figures [list $label [llength $names] [format %.1f $area] [format %.2f [expr {100.0 * $area / $total}]]]
    foreach corner $::corners {
      lappend figures {*}[corner_figures [dict get $::tables $level $corner] $names]
    }
    return [format $::row_format {*}$figures]
  }

  proc select {level args} {
    set names {}
    dict for {name row} [dict get $::tables $level FF] {
      set matched 1
      foreach {column pattern} $args {
        if {![string match $pattern [dict get $row $column]]} {
          set matched 0
        }
      }
      if {$matched} {
        lappend names $name
      }
    }
    return $names
  }

  # The largest kinds among the cells in names, as "kind (count)".
  proc largest_kinds {level names count} {
    set kinds {}
    foreach name $names {
      dict incr kinds [dict get $::tables $level FF $name kind]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $kinds]]
    set listed {}
    foreach {kind cells} [lrange $ranked 0 [expr {2 * $count - 1}]] {
      lappend listed "$kind ($cells)"
    }
    return [join $listed ", "]
  }

  # TABLES
  foreach level $levels {
    foreach corner $corners {
      if {[catch {read_table [file join $out ${level}_[string tolower $corner].tsv]} rows]} {
        puts "FAIL  table $level $corner: $rows"
        exit 1
      }
      if {[dict size $rows] != [lindex [dict get $facts $level $corner cells] 0]} {
        puts "FAIL  table $level $corner: [dict size $rows] rows for [dict get $facts $level $corner cells] cells"
        exit 1
      }
      dict set tables $level $corner $rows
    }
    if {[lsort [dict keys [dict get $tables $level FF]]] ne [lsort [dict keys [dict get $tables $level SS]]]} {
      puts "FAIL  tables $level: FF and SS list different hold cells"
      exit 1
    }
  }

  # SUMMARY
  set summary [open [file join $out summary.txt] w]
  set header [format $row_format class cells "area um2" "std %" \
    "FF launch" "range" "capture" "range" "skew" "later" "slack" \
    "SS launch" "range" "capture" "range" "skew" "later" "slack"]
  foreach level $levels {
    set ff [dict get $facts $level FF]
    lassign [dict get $ff area] area std_cells
    lassign [dict get $ff counted] named_hb named_other hb_unnamed
    puts $summary "[string toupper $level] ([lindex [dict get $ff design] 0], [lindex [dict get $ff db] 0])"
    puts $summary ""
    puts $summary [format "Counted %d cells named hold<N> on HB*xp67 masters, %d named hold<N> on other masters (%s)\
      and %d HB*xp67 cells with other names." $named_hb $named_other \
      [expr {$named_other ? [lindex [dict get $ff other_masters] 0] : "none"}] $hb_unnamed]
    puts $summary [format "The standard cells take %.1f um2 in %d cells, without macros, taps, fill, decaps and antenna diodes." \
      $area $std_cells]
    puts $summary "The sessions took [dict get $ff seconds] s at FF and [dict get $facts $level SS seconds] s at SS."
    puts $summary ""
    puts $summary $header
    puts $summary [string repeat - [string length $header]]
    if {$level eq "top"} {
      set classes {pass-through {bank input} {bank output} {request port} {response port} ring scan other}
    } else {
      set classes {{input port} {output port} scan {SRAM pins} other}
    }
    if {[llength [select $level class unconstrained]] > 0} {
      lappend classes unconstrained
    }
    foreach class $classes {
      set names [select $level class $class]
      puts $summary [table_row $level $class $names]
      if {$class eq "pass-through"} {
        foreach kind {{dma_wd_in to stage 1} {stage 1 to stage 2} {stage 2 to dma_wd_out} {other pass-through}} {
          set part [select $level class $class kind $kind]
          if {[llength $part] > 0 || $kind ne "other pass-through"} {
            puts $summary [table_row $level "  $kind" $part]
          }
        }
      } elseif {[string match "bank *" $class]} {
        foreach orientation [dict get $ff orientations] {
          lassign $orientation orient banks
          puts $summary [table_row $level "  $orient ([join $banks {, }])" [select $level class $class kind "* $orient"]]
          foreach bank $banks {
            puts $summary [table_row $level "    $bank" [select $level class $class kind "$bank *"]]
          }
        }
      }
    }
    puts $summary [string repeat - [string length $header]]
    puts $summary [table_row $level "all hold cells" [dict keys [dict get $tables $level FF]]]
    puts $summary ""
    foreach class $classes {
      set names [select $level class $class]
      if {[llength $names] > 0 && ![string match "bank *" $class] && $class ne "pass-through"} {
        puts $summary "Largest kinds of $class: [largest_kinds $level $names 4]."
      }
    }
    set moved {}
    dict for {name row} [dict get $tables $level SS] {
      set class [dict get $tables $level FF $name class]
      if {[dict get $row class] ne $class} {
        lappend moved "$name from $class to [dict get $row class]"
      }
    }
    set text "[llength $moved] cells have their worst SS path in another class than at FF"
    if {[llength $moved] > 0} {
      set shown [lrange $moved 0 4]
      if {[llength $moved] > 5} {
        lappend shown "[expr {[llength $moved] - 5}] more"
      }
      append text " ([join $shown {, }])"
    }
    puts $summary "$text."
    puts $summary ""
  }
  puts $summary "A cell's class is that of the worst min path through its input at FF, and the SS columns time the\
    worst SS path through the same cells. Launch is the early clock arrival at the startpoint's clock pin\
    (at the reference flop for a port), capture the late arrival at the endpoint's, both in ps. Skew is the\
    mean of capture minus launch before the reconvergence credit, and later is the share of cells whose\
    capture comes after launch. A bank's own tree lies inside its Liberty arcs, so the bank crossings of\
    the top are timed to the partition clock pin."
  close $summary
  set handle [open [file join $out summary.txt]]
  puts [read $handle]
  close $handle
  puts "HOLD CLASSES DONE"
  exit 0
}

# SESSION
set level [session_setting HOLD_LEVEL]
set libraries [corner_libraries [session_setting HOLD_CORNER] [session_setting HOLD_WORK]]
if {[session_setting HOLD_BANK_LIB] ne ""} {
  lappend libraries [session_setting HOLD_BANK_LIB]
}
read_libraries $libraries
read_db [session_setting HOLD_DB]
read_spef [session_setting HOLD_SPEF]
set ::clock_tree_built 1
read_sdc [session_setting HOLD_SDC]
if {[llength [all_clocks]] == 0} {
  error "no clock defined by [session_setting HOLD_SDC]"
}
# Every query crossing between clk and ring_clk warns that the clocks share no period. Their
# crossings carry max delays without hold checks, so the warning is dropped.
suppress_message STA 1010

# CELLS
# The database escapes the brackets in instance names, and the timer shows them bare.
proc bare {name} {
  return [string map [list {\[} \[ {\]} \]] $name]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set std_cells 0
set named_hb 0
set named_other 0
set hb_unnamed 0
set other_masters {}
set hold_cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [bare [$inst getName]]
  if {[$master isBlock]} {
    dict set macros $name [$master getName]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set area [expr {$area + $cell_area}]
  incr std_cells
  set named [regexp {(^|/)hold\d+$} $name]
  set delay_cell [regexp {^HB[1-4]xp67_} [$master getName]]
  if {$named && $delay_cell} {
    incr named_hb
  } elseif {$named} {
    incr named_other
    dict incr other_masters [$master getName]
  } elseif {$delay_cell} {
    incr hb_unnamed
  } else {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $inputs] != 1} {
    error "$name ([$master getName]) has the inputs '$inputs', one expected"
  }
  dict set hold_cells $name [list [$master getName] $cell_area [lindex $inputs 0]]
}
if {[dict size $hold_cells] == 0} {
  error "no hold cells in [session_setting HOLD_DB]"
}

# PLACES
# The pass-through flops are found by name. Each stage must hold one flop per bit of dma_wd_in.
set banks {}
set orientations {}
if {$level eq "top"} {
  set width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {dma_wd_in\[*\]}]]
  set stage_flops {stage1 0 stage2 0}
  foreach inst [$block getInsts] {
    if {[regexp {^u_passthrough/stage\[\d+\]} [bare [$inst getName]]]} {
      dict incr stage_flops stage1
    } elseif {[regexp {^u_passthrough/data_out\[\d+\]} [bare [$inst getName]]]} {
      dict incr stage_flops stage2
    }
  }
  dict for {stage count} $stage_flops {
    if {$width == 0 || $count != $width} {
      error "$count flops found for pass-through $stage, dma_wd_in has $width bits"
    }
  }
  dict for {name master} $macros {
    if {$master eq "wfvbc_bank"} {
      set orient [[$block findInst $name] getOrient]
      dict set banks $name $orient
      dict lappend orientations $orient $name
    }
  }
  if {[dict size $banks] == 0} {
    error "no wfvbc_bank instance in [session_setting HOLD_DB]"
  }
}

# Where a path starts or ends: {port BASE}, {macro INSTANCE PIN}, {stage1 PIN}, {stage2 PIN} or {flop OWNER PIN},
# where OWNER is the first level of the instance's path without generate indices.
proc place {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [list port [regsub {\[\d+\]$} $name ""]]
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  set pin_name [string range $name [expr {[string length $instance] + 1}] end]
  if {[dict exists $::macros $instance]} {
    return [list macro $instance [regsub {\[\d+\]$} $pin_name ""]]
  }
  if {$::level eq "top" && [regexp {^u_passthrough/stage\[\d+\]} $instance]} {
    return [list stage1 $pin_name]
  }
  if {$::level eq "top" && [regexp {^u_passthrough/data_out\[\d+\]} $instance]} {
    return [list stage2 $pin_name]
  }
  set owner [expr {[string first / $instance] < 0 ? "top" : [regsub -all {\[\d+\]} [lindex [split $instance /] 0] ""]}]
  return [list flop $owner $pin_name]
}

proc owner {place} {
  return [expr {[lindex $place 0] in {stage1 stage2} ? "u_passthrough" : [lindex $place 1]}]
}

proc port_name {from to} {
  return [expr {[lindex $from 0] eq "port" ? [lindex $from 1] : [lindex $to 1]}]
}

proc is_scan {from to} {
  return [expr {([lindex $to 0] ne "port" && [lindex $to end] in {SI scan_in})
    || ($from eq {port scan_in}) || ($to eq {port scan_out})}]
}

# CLASSES
proc classify_top {from to from_clock to_clock} {
  set kind "[owner $from] to [owner $to]"
  if {[is_scan $from $to]} {
    return [list scan $kind]
  }
  if {$from eq {port dma_wd_in} && [lindex $to 0] eq "stage1"} {
    return [list pass-through "dma_wd_in to stage 1"]
  }
  if {[lindex $from 0] eq "stage1" && [lindex $to 0] eq "stage2"} {
    return [list pass-through "stage 1 to stage 2"]
  }
  if {[lindex $from 0] eq "stage2" && $to eq {port dma_wd_out}} {
    return [list pass-through "stage 2 to dma_wd_out"]
  }
  if {"u_passthrough" in [list [owner $from] [owner $to]] || $from eq {port dma_wd_in} || $to eq {port dma_wd_out}} {
    return [list pass-through "other pass-through"]
  }
  # A path from one bank straight into another counts as the second bank's input.
  if {[lindex $to 0] eq "macro"} {
    set bank [lindex $to 1]
    return [list "bank input" "$bank [dict get $::banks $bank]"]
  }
  if {[lindex $from 0] eq "macro"} {
    set bank [lindex $from 1]
    return [list "bank output" "$bank [dict get $::banks $bank]"]
  }
  if {$from in {{port req_valid} {port req_data}} || $to eq {port req_ready}} {
    return [list "request port" [port_name $from $to]]
  }
  if {$from eq {port resp_ready} || $to in {{port resp_valid} {port resp_data}}} {
    return [list "response port" [port_name $from $to]]
  }
  if {"ring_clk" in [list $from_clock $to_clock]
      || [regexp {^(ring_|u_ring_node|u_bridge_)} [owner $from]] || [regexp {^(ring_|u_ring_node|u_bridge_)} [owner $to]]} {
    return [list ring $kind]
  }
  return [list other $kind]
}

proc classify_bank {from to from_clock to_clock} {
  set kind "[owner $from] to [owner $to]"
  if {[is_scan $from $to]} {
    return [list scan $kind]
  }
  if {[lindex $to 0] eq "macro"} {
    return [list "SRAM pins" "to SRAM [lindex $to 2]"]
  }
  if {[lindex $from 0] eq "macro"} {
    return [list "SRAM pins" "from SRAM [lindex $from 2]"]
  }
  if {[lindex $from 0] eq "port"} {
    return [list "input port" [lindex $from 1]]
  }
  if {[lindex $to 0] eq "port"} {
    return [list "output port" [lindex $to 1]]
  }
  return [list other $kind]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# PATHS
# The worst min path through each cell's input, over every path group.
set table [open [session_setting HOLD_TABLE] w]
puts $table [join $columns \t]
dict for {name cell} $hold_cells {
  lassign $cell master cell_area input
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -through [get_pins $input]] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $table [join [list $name $master [format %.5f $cell_area] unconstrained - - - - - - - -] \t]
    continue
  }
  # Everything is read off the path before the clock pin's arrival is asked for, because that query
  # can release the path ends of the last search.
  set path [$worst path]
  set start [$path start_path]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> start_clock edge]} {
    error "unparsed tag '[$start tag]' at the start of the path through $input"
  }
  set start_pin [get_property $worst startpoint]
  set end_pin [get_property $worst endpoint]
  set end_clock [get_property $worst endpoint_clock]
  set end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "-" : [get_name $end_clock]}]
  set capture [$worst target_clk_delay]
  set slack [$worst slack]
  set start_arrival [$start arrival]
  set pins [$path pins]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start_pin]]

  # The func SDCs put every min input delay at 0 on the reference flop, so a port's arrival is that
  # flop's early clock arrival.
  if {[$start_pin is_top_level_port]} {
    set launch $start_arrival
  } else {
    if {$index < 0 || $index + 1 >= [llength $pins]} {
      error "no clock pin before [get_full_name $start_pin] on the path through $input"
    }
    set clock_pin [lindex $pins [expr {$index + 1}]]
    set property [expr {$edge eq "^" ? "arrival_min_rise" : "arrival_min_fall"}]
    set launch [sta::time_ui_sta [get_property $clock_pin $property]]
  }
  set from [place $start_pin]
  set to [place $end_pin]
  lassign [classify_$level $from $to $start_clock $end_clock] class kind
  puts $table [join [list $name $master [format %.5f $cell_area] $class [get_full_name $start_pin] \
    [get_full_name $end_pin] [ps $launch] [ps $capture] [ps $slack] $kind $start_clock $end_clock] \t]
}
close $table

result cells [dict size $hold_cells]
result counted $named_hb $named_other $hb_unnamed
result other_masters [join [lmap {master count} $other_masters {format "%d %s" $count $master}] ", "]
result area [format %.3f $area] $std_cells
result design [$block getName]
result db [file tail [session_setting HOLD_DB]]
result orientations {*}[lmap {orient names} $orientations {list $orient [lsort $names]}]
puts "SESSION DONE"
