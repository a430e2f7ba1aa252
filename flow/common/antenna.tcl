source $::env(FLOW_DIR)/common/open.tcl
open_stage_db
set reports $::env(REPORT_DIR)
file mkdir $reports

# ANTENNA CHECK AND REPAIR
# The kit's technology LEF states no antenna rules, so the check is expected
# to find nothing. Should it, diodes are not available and the nets are
# rerouted with jumpers.
set violations [check_antennas -report_file $reports/5_3_antenna.rpt]
puts "antenna: $violations violating nets"
if {$violations > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/5_3_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $reports/5_3_antenna.rpt]
  if {$violations > 0} {
    error "$violations nets still break the antenna rules"
  }
}

write_stage_db
