source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/5_scan.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

# SPARES
# The spare flops take clk straight from its port, so that a register built from one runs
# whenever the core clock does.
source flow/spares.tcl
add_spare_banks [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet]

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

# A flop whose reset pin is tied high has no reset. The tie may sit behind buffers, and a net
# with no driver at all is a constant too.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match *tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

# Each chain ends on a flop with a reset, so that scan_out is known after reset, and never on a
# synchronizer's first stage. The nearest such flop of the last one's edge is moved to the end,
# which keeps the falling-edge flops behind the rising ones.
proc end_on_reset_flop {members falling first_stage} {
    set last_falling [expr {[lindex $members end] in $falling}]
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {([lsearch -exact $falling $inst] >= 0) != $last_falling} {
            break
        }
        if {[has_reset $inst] && ![string match $first_stage [$inst getName]]} {
            return [concat [lreplace $members $index $index] [list $inst]]
        }
    }
    error "no flop with a reset to end a scan chain on"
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
        set members [end_on_reset_flop $members $falling $synchronizer_first_stage]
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
