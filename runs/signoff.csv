name,figure,value
catalpa,bench_header_interval_cycles,16
catalpa,bench_latency_max_cycles,80
catalpa,bench_latency_min_cycles,80
catalpa,cell_area_um2,17595.5
catalpa,core_area_um2,52488
catalpa,die_area_um2,54606.2
catalpa,excepted_endpoints,14
catalpa,exceptions,9
catalpa,hold_slack_ns,0.00161
catalpa,max_delays_ns,10.833
catalpa,period_ns,0.833
catalpa,power_mw,180.839
catalpa,setup_slack_ns,0.020793
catalpa,synth_cells,93759
catalpa,timed_endpoints,118384
catalpa,wire_length_um,1.33754e+06
