name,figure,value
qm_slice,bench_ops_per_kcycle,8000
qm_slice,bench_pop_latency_cycles,10
qm_slice,bench_window_end_ns,4822
qm_slice,bench_window_start_ns,2571
qm_slice,cell_area_um2,4293.75
qm_slice,core_area_um2,19978.5
qm_slice,die_area_um2,20289.5
qm_slice,excepted_endpoints,32
qm_slice,exceptions,5
qm_slice,hold_slack_ns,0.001492
qm_slice,max_delays_ns,10
qm_slice,period_ns,0.9375
qm_slice,power_mw,76.5223
qm_slice,setup_slack_ns,-0.050818
qm_slice,synth_cells,20744
qm_slice,timed_endpoints,35307
qm_slice,wire_length_um,397213
