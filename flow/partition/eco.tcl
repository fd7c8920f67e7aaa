source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/11_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use sg13g2_dlygate*

# ECOS
# Each change to the frozen design is a script in eco/partition, applied in name order to the
# routed database, so that the routed design itself is rebuilt unchanged.
foreach script [lsort [glob -nocomplain eco/partition/*.tcl]] {
    puts "ECO $script"
    source $script
}

# TIMING
# What the extracted wires still miss (setup, hold into the SRAMs, slew and load) is repaired on
# the routed database, and the changed nets are routed again. The extracted wires are read at
# each corner as sign-off reads them, and slew and load keep the placement's margin.
set reports $build/reports
extract_corners $build/12_eco_before {slow fast}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_eco_before.txt
source flow/partition/adjustments.tcl
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Hold repair buffers after the slew and load repair has run, and one of its buffers drove an
# SRAM input 310 um away with 0.68 ns of slew. Its buffers get the same repair, and hold is
# repaired again for what that sped up.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/12_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/12_eco_antennas.txt]
source flow/summary.tcl
write_summary $reports/12_eco_summary.txt [dict create \
    violations [count_in $reports/12_eco_drc.rpt {^()violation type}] \
    antennas $antennas]

# Extraction drops the router's patches from the database, so it is saved first.
write_db $build/12_eco.odb
write_def $build/12_eco.def

# REPORTS
extract_corners $build/12_eco {slow fast}
foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/12_eco_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_eco_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
