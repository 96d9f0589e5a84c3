name,figure,value
estevan_wce,bench_cycles,7650
estevan_wce,bench_ingress_accept_pct,100
estevan_wce,bench_workload_end_ns,6721
estevan_wce,bench_workload_start_ns,3944
estevan_wce,cell_area_um2,9843.31
estevan_wce,core_area_um2,23312.1
estevan_wce,die_area_um2,24920.7
estevan_wce,excepted_endpoints,124
estevan_wce,exceptions,8
estevan_wce,hold_slack_ns,0.008676
estevan_wce,max_delays_ns,1
estevan_wce,period_ns,1.111
estevan_wce,power_mw,153.519
estevan_wce,setup_slack_ns,0.02873
estevan_wce,synth_cells,47139
estevan_wce,timed_endpoints,67070
estevan_wce,wire_length_um,635047
estevan_wce_1ghz,bench_cycles,7660
estevan_wce_1ghz,bench_ingress_accept_pct,100
estevan_wce_1ghz,bench_workload_end_ns,6053
estevan_wce_1ghz,bench_workload_start_ns,3553
estevan_wce_1ghz,cell_area_um2,9697.48
estevan_wce_1ghz,core_area_um2,23312.1
estevan_wce_1ghz,die_area_um2,24920.7
estevan_wce_1ghz,excepted_endpoints,124
estevan_wce_1ghz,exceptions,8
estevan_wce_1ghz,hold_slack_ns,0.007152
estevan_wce_1ghz,max_delays_ns,1
estevan_wce_1ghz,period_ns,1
estevan_wce_1ghz,power_mw,163.173
estevan_wce_1ghz,setup_slack_ns,0.031224
estevan_wce_1ghz,synth_cells,46907
estevan_wce_1ghz,timed_endpoints,67070
estevan_wce_1ghz,wire_length_um,607686
estevan_wce_b0,bench_cycles,7650
estevan_wce_b0,bench_ingress_accept_pct,100
estevan_wce_b0,bench_workload_end_ns,6721
estevan_wce_b0,bench_workload_start_ns,3944
estevan_wce_b0,cell_area_um2,9854.45
estevan_wce_b0,core_area_um2,23312.1
estevan_wce_b0,die_area_um2,24920.7
estevan_wce_b0,eco_cells_added_and_moved,116
estevan_wce_b0,excepted_endpoints,124
estevan_wce_b0,exceptions,8
estevan_wce_b0,hold_slack_ns,0.008899
estevan_wce_b0,max_delays_ns,1
estevan_wce_b0,period_ns,1.111
estevan_wce_b0,power_mw,153.537
estevan_wce_b0,setup_slack_ns,0.026978
estevan_wce_b0,synth_cells,47412
estevan_wce_b0,timed_endpoints,67078
estevan_wce_b0,wire_length_um,637398
estevan_wce_b0_1ghz,bench_cycles,7660
estevan_wce_b0_1ghz,bench_ingress_accept_pct,100
estevan_wce_b0_1ghz,bench_workload_end_ns,6053
estevan_wce_b0_1ghz,bench_workload_start_ns,3553
estevan_wce_b0_1ghz,cell_area_um2,9709.61
estevan_wce_b0_1ghz,core_area_um2,23312.1
estevan_wce_b0_1ghz,die_area_um2,24920.7
estevan_wce_b0_1ghz,eco_cells_added_and_moved,124
estevan_wce_b0_1ghz,excepted_endpoints,124
estevan_wce_b0_1ghz,exceptions,8
estevan_wce_b0_1ghz,hold_slack_ns,0.006808
estevan_wce_b0_1ghz,max_delays_ns,1
estevan_wce_b0_1ghz,period_ns,1
estevan_wce_b0_1ghz,power_mw,163.194
estevan_wce_b0_1ghz,setup_slack_ns,0.031047
estevan_wce_b0_1ghz,synth_cells,46906
estevan_wce_b0_1ghz,timed_endpoints,67078
estevan_wce_b0_1ghz,wire_length_um,609913
