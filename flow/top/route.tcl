source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/8_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use sg13g2_dlygate*

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $build/reports

# PARTITION OBSTRUCTIONS
# Metal1 to Metal5 belong to the partitions, whose abstract shows only the shapes that it holds so
# far. Each partition is blocked on those layers and their cuts, and on TopVia1, which would land
# on its Metal5. The pin layers stay open over the strip of pin depth along the port edge, so
# that wires reach the pins from the spine. TopMetal1 stays free between the partition's straps.
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round($partition_pin_spacing * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bti_partition"} continue
    set box [$inst getBBox]
    set pins_y0 [$box yMax]
    set pins_y1 [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set pins_y0 [expr {min($pins_y0, [$pin yMin])}]
        set pins_y1 [expr {max($pins_y1, [$pin yMax])}]
    }
    foreach name $partition_layers {
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$name in $partition_pin_layers} {
            # The port edge faces the spine: north in the south row, south in the north row
            if {$pins_y0 - [$box yMin] < [$box yMax] - $pins_y1} {
                set y0 [expr {$pins_y1 + $spacing}]
            } else {
                set y1 [expr {$pins_y0 - $spacing}]
            }
        }
        odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] $y0 [$box xMax] $y1
    }
}

# ANTENNA DIODES
source flow/top/antennas.tcl
puts "partition antenna diodes: [protect_partition_nets]"
detailed_placement
check_placement

# GLOBAL ROUTE
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/9_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/9_groute_wns.txt
report_worst_slack -min -digits 3 >> $reports/9_groute_wns.txt
report_tns -max -digits 3 >> $reports/9_groute_wns.txt

# REPAIR
# The repaired design is routed globally again in whole, since an incremental route left
# overflow at the spine's centre, where the partitions' pins meet.
repair_timing -setup -hold -hold_margin $hold_margin
puts "partition antenna diodes: [protect_partition_nets]"
detailed_placement
check_placement
global_route -congestion_report_file $reports/9_congestion_repaired.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $reports/9_route_drc.rpt
set_thread_count $threads
check_antennas -report_file $reports/9_route_antennas.txt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/9_route_wns.txt
report_worst_slack -min -digits 3 >> $reports/9_route_wns.txt
report_tns -max -digits 3 >> $reports/9_route_wns.txt
foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -digits 3 > $reports/9_route_$name.txt
}
report_design_area > $reports/9_route_area.txt

write_db $build/9_route.odb
write_def $build/9_route.def
