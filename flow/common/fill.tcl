source $::env(FLOW_DIR)/common/open.tcl
open_stage_db

# FILL
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires. The taps stay where they are.
set fillers {}
foreach cell $::env(FILL_CELLS) {
  if {[string match FILLER* $cell]} {
    lappend fillers $cell
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# EMPTY SITES
# Every row must be full after fill.
set block [ord::get_db_block]
set site_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_area [expr {$site_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set empty [expr {($site_area - $cell_area) / ($site_area)}]
puts [format "fill: %.4f%% of the row area left empty" [expr {100 * $empty}]]
if {$empty > 1e-6} {
  error "rows are not filled"
}

write_stage_db
