name,figure,value
tfo_part,bench_idle_end_ns,33003
tfo_part,bench_idle_start_ns,30003
tfo_part,bench_latency_cycles,17
tfo_part,bench_load_end_ns,19961
tfo_part,bench_load_start_ns,11898
tfo_part,bench_sustained_re_per_cycle,8
tfo_part,cell_area_um2,4343.97
tfo_part,core_area_um2,13725
tfo_part,die_area_um2,14236.6
tfo_part,excepted_endpoints,0
tfo_part,exceptions,1
tfo_part,hold_slack_ns,0.0083
tfo_part,period_ns,1
tfo_part,power_mw,32.0496
tfo_part,setup_slack_ns,0.024481
tfo_part,synth_cells,29226
tfo_part,timed_endpoints,17700
tfo_part,wire_length_um,197041
tfo_top,bench_idle_end_ns,33003
tfo_top,bench_idle_start_ns,30003
tfo_top,bench_latency_cycles,17
tfo_top,bench_load_end_ns,19961
tfo_top,bench_load_start_ns,11898
tfo_top,bench_sustained_re_per_cycle,8
tfo_top,cell_area_um2,4331.09
tfo_top,core_area_um2,90710.9
tfo_top,die_area_um2,93405.3
tfo_top,excepted_endpoints,24
tfo_top,exceptions,10
tfo_top,hold_slack_ns,0.00509
tfo_top,max_delays_ns,1
tfo_top,period_ns,1
tfo_top,power_mw,162.753
tfo_top,setup_slack_ns,0.075801
tfo_top,synth_cells,21201
tfo_top,timed_endpoints,34464
tfo_top,wire_length_um,387412
tfo_top_narrow,bench_idle_end_ns,33003
tfo_top_narrow,bench_idle_start_ns,30003
tfo_top_narrow,bench_latency_cycles,17
tfo_top_narrow,bench_load_end_ns,19961
tfo_top_narrow,bench_load_start_ns,11898
tfo_top_narrow,bench_sustained_re_per_cycle,8
tfo_top_narrow,cell_area_um2,4312.11
tfo_top_narrow,core_area_um2,83371.9
tfo_top_narrow,die_area_um2,85932.9
tfo_top_narrow,excepted_endpoints,24
tfo_top_narrow,exceptions,10
tfo_top_narrow,hold_slack_ns,0.007778
tfo_top_narrow,max_delays_ns,1
tfo_top_narrow,period_ns,1
tfo_top_narrow,power_mw,161.775
tfo_top_narrow,setup_slack_ns,0.032088
tfo_top_narrow,synth_cells,21201
tfo_top_narrow,timed_endpoints,34464
tfo_top_narrow,wire_length_um,306163
