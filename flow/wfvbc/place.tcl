source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/cell_report.tcl
open_stage_db
read_slow_libraries
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set reports $::env(REPORT_DIR)
file mkdir $reports

set block [ord::get_db_block]

# CELL CHOICE
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# REPAIR
# The cells come from global placement with the chains already stitched, so
# only the remaining ties are spread here.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout [join $tie /]
}
estimate_parasitics -placement

# BANK OUTPUT BUFFERS
# Each bank drives its outputs through its own BUFx2 output buffers, and
# some of those nets run 150 um up the spine to a dozen FIFO entries. Repair
# judged them under the slew limit on estimated wires, while the extracted
# routes of top_002 had 218 pins on 20 such nets over it (up to 0.44 ns at
# SS). Every bank output gets a buffer of the top's just outside the bank,
# beside its pin, which repair then sizes and the long wire hangs on.
set bank_buffer BUFx4_ASAP7_75t_R
set dbu [[$block getTech] getDbUnitsPerMicron]
detailed_placement
set bank_buffers 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "wfvbc_bank"} {
    continue
  }
  set outline [$bank getBBox]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    # The buffer goes 1.5 um out from the bank's edge nearest the pin.
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
      [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
    set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    set margin [expr {round(1.5 * $dbu)}]
    switch $side {
      0 { set x [expr {[$outline xMin] - $margin}] }
      1 { set x [expr {[$outline xMax] + $margin}] }
      2 { set y [expr {[$outline yMin] - $margin}] }
      3 { set y [expr {[$outline yMax] + $margin}] }
    }
    set name [format "bank_out_%s_%d" [$bank getName] [incr bank_buffers]]
    insert_buffer -buffer_cell $bank_buffer -net [$net getName] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
puts "place: $bank_buffers buffers at the banks' outputs"
estimate_parasitics -placement

# PORT BUFFERS AND SCAN ENABLE
# buffer_ports and repair_design pass over a net under case analysis. The scan
# enable switches in shift mode, so its case is lifted while its tree is built
# and the SDC is read again afterwards.
unset_case_analysis [get_ports scan_en]
# The long bank request nets leave repair at the slew limit and detailed
# placement then pushes some over it, so repair keeps a margin. Wires are
# also cut at max_wire_length: in top_002 a BUFx2 drove the 250 um from
# scan_in[17] to the upper bank (267 ps of wire), which flat timing found
# 33 ps short, since the views' timing did not see it.
set max_wire_length 120                 ;# um
buffer_ports
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length -verbose
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected after placement"
}

# REPORTS
estimate_parasitics -placement
set timing $reports/3_place_timing.rpt
report_wns > $timing
report_tns >> $timing
report_worst_slack -max >> $timing
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
utl::redirectFileAppendBegin $timing
report_worst_paths 3
utl::redirectFileEnd
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
utl::redirectFileBegin $reports/3_place_area.rpt
report_design_area
utl::redirectFileEnd
set slvt [report_cells $reports/3_place_cells.rpt]
puts [format "place: SLVT share %.1f%%" $slvt]

write_stage_db
