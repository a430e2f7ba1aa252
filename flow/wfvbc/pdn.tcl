source $::env(FLOW_DIR)/common/open.tcl
open_stage_db
read_slow_libraries

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# UPPER LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops any drop analysis
# (PSM-0021). These are the extraction rules' values, per micron of minimum
# width in the Liberty units, so the libraries are read first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Rails on M1 and M2 in the spine, straps on M5 to M7 there, and an M8/M9 mesh
# over the whole die whose straps are the block's supply pins. The mesh crosses
# the banks unbroken: with the M8 cut at the bank edges, the spine met the bank
# columns only at via slivers of 30 nm, and its grid was open. VDD and VSS
# alternate evenly on M8 and M9, since 1.6 um wires there need 1 um of spacing.
set upper_width 1.6
set upper_pitch 21.6
set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch \
  -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch \
  -offset 5.0 -extend_to_boundary

# The deck wants 45 nm between V6 cuts and more than pdngen's spacing between
# V8 cuts, so those arrays get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The banks' supply pins are M6 straps across each bank. M7 straps over every
# bank drop onto them and rise to the mesh's M8.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells wfvbc_bank -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bank -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set block [ord::get_db_block]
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

# Every bank's M6 pins must take vias from the partition grid.
proc via_bottom {wire} {
  set via [$wire getBlockVia]
  if {$via eq "NULL"} {
    set via [$wire getTechVia]
  }
  return [[$via getBottomLayer] getName]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wfvbc_bank"} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [via_bottom $wire] ne "M6"} {
          continue
        }
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "no M6 vias join [$inst getName] to $net"
    }
    puts "pdn: [$inst getName] $net $vias M6-M7 vias"
  }
}

# M7 OVER THE BANKS
# The banks' abstracts block M1 to M6, so any V6 via over a bank shorts to
# its blockage. In top_004 the router ran a signal on the M7 track 46 nm
# inside u_bank0's east edge and dropped two vias onto M6 there, shorts that
# 60 iterations did not clear. Signals are kept off M7 over every bank, where
# only the grid's straps run. The blockage is left out of the GDS.
set m7 [[$block getTech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wfvbc_bank"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

write_stage_db
