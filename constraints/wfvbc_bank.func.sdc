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
# The top catches the response in its FIFOs a short wire from the bank's
# edge, so the bank holds its response 15 ps past the reference (a minimum
# of -15 ps), and the top's segment needs that much less of its own.
set response_ports [get_ports {resp_valid resp_data[*]}]
set_output_delay {*}$outside -max 500 $response_ports
set_output_delay {*}$outside -min -15 $response_ports

# STATUS
# init_done and free_count cross the spine to the register bridge at its
# foot, so the top's segment gets 640 ps and the bank the rest.
set status_ports [get_ports {init_done free_count[*]}]
set_output_delay {*}$outside -max 640 $status_ports
set_output_delay {*}$outside -min 0 $status_ports

# SCAN PORTS
# The scan ports carry no data in functional mode, and stay timed so that
# every path through them is constrained without an exception. The top joins
# them to its own scan ports, which carry the chip's budget of 500 ps, over
# the spine's wire, so the top's segment gets 880 ps in and 790 ps out and
# the bank the rest.
set_input_delay {*}$outside -max 880 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 790 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
