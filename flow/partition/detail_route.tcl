source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/9_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use sg13g2_dlygate*

# GLOBAL ROUTE
set reports $build/reports
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/10_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/10_route_drc.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/10_route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/10_route_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/10_route.odb
write_def $build/10_route.def
