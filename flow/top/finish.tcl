source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/10_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches
set final $build/final
file mkdir $final
write_db $build/11_finish.odb
write_def $final/$design.def
write_verilog $final/$design.v
source flow/summary.tcl
write_unrouted $build/reports/11_finish_summary.txt

# PARASITICS
extract_corners $final/$design {slow fast}

# REPORTS
set reports $build/reports
report_worst_slack -max -digits 3 > $reports/11_finish_wns.txt
report_worst_slack -min -digits 3 >> $reports/11_finish_wns.txt
report_tns -max -digits 3 >> $reports/11_finish_wns.txt
foreach corner {slow fast} {
    foreach {delay name} {max setup min hold} {
        report_checks -path_delay $delay -scene $corner -group_path_count 20 -sort_by_slack \
            -format full_clock_expanded -digits 3 > $reports/11_finish_${corner}_$name.txt
        report_checks -path_delay $delay -scene $corner -through [get_pins u_part*/red_*] -group_path_count 5 \
            -format full_clock_expanded -digits 3 > $reports/11_finish_${corner}_reduce4_$name.txt
        report_checks -path_delay $delay -scene $corner -to [get_pins u_part*/bc_*] -group_path_count 5 \
            -format full_clock_expanded -digits 3 > $reports/11_finish_${corner}_broadcast_$name.txt
    }
}
report_clock_skew -digits 3 > $reports/11_finish_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_finish_electrical.txt
report_design_area > $reports/11_finish_area.txt
