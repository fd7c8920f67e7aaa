source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/8_place.odb
read_sdc $sdc_file
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] -tree_buf $cts_tree_buffer \
    -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew

# PORT BUDGETS
# The constraints are read again behind the tree, so that the port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# REPAIR
unset_dont_use sg13g2_dlygate*
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
set reports $build/reports
estimate_parasitics -placement
foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/9_cts_$name.txt
}
report_clock_skew > $reports/9_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_cts_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/9_cts.odb
write_def $build/9_cts.def
