# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable low, so every flop takes its D input and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# REQUEST PORT
set request_in [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 500 $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# RESPONSE PORT
set response_out [get_ports {resp_valid resp_data[*]}]
set_input_delay {*}$outside -max 445 [get_ports resp_ready]
set_input_delay {*}$outside -min 0 [get_ports resp_ready]
set_output_delay {*}$outside -max 445 $response_out
set_output_delay {*}$outside -min 0 $response_out

# PASS-THROUGH BUS
set_input_delay {*}$outside -max 555 [get_ports {dma_wd_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dma_wd_in[*]}]
set_output_delay {*}$outside -max 555 [get_ports {dma_wd_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dma_wd_out[*]}]

# REGISTER RING
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# SCAN
# The scan ports carry nothing in this mode. They get the request port's budget on the clock of
# their chain, so that every port stays timed.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 500 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 500 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

set_input_delay {*}$ring_outside -max 500 [get_ports {scan_in[31]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring_outside -max 500 [get_ports {scan_out[31]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[31]}]

# RESETS
# rst_n is asynchronous at the pin and reaches only the first stage of u_main_reset_sync. The zero
# input delay only anchors the path on clk. The wire is bounded to one clk period, and the hold
# check is dropped because the edge has no phase.
set main_reset_stage [get_pins u_main_reset_sync/meta*/D]
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to $main_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $main_reset_stage

# ring_rst_n likewise reaches only the first stage of u_ring_reset_sync, bounded to one ring_clk period.
set ring_reset_stage [get_pins u_ring_reset_sync/meta*/D]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_stage
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_stage

# RING BRIDGE, RING_CLK TO CLK
# The bridge request is a level that enters clk through u_request_sync. The wire is bounded to one
# clk period, and hold is dropped because the two clocks have no fixed phase.
set request_source [get_cells u_bridge_ring/request*]
set request_stage [get_pins u_bridge_main/u_request_sync/meta*/D]
set_max_delay 1111 -ignore_clock_latency -from $request_source -to $request_stage
set_false_path -hold -from $request_source -to $request_stage

# The ring node holds the access fields from before the request rises until the acknowledge has
# come back, and clk reads them only once the synchronized request is high. Their paths into clk
# are bounded to one clk period with no hold check.
set access_fields [get_cells {u_ring_node/access_write* u_ring_node/access_address* u_ring_node/access_data_lsb*}]
set_max_delay 1111 -ignore_clock_latency -from $access_fields -to [get_clocks clk]
set_false_path -hold -from $access_fields -to [get_clocks clk]

# RING BRIDGE, CLK TO RING_CLK
# The acknowledge level enters ring_clk through u_acknowledge_sync, bounded to one ring_clk period.
set acknowledge_source [get_cells u_bridge_main/acknowledge*]
set acknowledge_stage [get_pins u_bridge_ring/u_acknowledge_sync/meta*/D]
set_max_delay 10000 -ignore_clock_latency -from $acknowledge_source -to $acknowledge_stage
set_false_path -hold -from $acknowledge_source -to $acknowledge_stage

# The main half holds its answer while the acknowledge is high, and the ring half captures it
# only after the synchronized acknowledge rises. Bounded to one ring_clk period, no hold check.
set answer_fields [get_cells {u_bridge_main/answer_status* u_bridge_main/answer_data*}]
set_max_delay 10000 -ignore_clock_latency -from $answer_fields -to [get_clocks ring_clk]
set_false_path -hold -from $answer_fields -to [get_clocks ring_clk]
