source $::env(FLOW_DIR)/common/open.tcl
open_stage_db

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 STRAPS CLEAR OF THE SRAM PINS
# An M5 strap over a column of SRAM pins leaves the router no room for the
# V4 cuts beside the pins, and the first routing pass had about 800 V4 and
# M5 shorts there with a VDD strap over the west column's pin edge. The
# straps' offset is chosen so that each VDD and VSS pair lies as far as it
# can from both pin columns. pdngen centres the first strap at the core's
# left edge plus the offset.
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pin_columns {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  lappend pin_columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set best_offset ""
set best_clearance -1
for {set step 0} {$step * 0.048 < $strap_pitch} {incr step} {
  set offset [expr {$step * 0.048}]
  set start [expr {$core_left + $offset - $strap_width / 2}]
  set clearance $strap_pitch
  foreach x $pin_columns {
    set from_start [expr {fmod($x - $start + 100 * $strap_pitch, $strap_pitch)}]
    if {$from_start < $pair_width} {
      set clearance 0
    } else {
      set clearance [expr {min($clearance, $from_start - $pair_width, $strap_pitch - $from_start)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
puts [format "pdn: M5 offset %.3f um, %.2f um from the nearest SRAM pin column" $best_offset $best_clearance]

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 straps cover the block, and the M6
# straps are the supply pins that the top joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $best_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supplies are M4 stripes across each macro. The core's M5 straps
# run over the macros and drop onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_256x64} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach x $pin_columns {
        set x [expr {round($x * $dbu)}]
        if {[$wire xMin] < $x + 250 && [$wire xMax] > $x - 250} {
          error "an M5 $net strap at [$wire xMin] lies within 0.25 um of an SRAM pin column"
        }
      }
    }
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

write_stage_db
