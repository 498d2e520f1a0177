name,figure,value
mee_slice,bench_counter_miss_clean_cycles,196.5
mee_slice,bench_cycles_per_line,50
mee_slice,bench_miss_cycles,170
mee_slice,bench_reenc_stall_cycles,5486
mee_slice,cell_area_um2,11961.1
mee_slice,core_area_um2,31525.5
mee_slice,die_area_um2,31661.3
mee_slice,excepted_endpoints,0
mee_slice,exceptions,3
mee_slice,hold_slack_ns,0.003793
mee_slice,period_ns,0.909
mee_slice,power_mw,45.2697
mee_slice,setup_slack_ns,0.005995
mee_slice,synth_cells,53502
mee_slice,timed_endpoints,73161
mee_slice,wire_length_um,750238
mee_top,bench_counter_miss_clean_cycles,196.5
mee_top,bench_cycles_per_line,50
mee_top,bench_miss_cycles,170
mee_top,bench_reenc_stall_cycles,5486
mee_top,cell_area_um2,2530.85
mee_top,core_area_um2,307080
mee_top,die_area_um2,308278
mee_top,excepted_endpoints,196
mee_top,exceptions,13
mee_top,hold_slack_ns,0.001226
mee_top,max_delays_ns,0.909
mee_top,period_ns,0.909
mee_top,power_mw,365.911
mee_top,setup_slack_ns,0.000106
mee_top,synth_cells,5777
mee_top,timed_endpoints,27970
mee_top,wire_length_um,336361
