source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/9_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use sg13g2_dlygate*

set block [ord::get_db_block]

# PORT DIODES
# The top sees the partition through its abstract, which carries no antenna figures, so its
# wires into our inputs are guarded here: each input gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name "port_diode_[string map {[ _ ] {}} [$bterm getName]]"
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $diode setLocation $x [[$block getCoreArea] yMin]
    $diode setPlacementStatus PLACED
    incr diodes
}
global_connect
detailed_placement
puts "port diodes: $diodes"

source flow/partition/adjustments.tcl

# GLOBAL ROUTE
# A route without overflow writes no report, so the last run's report goes first and an empty
# one stands for a route without overflow.
set reports $build/reports
file delete -force $reports/10_congestion.rpt
global_route -verbose -congestion_report_file $reports/10_congestion.rpt
if {![file exists $reports/10_congestion.rpt]} {
    close [open $reports/10_congestion.rpt w]
}
estimate_parasitics -global_routing

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# REPORTS
estimate_parasitics -global_routing
foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/10_global_route_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_global_route_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/10_global_route.odb
write_def $build/10_global_route.def
