name,figure,value
wfvbc_bank,bench_accepts_per_kcycle,1000
wfvbc_bank,bench_cycles,72899
wfvbc_bank,bench_head_latency_cycles,9
wfvbc_bank,bench_window_end_ns,5556
wfvbc_bank,bench_window_start_ns,1112
wfvbc_bank,cell_area_um2,3500.85
wfvbc_bank,core_area_um2,13360.7
wfvbc_bank,die_area_um2,13925.1
wfvbc_bank,excepted_endpoints,0
wfvbc_bank,exceptions,2
wfvbc_bank,hold_slack_ns,0.004201
wfvbc_bank,period_ns,1.111
wfvbc_bank,power_mw,35.89
wfvbc_bank,setup_slack_ns,0.015064
wfvbc_bank,synth_cells,21664
wfvbc_bank,timed_endpoints,17970
wfvbc_bank,wire_length_um,183484
