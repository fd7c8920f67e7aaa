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
