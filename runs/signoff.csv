name,figure,value
catalpa,bench_header_interval_cycles,16
catalpa,bench_latency_max_cycles,80
catalpa,bench_latency_min_cycles,80
catalpa,bench_workload_end_ns,8475.77
catalpa,bench_workload_start_ns,4224.14
catalpa,cell_area_um2,17496.4
catalpa,core_area_um2,52488
catalpa,die_area_um2,54606.2
catalpa,excepted_endpoints,14
catalpa,exceptions,9
catalpa,hold_slack_ns,0.00166
catalpa,max_delays_ns,10.833
catalpa,period_ns,0.833
catalpa,power_mw,196.197
catalpa,setup_slack_ns,0.029304
catalpa,synth_cells,93759
catalpa,timed_endpoints,118384
catalpa,wire_length_um,1.34829e+06
catalpa-eco,bench_header_interval_cycles,16
catalpa-eco,bench_latency_max_cycles,80
catalpa-eco,bench_latency_min_cycles,80
catalpa-eco,bench_workload_end_ns,8475.77
catalpa-eco,bench_workload_start_ns,4224.14
catalpa-eco,cell_area_um2,17542.3
catalpa-eco,core_area_um2,52488
catalpa-eco,die_area_um2,54606.2
catalpa-eco,excepted_endpoints,14
catalpa-eco,exceptions,9
catalpa-eco,hold_slack_ns,0.001546
catalpa-eco,max_delays_ns,10.833
catalpa-eco,period_ns,0.833
catalpa-eco,power_mw,196.487
catalpa-eco,setup_slack_ns,0.028917
catalpa-eco,synth_cells,94388
catalpa-eco,timed_endpoints,118384
catalpa-eco,wire_length_um,1.36349e+06
catalpa_1250,bench_header_interval_cycles,16
catalpa_1250,bench_latency_max_cycles,80
catalpa_1250,bench_latency_min_cycles,80
catalpa_1250,bench_workload_end_ns,8140
catalpa_1250,bench_workload_start_ns,4056.8
catalpa_1250,cell_area_um2,18001
catalpa_1250,core_area_um2,52488
catalpa_1250,die_area_um2,54606.2
catalpa_1250,excepted_endpoints,14
catalpa_1250,exceptions,9
catalpa_1250,hold_slack_ns,0.00044
catalpa_1250,max_delays_ns,10.8
catalpa_1250,period_ns,0.8
catalpa_1250,power_mw,205.396
catalpa_1250,setup_slack_ns,0.045203
catalpa_1250,synth_cells,95164
catalpa_1250,timed_endpoints,119024
catalpa_1250,wire_length_um,1.38537e+06
