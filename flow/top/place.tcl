source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/6_global_place.odb
read_constraints

# REPAIR
# Every port that switches gets its own buffer next to its pin
set_routing_layers -signal $signal_layers
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/7_place_wns.txt
report_tns -max -digits 3 >> $reports/7_place_wns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/7_place_setup.txt
# Paths out of and into the partitions, the reduction among them
set partitions [get_cells -filter "ref_name == bti_partition"]
report_checks -path_delay max -from $partitions -group_path_count 10 -sort_by_slack -digits 3 \
    > $reports/7_place_from_partitions.txt
report_checks -path_delay max -to $partitions -group_path_count 10 -sort_by_slack -digits 3 \
    > $reports/7_place_to_partitions.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_place_electrical.txt
report_design_area > $reports/7_place_area.txt

write_db $build/7_place.odb
write_def $build/7_place.def
