name,figure,value
estevan_wce,bench_cycles,7651
estevan_wce,bench_ingress_accept_pct,100
estevan_wce,bench_workload_end_ns,6721
estevan_wce,bench_workload_start_ns,3944
estevan_wce,cell_area_um2,10535
estevan_wce,core_area_um2,23312.1
estevan_wce,die_area_um2,24920.7
estevan_wce,excepted_endpoints,124
estevan_wce,exceptions,8
estevan_wce,hold_slack_ns,0.010277
estevan_wce,max_delays_ns,1
estevan_wce,period_ns,1.111
estevan_wce,power_mw,156.228
estevan_wce,setup_slack_ns,0.036033
estevan_wce,synth_cells,46764
estevan_wce,timed_endpoints,67070
estevan_wce,wire_length_um,633876
