source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/10_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set reports $build/reports
detailed_route -output_drc $reports/11_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/11_route_antennas.txt]

# SUMMARY
# Tracks over the global route's adjusted capacity, from its last congestion report, and the
# markers and antenna faults that the detailed router left
source flow/summary.tcl
write_summary $reports/11_route_summary.txt [dict create \
    overflow [count_in $reports/10_congestion.rpt {congestion:(\d+)}] \
    violations [count_in $reports/11_route_drc.rpt {^()violation type}] \
    antennas $antennas]

# Extraction drops the router's patches from the database, so it is saved first.
write_db $build/11_route.odb
write_def $build/11_route.def

# REPORTS
extract_corners $build/11_route {slow fast}
foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/11_route_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_route_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
