name,figure,value
qm_slice,bench_bist_window_end_ns,17618
qm_slice,bench_bist_window_start_ns,13866
qm_slice,bench_ops_per_kcycle,8000
qm_slice,bench_pop_latency_cycles,11
qm_slice,bench_window_end_ns,5003
qm_slice,bench_window_start_ns,2752
qm_slice,cell_area_um2,4395.04
qm_slice,core_area_um2,20026.8
qm_slice,die_area_um2,20352.3
qm_slice,excepted_endpoints,32
qm_slice,exceptions,5
qm_slice,hold_slack_ns,0.006129
qm_slice,max_delays_ns,10
qm_slice,period_ns,0.9375
qm_slice,power_mw,75.8534
qm_slice,setup_slack_ns,0.019857
qm_slice,synth_cells,20871
qm_slice,timed_endpoints,35307
qm_slice,wire_length_um,370621
