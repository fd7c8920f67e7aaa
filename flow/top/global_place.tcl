source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/5_scan.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Scan flops of each clock in serpentine order over columns from west to east, rising-edge
# flops first and falling-edge ones at the end, cut into as many chains as the clock has.
proc scan_flops_of {clock edge} {
    set flops {}
    foreach cell [all_registers -${edge}_clock $clock -edge_triggered] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int($x / ($::scan_column_width * $::dbu))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName].scan_q"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set term [$::block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL until the chains are stitched
proc drive_port {name net} {
    set term [$::block findBTerm $name]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    $term connect $net
}

set chains_of {}
foreach {chain clock} $scan_chains {
    dict lappend chains_of $clock $chain
}
set stitched 0
dict for {clock chains} $chains_of {
    set rising [serpentine [scan_flops_of $clock rise]]
    set falling [serpentine [scan_flops_of $clock fall]]
    set count [llength $chains]
    set total [expr {[llength $rising] + [llength $falling]}]
    set size [expr {int(ceil(double($total) / $count))}]
    set order [concat $rising $falling]
    foreach chain $chains {
        set members [lrange $order 0 [expr {$size - 1}]]
        set order [lrange $order $size end]
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index > 0 && [string match $synchronizer_first_stage [[lindex $members $index] getName]]} {incr index -1} {}
        if {$index != $last} {
            set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        }
        set net [port_net "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SCD] connect $net
            set net [output_net $inst]
        }
        drive_port "scan_out\[$chain\]" $net
        puts "scan chain $chain ($clock): [llength $members] flops"
        incr stitched [llength $members]
    }
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_total
    }
}
if {$stitched != $scan_total} {
    error "stitched $stitched of $scan_total scan flops: some flop has no clock of the chains"
}

write_db $build/6_global_place.odb
