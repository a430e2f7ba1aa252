set block [ord::get_db_block]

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

# REPAIR MARGINS
# The long bank request nets leave repair at the slew limit and detailed
# placement then pushes some over it, so repair keeps a margin. Wires are
# also cut at max_wire_length: in top_002 a BUFx2 drove the 250 um from
# scan_in[17] to the upper bank (267 ps of wire), which flat timing found
# 33 ps short, since the views' timing did not see it.
set repair_margins {-slew_margin 10 -cap_margin 10 -max_wire_length 120}

# FAN-OUT
# Nets with many loads read far slower on extracted wires than on any
# estimate: in sdc_trial_001 a BUFx10 drove 109 loads in the skid buffer,
# 159 ps at its far loads on placement estimates and 370 ps extracted,
# against the 320 ps limit. Split at global route instead (slew_trial_001),
# the nets got BUFx2 fan-out buffers of 32 loads, which repair sized on
# estimates that did not yet hold their new wires: 132 pins over, up to
# 448 ps. Repair here splits every signal net to 32 loads at most, so that
# the tree's repair and global route size the new buffers on their wires.
# The limit holds only in this flow, not in sign-off's checks.
set_max_fanout 32 [current_design]
