name,figure,value
tfo_part,bench_idle_end_ns,33003
tfo_part,bench_idle_start_ns,30003
tfo_part,bench_latency_cycles,17
tfo_part,bench_load_end_ns,19961
tfo_part,bench_load_start_ns,11898
tfo_part,bench_sustained_re_per_cycle,8
tfo_part,cell_area_um2,4400.87
tfo_part,core_area_um2,13725
tfo_part,die_area_um2,14236.6
tfo_part,excepted_endpoints,0
tfo_part,exceptions,1
tfo_part,hold_slack_ns,0.010431
tfo_part,period_ns,1
tfo_part,power_mw,32.2261
tfo_part,setup_slack_ns,0.027741
tfo_part,synth_cells,29226
tfo_part,timed_endpoints,17700
tfo_part,wire_length_um,206762
