source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/7_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN ENABLE TREE
# Placement repair leaves scan_en as chains of the smallest buffers and inverters, about 8 ns
# deep, since the net is not timed. The chains are taken out and scan_en is built again as a tree
# of fanout 8, each buffer at the centre of what it drives, cut in halves along the longer side.
set block [ord::get_db_block]
set scan_root [[$block findBTerm scan_en] getNet]
set scan_leaves {}
set scan_repeaters {}
proc collect_scan_leaves {net inverted} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend ::scan_repeaters $inst
            set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
            collect_scan_leaves [$output getNet] [expr {$inverted ^ [string match *inv* $master]}]
        } elseif {$inverted} {
            error "scan_en reaches [$inst getName] inverted"
        } else {
            lappend ::scan_leaves $iterm
        }
    }
}
collect_scan_leaves $scan_root 0
foreach iterm $scan_leaves {
    $iterm disconnect
}
foreach inst $scan_repeaters {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# {iterm x y} for each load, in dbu
proc load_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $iterm $x $y
}

proc halves {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Builds the tree over the loads and returns the {iterm x y} of its top buffer's input
set scan_buffers 0
proc scan_tree {points} {
    set groups [list $points]
    if {[llength $points] > $::cts_cluster_size} {
        while {[llength $groups] < $::cts_cluster_size} {
            set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
            set largest [lindex $groups 0]
            if {[llength $largest] < 2} break
            set groups [concat [lrange $groups 1 end] [halves $largest]]
        }
        set loads [lmap group $groups { expr {[llength $group] == 1 ? [lindex $group 0] : [scan_tree $group]} }]
        set cell $::scan_trunk_buffer
    } else {
        set loads $points
        set cell $::scan_leaf_buffer
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double([llength $loads]))}]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] "scan_en_buffer_$::scan_buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "scan_en_branch_$::scan_buffers"]
    incr ::scan_buffers
    [$buffer findITerm X] connect $net
    foreach load $loads {
        [lindex $load 0] connect $net
    }
    list [$buffer findITerm A] $x $y
}
set scan_trunk_buffer sg13g2_buf_8
set scan_leaf_buffer sg13g2_buf_4
set top [scan_tree [lmap iterm $scan_leaves { load_point $iterm }]]
set port_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_trunk_buffer] scan_en_buffer_root]
$root setLocation [$port_box xMin] [$port_box yMax]
$root setPlacementStatus PLACED
[$root findITerm A] connect $scan_root
set trunk [odb::dbNet_create $block scan_en_branch_root]
[$root findITerm X] connect $trunk
[lindex $top 0] connect $trunk
# Timing repair would take the untimed tree back to the smallest cells
set_dont_touch [get_cells scan_en_buffer_*]
puts "scan_en: [llength $scan_repeaters] repair cells taken out, $scan_buffers tree buffers for [llength $scan_leaves] pins"
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# CLOCK TREE
# The partitions' clock pins count as sinks with the insertion delay that their timing views
# give, so that the tree reaches them early by that much and the reduction and broadcast paths
# see the same edge at both ends.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] -tree_buf $cts_tree_buffer \
    -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew

# PORT BUDGETS
# The constraints are read again behind the tree, so that the port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
unset_dont_use sg13g2_dlygate*
repair_timing -setup -hold -hold_margin $hold_margin
source flow/top/port_loads.tcl
puts "loads moved behind port buffers: [keep_port_buffers]"
detailed_placement
check_placement -verbose

# REPORTS
set reports $build/reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/8_cts_wns.txt
report_worst_slack -min -digits 3 >> $reports/8_cts_wns.txt
report_tns -max -digits 3 >> $reports/8_cts_wns.txt
foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
        -format full_clock_expanded -digits 3 > $reports/8_cts_$name.txt
}
# Partials into reduce4 and broadcasts out to the partitions
foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -through [get_pins u_part*/red_*] -group_path_count 5 \
        -format full_clock_expanded -digits 3 > $reports/8_cts_reduce4_$name.txt
    report_checks -path_delay $delay -to [get_pins u_part*/bc_*] -group_path_count 5 \
        -format full_clock_expanded -digits 3 > $reports/8_cts_broadcast_$name.txt
}
report_clock_skew -digits 3 > $reports/8_cts_skew.txt
report_clock_latency -digits 3 > $reports/8_cts_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_cts_electrical.txt
report_design_area > $reports/8_cts_area.txt

write_db $build/8_cts.odb
write_def $build/8_cts.def
