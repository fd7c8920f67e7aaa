source flow/top/settings.tcl
source flow/top/libraries.tcl
source flow/top/antennas.tcl
read_db $build/9_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use sg13g2_dlygate*

set block [ord::get_db_block]
set reports $build/reports

# EXTRACTION
extract_corners $build/10_eco_before {slow fast}
report_worst_slack -max -digits 3 > $reports/10_eco_before.txt
report_worst_slack -min -digits 3 >> $reports/10_eco_before.txt
report_tns -max -digits 3 >> $reports/10_eco_before.txt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts [format "extracted: setup %.3f ns, hold %.3f ns, %d slew and %d load misses" $setup_slack $hold_slack \
    $slew_misses $load_misses]

# ECO ROUND
# Repair on the extracted wires, read at each corner as sign-off reads them, then route what
# changed. Slew and load keep the placement's margin of 15%.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

# Hold repair buffers after the slew and load repair has run, so its buffers get the same
# repair, and hold is repaired again for what that sped up.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $eco_hold_margin
puts "partition antenna diodes: [protect_partition_nets]"
detailed_placement
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $reports/10_eco_drc.rpt
set_thread_count $threads
set antennas [check_antennas -report_file $reports/10_eco_antennas.txt]
source flow/summary.tcl
write_summary $reports/10_eco_summary.txt [dict create \
    violations [count_in $reports/10_eco_drc.rpt {^()violation type}] \
    antennas $antennas]
extract_corners $build/10_eco {slow fast}
puts [format "after the round: %d slew and %d load misses" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]

# REPORTS
report_worst_slack -max -digits 3 > $reports/10_eco_wns.txt
report_worst_slack -min -digits 3 >> $reports/10_eco_wns.txt
report_tns -max -digits 3 >> $reports/10_eco_wns.txt

write_db $build/10_eco.odb
