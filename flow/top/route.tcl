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
# Metal1 to Metal5 belong to the partitions, whose abstract shows their wires but not every via
# pad. Each partition is blocked on those layers and their cuts, and on TopVia1, which would land
# on its Metal5. On the pin layers a strip along the port edge, a spacing deeper than the pins,
# stays open only over each pin and a spacing beside it, so that wires come straight in from the
# spine and make no jog next to the partition's own metal. TopMetal1 stays free between the
# partition's straps.
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($partition_pin_spacing * $dbu)}]

# {layer {x0 x1 y0 y1}} of each signal pin shape of a placed partition
proc partition_pin_shapes {inst} {
    set shapes {}
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                dict lappend shapes [[$box getTechLayer] getName] [list [$rect xMin] [$rect xMax] [$rect yMin] [$rect yMax]]
            }
        }
    }
    return $shapes
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bti_partition"} continue
    set box [$inst getBBox]
    set shapes [partition_pin_shapes $inst]
    set pins_y0 [$box yMax]
    set pins_y1 [$box yMin]
    dict for {layer rects} $shapes {
        foreach rect $rects {
            set pins_y0 [expr {min($pins_y0, [lindex $rect 2])}]
            set pins_y1 [expr {max($pins_y1, [lindex $rect 3])}]
        }
    }
    # The port edge faces the spine: north in the south row, south in the north row
    if {$pins_y0 - [$box yMin] < [$box yMax] - $pins_y1} {
        set strip [list [$box yMin] [expr {$pins_y1 + $depth}]]
    } else {
        set strip [list [expr {$pins_y0 - $depth}] [$box yMax]]
    }
    lassign $strip strip_y0 strip_y1

    foreach name $partition_layers {
        set layer [$tech findLayer $name]
        if {$name ni $partition_pin_layers} {
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            continue
        }
        if {$strip_y0 > [$box yMin]} {
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] $strip_y0
        } else {
            odb::dbObstruction_create $block $layer [$box xMin] $strip_y1 [$box xMax] [$box yMax]
        }
        set spacing [$layer getSpacing]
        set x [$box xMin]
        set rects [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
        foreach rect [lsort -integer -index 0 $rects] {
            set gap_x0 [expr {[lindex $rect 0] - $spacing}]
            if {$gap_x0 > $x} {
                odb::dbObstruction_create $block $layer $x $strip_y0 $gap_x0 $strip_y1
            }
            set x [expr {max($x, [lindex $rect 1] + $spacing)}]
        }
        if {$x < [$box xMax]} {
            odb::dbObstruction_create $block $layer $x $strip_y0 [$box xMax] $strip_y1
        }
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

# Repair splits the ties of the partitions' constant inputs and can leave some of the new tie
# cells driving nothing. Those go.
set dead_ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {!$loads} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr dead_ties
    }
}
puts "tie cells that drove nothing, removed: $dead_ties"
detailed_placement
check_placement

# A global route without overflow stores no markers and writes no report, or repeats the markers
# of the route before it. Those and the last run's report go first, and an empty report stands
# for a route without overflow.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
file delete -force $reports/9_congestion_repaired.rpt
global_route -congestion_report_file $reports/9_congestion_repaired.rpt
if {![file exists $reports/9_congestion_repaired.rpt]} {
    close [open $reports/9_congestion_repaired.rpt w]
}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $reports/9_route_drc.rpt
set_thread_count $threads
set antennas [check_antennas -report_file $reports/9_route_antennas.txt]

# SUMMARY
# Tracks over the global route's adjusted capacity after repair, and the detailed router's markers
# and antenna faults
source flow/summary.tcl
write_summary $reports/9_route_summary.txt [dict create \
    overflow [count_in $reports/9_congestion_repaired.rpt {congestion:(\d+)}] \
    violations [count_in $reports/9_route_drc.rpt {^()violation type}] \
    antennas $antennas]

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
