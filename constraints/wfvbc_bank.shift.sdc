# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high, so every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical Liberty view, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# REQUEST INTERFACE
set request_ports [get_ports {req_valid req_data[*] rst_n}]
set_input_delay {*}$outside -max 550 $request_ports
set_input_delay {*}$outside -min 0 $request_ports

# RESPONSE INTERFACE AND STATUS
# As in functional mode.
set response_ports [get_ports {resp_valid resp_data[*]}]
set_output_delay {*}$outside -max 500 $response_ports
set_output_delay {*}$outside -min -15 $response_ports
set status_ports [get_ports {init_done free_count[*]}]
set_output_delay {*}$outside -max 640 $status_ports
set_output_delay {*}$outside -min 0 $status_ports

# SCAN
# The top joins the scan ports to its own, which carry the chip's 2 ns
# shift budget, over the spine's wire, so the top's segment gets 3 ns.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
