source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/7_global_place.odb
read_sdc $sdc_file
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# REPAIR
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement

# REPORTS
set reports $build/reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/8_place_setup.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end > $reports/8_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_place_electrical.txt
report_design_area > $reports/8_place_area.txt
report_worst_slack -max
report_tns
report_design_area

write_db $build/8_place.odb
write_def $build/8_place.def
