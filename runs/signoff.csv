name,figure,value
bti_partition,bench_frame_cycles,55361
bti_partition,bench_iterations,18
bti_partition,bench_load_end_ns,1.02322e+06
bti_partition,bench_load_start_ns,132644
bti_partition,cell_area_um2,1.10588e+06
bti_partition,core_area_um2,2.23592e+06
bti_partition,die_area_um2,2.64e+06
bti_partition,excepted_endpoints,0
bti_partition,exceptions,2
bti_partition,hold_slack_ns,0.110234
bti_partition,period_ns,8
bti_partition,power_mw,65.9619
bti_partition,setup_slack_ns,0.300862
bti_partition,synth_cells,59034
bti_partition,timed_endpoints,55890
bti_partition,wire_length_um,3.5593e+06
titanite_bti,bench_frame_cycles,55361
titanite_bti,bench_iterations,18
titanite_bti,bench_load_end_ns,1.02322e+06
titanite_bti,bench_load_start_ns,132644
titanite_bti,cell_area_um2,321893
titanite_bti,core_area_um2,1.20386e+06
titanite_bti,die_area_um2,1.22053e+07
titanite_bti,excepted_endpoints,1146
titanite_bti,exceptions,8
titanite_bti,hold_slack_ns,0.081351
titanite_bti,max_delays_ns,8
titanite_bti,period_ns,8
titanite_bti,power_mw,269.18
titanite_bti,setup_slack_ns,0.607811
titanite_bti,synth_cells,11933
titanite_bti,timed_endpoints,24655
titanite_bti,wire_length_um,1.61623e+06
