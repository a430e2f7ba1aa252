source $::env(FLOW_DIR)/common/open.tcl

# One corner a session. With several loaded, every view would get the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set lib_lists {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES}
if {![dict exists $lib_lists $corner]} {
  error "unknown corner $corner"
}
set macro_libs $::env(ADDITIONAL_LIBS)
set corner_macro_libs ADDITIONAL_LIBS_[string toupper $corner]
if {[info exists ::env($corner_macro_libs)]} {
  set macro_libs $::env($corner_macro_libs)
}
source $::env(PLATFORM_TCL)
foreach lib [concat $::env([dict get $lib_lists $corner]) $macro_libs] {
  read_liberty $lib
}
open_stage_db
set name [[ord::get_db_block] getName]

# The SDC is the level's own without set_driving_cell, since
# write_timing_model would count the clock driver into every arc. A routed
# level brings its tree and its extracted parasitics. A placed one has an
# ideal clock and estimated wires.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(SET_RC_TCL)
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set placed 1
      break
    }
  }
  if {$placed} {
    estimate_parasitics -placement
  }
}

# The model carries no source latency, as in the flow's own abstracts.
set_clock_latency -source 0 [all_clocks]

# A view whose content is unchanged keeps its file and date, so that a level
# above, whose synthesis waits on the views' dates, is not built again for
# a change that does not reach them.
proc replace_if_changed {new path} {
  if {[file exists $path]} {
    set a [open $new rb]
    set b [open $path rb]
    set same [expr {[read $a] eq [read $b]}]
    close $a
    close $b
    if {$same} {
      file delete $new
      puts "views: $path unchanged"
      return
    }
  }
  file rename -force $new $path
  puts "views: $path written"
}

file mkdir $::env(VIEW_DIR)
set lib $::env(VIEW_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $lib.new
replace_if_changed $lib.new $lib
if {$corner eq "ss"} {
  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef.new
  replace_if_changed $lef.new $lef
}
