name,figure,value
scatter_engine,bench_evict_stall_cycles,7
scatter_engine,bench_first_field_cycles,17
scatter_engine,bench_first_line_cycles,24
scatter_engine,bench_line_rate_pct,100
scatter_engine,bench_workload_end_ns,3973.1
scatter_engine,bench_workload_start_ns,26.2
scatter_engine,cell_area_um2,24272.8
scatter_engine,core_area_um2,220657
scatter_engine,die_area_um2,222734
scatter_engine,excepted_endpoints,1476
scatter_engine,exceptions,17
scatter_engine,hold_slack_ns,0.003424
scatter_engine,max_delays_ns,0.64
scatter_engine,period_ns,0.64
scatter_engine,power_mw,44.4725
scatter_engine,setup_slack_ns,-0.131866
scatter_engine,synth_cells,90170
scatter_engine,timed_endpoints,403043
scatter_engine,wire_length_um,2.24883e+06
scatter_slice,bench_evict_stall_cycles,7
scatter_slice,bench_first_field_cycles,17
scatter_slice,bench_first_line_cycles,24
scatter_slice,bench_line_rate_pct,100
scatter_slice,bench_workload_end_ns,3973.1
scatter_slice,bench_workload_start_ns,26.2
scatter_slice,cell_area_um2,11746.7
scatter_slice,core_area_um2,26269.2
scatter_slice,die_area_um2,26977.4
scatter_slice,excepted_endpoints,42
scatter_slice,exceptions,12
scatter_slice,hold_slack_ns,0.012172
scatter_slice,max_delays_ns,0.64
scatter_slice,period_ns,0.64
scatter_slice,power_mw,51.8928
scatter_slice,setup_slack_ns,0.030838
scatter_slice,synth_cells,60604
scatter_slice,timed_endpoints,143008
scatter_slice,wire_length_um,550442
