name,figure,value
wfvbc,bench_accepts_per_kcycle,1000
wfvbc,bench_cycles,72899
wfvbc,bench_head_latency_cycles,9
wfvbc,bench_window_end_ns,5556
wfvbc,bench_window_start_ns,1112
wfvbc,cell_area_um2,3594.48
wfvbc,core_area_um2,74293.1
wfvbc,die_area_um2,75475.6
wfvbc,excepted_endpoints,476
wfvbc,exceptions,26
wfvbc,hold_slack_ns,0.000383
wfvbc,max_delays_ns,11.111
wfvbc,period_ns,1.111
wfvbc,power_mw,154.308
wfvbc,setup_slack_ns,0.076832
wfvbc,synth_cells,11695
wfvbc,timed_endpoints,23474
wfvbc,wire_length_um,372660
wfvbc_bank,bench_accepts_per_kcycle,1000
wfvbc_bank,bench_cycles,72899
wfvbc_bank,bench_head_latency_cycles,9
wfvbc_bank,bench_window_end_ns,5556
wfvbc_bank,bench_window_start_ns,1112
wfvbc_bank,cell_area_um2,3373.62
wfvbc_bank,core_area_um2,13360.7
wfvbc_bank,die_area_um2,13925.1
wfvbc_bank,excepted_endpoints,0
wfvbc_bank,exceptions,2
wfvbc_bank,hold_slack_ns,0.005735
wfvbc_bank,period_ns,1.111
wfvbc_bank,power_mw,35.9539
wfvbc_bank,setup_slack_ns,0.006079
wfvbc_bank,synth_cells,21741
wfvbc_bank,timed_endpoints,17974
wfvbc_bank,wire_length_um,198279
