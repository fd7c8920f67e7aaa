name,figure,value
bti_partition,bench_frame_cycles,55361
bti_partition,bench_idle_end_ns,405460
bti_partition,bench_idle_start_ns,245460
bti_partition,bench_iterations,18
bti_partition,bench_load_end_ns,1.02322e+06
bti_partition,bench_load_start_ns,132644
bti_partition,bench_partial_end_ns,1.13426e+06
bti_partition,bench_partial_start_ns,134260
bti_partition,cell_area_um2,978820
bti_partition,core_area_um2,2.33348e+06
bti_partition,die_area_um2,2.40288e+06
bti_partition,excepted_endpoints,0
bti_partition,exceptions,2
bti_partition,hold_slack_ns,0.134482
bti_partition,period_ns,8
bti_partition,power_mw,30.6909
bti_partition,setup_slack_ns,0.128212
bti_partition,synth_cells,42430
bti_partition,timed_endpoints,56586
bti_partition,wire_length_um,3.1045e+06
bti_partition-eco,bench_frame_cycles,55361
bti_partition-eco,bench_idle_end_ns,405460
bti_partition-eco,bench_idle_start_ns,245460
bti_partition-eco,bench_iterations,18
bti_partition-eco,bench_load_end_ns,1.02322e+06
bti_partition-eco,bench_load_start_ns,132644
bti_partition-eco,bench_partial_end_ns,1.13426e+06
bti_partition-eco,bench_partial_start_ns,134260
bti_partition-eco,cell_area_um2,978820
bti_partition-eco,core_area_um2,2.33348e+06
bti_partition-eco,die_area_um2,2.40288e+06
bti_partition-eco,excepted_endpoints,0
bti_partition-eco,exceptions,2
bti_partition-eco,hold_slack_ns,0.134482
bti_partition-eco,period_ns,8
bti_partition-eco,power_mw,30.6912
bti_partition-eco,setup_slack_ns,0.027132
bti_partition-eco,synth_cells,42430
bti_partition-eco,timed_endpoints,56586
bti_partition-eco,wire_length_um,3.10499e+06
titanite_bti,bench_frame_cycles,55361
titanite_bti,bench_idle_end_ns,405460
titanite_bti,bench_idle_start_ns,245460
titanite_bti,bench_iterations,18
titanite_bti,bench_load_end_ns,1.02322e+06
titanite_bti,bench_load_start_ns,132644
titanite_bti,bench_partial_end_ns,1.13426e+06
titanite_bti,bench_partial_start_ns,134260
titanite_bti,cell_area_um2,331346
titanite_bti,core_area_um2,1.61441e+06
titanite_bti,die_area_um2,1.16544e+07
titanite_bti,excepted_endpoints,1696
titanite_bti,exceptions,8
titanite_bti,hold_slack_ns,0.083345
titanite_bti,max_delays_ns,48
titanite_bti,period_ns,8
titanite_bti,power_mw,128.998
titanite_bti,setup_slack_ns,0.371547
titanite_bti,synth_cells,11954
titanite_bti,timed_endpoints,24809
titanite_bti,wire_length_um,1.87288e+06
