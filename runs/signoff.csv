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
