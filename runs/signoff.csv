name,figure,value
scatter_slice,bench_evict_stall_cycles,7
scatter_slice,bench_first_field_cycles,25
scatter_slice,bench_line_rate_pct,100
scatter_slice,bench_workload_end_ns,3950.7
scatter_slice,bench_workload_start_ns,26.2
scatter_slice,cell_area_um2,11593.9
scatter_slice,core_area_um2,26462.4
scatter_slice,die_area_um2,27172.5
scatter_slice,excepted_endpoints,2592
scatter_slice,exceptions,11
scatter_slice,hold_slack_ns,0.01183
scatter_slice,max_delays_ns,0.64
scatter_slice,period_ns,0.64
scatter_slice,power_mw,50.8094
scatter_slice,setup_slack_ns,0.03073
scatter_slice,synth_cells,60505
scatter_slice,timed_endpoints,142840
scatter_slice,wire_length_um,537690
