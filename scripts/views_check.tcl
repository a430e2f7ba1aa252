set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]

# Run by tclsh, this file is the driver. It starts itself in openroad once, and that session reads
# the level's netlist, abstract and timing models side by side and prints what it found as RESULT
# lines. The driver compares them.
if {[info commands read_liberty] eq ""} {
  # DRIVER
  set options [parse_options {
    level wfvbc
    views build/LEVEL/views
    vars build/LEVEL/orfs/objects/asap7/LEVEL/base/vars.tcl
    db build/LEVEL/6_final.odb
    corners {ss tt ff}
    out build/own_checks/views_check
    timeout 600
  } $argv]
  set level [dict get $options level]
  foreach key {views vars db} {
    dict set options $key [string map [list LEVEL $level] [dict get $options $key]]
  }
  set views [dict get $options views]
  set corners [dict get $options corners]
  set out [dict get $options out]
  file mkdir $out
  set failures 0
  set summary [open $out/summary.txt w]
  proc say {line} {
    puts $line
    puts $::summary $line
  }
  proc fail {name detail} {
    incr ::failures
    say "FAIL  $name: $detail"
  }

  # INPUTS
  set netlist $views/$level.v
  set abstract $views/$level.lef
  set needed [list $netlist $abstract [dict get $options vars]]
  foreach corner $corners {
    lappend needed $views/${level}_$corner.lib
  }
  foreach path [missing_inputs $needed] {
    fail inputs "missing $path"
  }

  # The final database is optional unless it was asked for by name.
  set db [dict get $options db]
  if {![file isfile $db]} {
    if {"-db" in $argv} {
      fail inputs "missing $db"
    } else {
      say "INFO  size: no final database $db, the abstract's size is not compared"
    }
    set db ""
  }

  # SESSION
  set settings [list VIEWS_LEVEL $level VIEWS_DIR $views VIEWS_VARS [dict get $options vars] \
    VIEWS_DB $db VIEWS_CORNERS $corners]
  if {[catch {run_session openroad $script $settings $out/session.log [dict get $options timeout] 1} results]} {
    fail session $results
    set results {}
  }

  # Each view's pins with their directions, and each corner's arcs as {from to role}
  set pins {}
  set shapes {}
  set clocks {}
  set arcs {}
  set sizes {}
  set supplies {}
  foreach result $results {
    set rest [lrange $result 1 end]
    switch -- [lindex $result 0] {
      read {
        lassign $rest view path
        say "INFO  $view: read $path"
      }
      fail {
        lassign $rest name detail
        fail $name "$detail, see $out/session.log"
      }
      pin {
        lassign $rest view name direction
        dict set pins $view $name $direction
      }
      shapes {
        lassign $rest name count layers
        dict set shapes $name [list $count $layers]
      }
      clock {
        lassign $rest corner name
        dict lappend clocks $corner $name
      }
      arc {
        lassign $rest corner from to role
        dict lappend arcs $corner [list $from $to $role]
      }
      size {
        lassign $rest what width height
        dict set sizes $what [list $width $height]
      }
      supply {
        lappend supplies [lindex $rest 0]
      }
    }
  }

  # SUPPLY PINS
  # write_timing_model writes the block's supply pins as plain inputs without arcs. The pins that
  # the abstract marks as supply are therefore set apart from each model's pins.
  set set_apart {}
  foreach corner $corners {
    foreach name $supplies {
      if {[dict exists $pins $corner $name]} {
        dict unset pins $corner $name
        dict lappend set_apart $corner $name
      }
    }
  }

  proc describe {view {noun pins}} {
    set counts {}
    dict for {name direction} [dict get $::pins $view] {
      dict incr counts $direction
    }
    set parts [lmap {direction count} [lsort -stride 2 $counts] {format "%d %s" $count $direction}]
    return "[dict size [dict get $::pins $view]] $noun ([join $parts {, }])"
  }

  # Mismatches are listed one a line, up to a limit for each view and kind.
  proc listed {name lines} {
    set limit 20
    foreach line [lrange $lines 0 [expr {$limit - 1}]] {
      fail $name $line
    }
    if {[llength $lines] > $limit} {
      fail $name "and [expr {[llength $lines] - $limit}] more"
    }
  }

  # PINS AGAINST THE NETLIST
  set views_read [concat lef $corners]
  if {![dict exists $pins netlist]} {
    fail netlist "no ports read from $netlist, the views are not compared"
  } else {
    set ports [dict get $pins netlist]
    say "INFO  netlist: module $level, [describe netlist ports]"
    foreach view $views_read {
      if {![dict exists $pins $view]} {
        continue
      }
      say "INFO  $view: [describe $view]"
      if {[dict exists $set_apart $view]} {
        say "INFO  $view: supply pins [join [dict get $set_apart $view] { }] set apart"
      }
      set view_pins [dict get $pins $view]
      set missing {}
      set extra {}
      set turned {}
      dict for {name direction} $ports {
        if {![dict exists $view_pins $name]} {
          lappend missing "netlist port $name ($direction) has no pin"
        } elseif {[dict get $view_pins $name] ne $direction} {
          lappend turned "pin $name is [dict get $view_pins $name], the netlist port is $direction"
        }
      }
      dict for {name direction} $view_pins {
        if {![dict exists $ports $name]} {
          lappend extra "pin $name ($direction) is no netlist port"
        }
      }
      listed "$view pins" [concat $missing $extra $turned]
      if {[llength $missing] + [llength $extra] + [llength $turned] == 0} {
        say "INFO  $view pins: all [dict size $ports] netlist ports, same directions"
      }
    }
  }

  # ABSTRACT SHAPES
  if {[dict exists $pins lef]} {
    set bare {}
    set layers {}
    dict for {name figures} $shapes {
      lassign $figures count pin_layers
      if {$count == 0} {
        lappend bare "pin $name has no shape on a layer"
      }
      lappend layers {*}$pin_layers
    }
    listed "lef shapes" $bare
    say "INFO  lef shapes: [dict size $shapes] pins, [llength $bare] without a shape, layers [join [lsort -unique $layers] { }]"
  }

  # ABSTRACT SIZE
  if {[dict exists $sizes lef]} {
    lassign [dict get $sizes lef] width height
    say [format "INFO  lef size: %.3f x %.3f um" $width $height]
    if {[dict exists $sizes die]} {
      lassign [dict get $sizes die] die_width die_height
      if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        fail "lef size" [format "%.3f x %.3f um, the die of %s is %.3f x %.3f um" \
          $width $height $db $die_width $die_height]
      } else {
        say [format "INFO  lef size: same as the die of %s" $db]
      }
    }
  }

  # TIMING ARCS
  # A clock is a pin that the Liberty flags as clock. Every other input needs a setup and a hold
  # arc from a clock, and every output an arc from a clock, except the pins that the model's SDC
  # holds constant by case analysis, which write_timing_model leaves without arcs, and the
  # asynchronous inputs whose hold it sets false from the port, which keep their setup arc only.
  set constant {}
  set no_hold {}
  set timing_sdc $views/$level.timing.sdc
  if {[file isfile $timing_sdc]} {
    set handle [open $timing_sdc]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
        lappend constant {*}$names
      }
      if {[regexp {^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
        lappend no_hold {*}$names
      }
    }
    close $handle
    say "INFO  arcs: constant by case analysis in $timing_sdc: [expr {[llength $constant] ? [join $constant { }] : "none"}]"
    say "INFO  arcs: hold set false from the port in $timing_sdc: [expr {[llength $no_hold] ? [join $no_hold { }] : "none"}]"
  } else {
    say "INFO  arcs: no $timing_sdc, no pin is taken as constant"
  }
  foreach corner $corners {
    if {![dict exists $pins $corner]} {
      continue
    }
    set corner_clocks [expr {[dict exists $clocks $corner] ? [dict get $clocks $corner] : {}}]
    if {[llength $corner_clocks] == 0} {
      fail "$corner clock" "no pin of $level is flagged as clock"
    } else {
      say "INFO  $corner clock: [join $corner_clocks { }]"
    }
    set roles {}
    set setup {}
    set hold {}
    set launch {}
    set unflagged {}
    foreach arc [expr {[dict exists $arcs $corner] ? [dict get $arcs $corner] : {}}] {
      lassign $arc from to role
      dict incr roles $role
      set from_clock [expr {$from in $corner_clocks}]
      switch -- $role {
        setup - hold {
          if {$from_clock} {
            dict set $role $to 1
          } else {
            dict set unflagged $from 1
          }
        }
        "Reg Clk to Q" {
          if {$from_clock} {
            dict set launch $to 1
          } else {
            dict set unflagged $from 1
          }
        }
      }
    }
    say "INFO  $corner arcs: [join [lmap {role count} [lsort -stride 2 $roles] {format "%s %d" $role $count}] {, }]"
    set bad [lmap name [dict keys $unflagged] {format "pin %s clocks registers but is not flagged as clock" $name}]
    dict for {name direction} [dict get $pins $corner] {
      if {$name in $corner_clocks || $name in $constant} {
        continue
      }
      if {$direction eq "input"} {
        foreach role {setup hold} {
          if {$role eq "hold" && $name in $no_hold} {
            continue
          }
          if {![dict exists [set $role] $name]} {
            lappend bad "input $name has no $role arc from a clock"
          }
        }
      } elseif {![dict exists $launch $name]} {
        lappend bad "$direction $name has no arc from a clock"
      }
    }
    listed "$corner arcs" $bad
  }

  set checked [join [concat netlist $views_read] {, }]
  say "VIEWS CHECK [expr {$failures ? "FAIL" : "PASS"}]: $level, $checked, $failures failed"
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

# SESSION
set level [session_setting VIEWS_LEVEL]
set views [session_setting VIEWS_DIR]
proc failed {name detail} {
  result fail $name [string map {\n " " \t " "} $detail]
}

# PLATFORM
# The cells and macros that the netlist instantiates, as the level's own flow read them.
set platform 0
if {[file isfile [session_setting VIEWS_VARS]]} {
  if {[catch {
    source [session_setting VIEWS_VARS]
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    set libraries {}
    foreach library [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      if {$library ni $libraries} {
        lappend libraries $library
      }
    }
    read_libraries $libraries
  } message]} {
    failed platform "cannot read the platform files of [session_setting VIEWS_VARS]: $message"
  } else {
    set platform 1
  }
}

# NETLIST
set netlist $views/$level.v
if {$platform && [file isfile $netlist]} {
  if {[catch {
    read_verilog $netlist
    link_design $level
  } message]} {
    failed netlist "cannot link $level from $netlist: $message"
  } else {
    result read netlist $netlist
    foreach bterm [[ord::get_db_block] getBTerms] {
      result pin netlist [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }
}

# ABSTRACT
# The abstract is read after the link, so its macro cannot stand in for the netlist's module.
set abstract $views/$level.lef
if {$platform && [file isfile $abstract]} {
  set known [[ord::get_db] getLibs]
  if {[catch {read_lef $abstract} message]} {
    failed lef "cannot read $abstract: $message"
  } else {
    set master NULL
    foreach library [[ord::get_db] getLibs] {
      if {$library ni $known} {
        set master [$library findMaster $level]
      }
    }
    if {$master eq "NULL"} {
      failed lef "no macro $level in $abstract"
    } else {
      result read lef $abstract
      set dbu [[ord::get_db] getDbuPerMicron]
      result size lef [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set count 0
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
              incr count
              lappend layers [$layer getName]
            }
          }
        }
        result shapes $name $count [lsort -unique $layers]
        # Supply pins have no netlist port.
        if {[$mterm getSigType] in {POWER GROUND}} {
          result supply $name
        } else {
          result pin lef $name [string tolower [$mterm getIoType]]
        }
      }
    }
  }
}

# TIMING MODELS
proc liberty_libraries {} {
  set libraries {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend libraries [$iterator next]
  }
  $iterator finish
  return $libraries
}

proc port_bits {port} {
  if {![$port has_members]} {
    return [list $port]
  }
  set bits {}
  set iterator [$port member_iterator]
  while {[$iterator has_next]} {
    lappend bits {*}[port_bits [$iterator next]]
  }
  $iterator finish
  return $bits
}

set directions {input input output output bidirect inout tristate output internal internal}
foreach corner [session_setting VIEWS_CORNERS] {
  set path $views/${level}_$corner.lib
  if {![file isfile $path]} {
    continue
  }
  set known [liberty_libraries]
  if {[catch {read_liberty $path} message]} {
    failed "$corner lib" "cannot read $path: $message"
    continue
  }
  set cell NULL
  foreach library [liberty_libraries] {
    if {$library ni $known} {
      set cell [$library find_liberty_cell $level]
    }
  }
  if {$cell eq "NULL" || $cell eq ""} {
    failed "$corner lib" "no cell $level in $path"
    continue
  }
  result read $corner $path
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    foreach bit [port_bits $port] {
      set direction [get_property $bit direction]
      if {[dict exists $directions $direction]} {
        set direction [dict get $directions $direction]
      }
      result pin $corner [$bit name] $direction
      if {[get_property $bit is_clock]} {
        result clock $corner [$bit name]
      }
    }
  }
  $iterator finish
  # The clock's insertion arcs have no from pin.
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from_names [expr {$from eq "NULL" ? "-" : [lmap bit [port_bits $from] {$bit name}]}]
    foreach from_name $from_names {
      foreach to [port_bits [$arc_set to]] {
        result arc $corner $from_name [$to name] [$arc_set role]
      }
    }
  }
}

# FINAL DATABASE
# A database of its own, since the session's database already holds the linked netlist.
set db_path [session_setting VIEWS_DB]
if {$db_path ne ""} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $db_path} message]} {
    failed die "cannot read $db_path: $message"
  } else {
    set block [[$db getChip] getBlock]
    set die [$block getDieArea]
    set dbu [$db getDbuPerMicron]
    result size die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]
  }
  odb::dbDatabase_destroy $db
}
puts "SESSION DONE"
