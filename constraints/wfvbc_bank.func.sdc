# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low, so every flop takes its D input
# and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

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

# RESPONSE INTERFACE
set response_ports [get_ports {resp_valid resp_data[*] init_done free_count[*]}]
set_output_delay {*}$outside -max 500 $response_ports
set_output_delay {*}$outside -min 0 $response_ports

# SCAN PORTS
# The scan ports carry no data in functional mode. They keep the interface
# budgets, so every path through them stays constrained without an exception.
set_input_delay {*}$outside -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
