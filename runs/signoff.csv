name,figure,value
sgu_partition,bench_cycles,2112
sgu_partition,bench_gather_cycles_per_vector,1
sgu_partition,bench_gather_latency_cycles,8
sgu_partition,bench_return_select_wait_cycles,6
sgu_partition,bench_same_bin_cycles_per_update,1
sgu_partition,bench_scatter_add_cycles_per_vector,2
sgu_partition,cell_area_um2,3425.25
sgu_partition,core_area_um2,11035.5
sgu_partition,die_area_um2,11508.3
sgu_partition,excepted_endpoints,0
sgu_partition,exceptions,2
sgu_partition,hold_slack_ns,0.001259
sgu_partition,period_ns,0.943
sgu_partition,power_mw,40.3712
sgu_partition,setup_slack_ns,0.030342
sgu_partition,synth_cells,16498
sgu_partition,timed_endpoints,19294
sgu_partition,wire_length_um,188196
sgu_top,bench_cycles,2112
sgu_top,bench_gather_cycles_per_vector,1
sgu_top,bench_gather_latency_cycles,8
sgu_top,bench_return_select_wait_cycles,6
sgu_top,bench_same_bin_cycles_per_update,1
sgu_top,bench_scatter_add_cycles_per_vector,2
sgu_top,cell_area_um2,10271.9
sgu_top,core_area_um2,38805.5
sgu_top,die_area_um2,86507.2
sgu_top,excepted_endpoints,3506
sgu_top,exceptions,12
sgu_top,hold_slack_ns,0.004233
sgu_top,max_delays_ns,10.943
sgu_top,period_ns,0.943
sgu_top,power_mw,221.146
sgu_top,setup_slack_ns,0.045901
sgu_top,synth_cells,47477
sgu_top,timed_endpoints,61440
sgu_top,wire_length_um,885148
sgu_top_eco1,bench_cycles,2112
sgu_top_eco1,bench_gather_cycles_per_vector,1
sgu_top_eco1,bench_gather_latency_cycles,8
sgu_top_eco1,bench_return_select_wait_cycles,6
sgu_top_eco1,bench_same_bin_cycles_per_update,1
sgu_top_eco1,bench_scatter_add_cycles_per_vector,2
sgu_top_eco1,cell_area_um2,10384.6
sgu_top_eco1,core_area_um2,38805.5
sgu_top_eco1,die_area_um2,86507.2
sgu_top_eco1,excepted_endpoints,3504
sgu_top_eco1,exceptions,12
sgu_top_eco1,hold_slack_ns,0.013614
sgu_top_eco1,max_delays_ns,10.943
sgu_top_eco1,period_ns,0.943
sgu_top_eco1,power_mw,220.612
sgu_top_eco1,setup_slack_ns,0.020555
sgu_top_eco1,synth_cells,47364
sgu_top_eco1,timed_endpoints,61028
sgu_top_eco1,wire_length_um,879280
sgu_top_eco2,bench_cycles,2112
sgu_top_eco2,bench_gather_cycles_per_vector,1
sgu_top_eco2,bench_gather_latency_cycles,8
sgu_top_eco2,bench_return_select_wait_cycles,6
sgu_top_eco2,bench_same_bin_cycles_per_update,1
sgu_top_eco2,bench_scatter_add_cycles_per_vector,2
sgu_top_eco2,cell_area_um2,10271.9
sgu_top_eco2,core_area_um2,38805.5
sgu_top_eco2,die_area_um2,86507.2
sgu_top_eco2,excepted_endpoints,3536
sgu_top_eco2,exceptions,12
sgu_top_eco2,hold_slack_ns,0.004232
sgu_top_eco2,max_delays_ns,10.943
sgu_top_eco2,period_ns,0.943
sgu_top_eco2,power_mw,221.147
sgu_top_eco2,setup_slack_ns,0.043555
sgu_top_eco2,synth_cells,47332
sgu_top_eco2,timed_endpoints,61450
sgu_top_eco2,wire_length_um,885572
