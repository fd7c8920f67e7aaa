source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/6_scan.odb
read_sdc $sdc_file
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flops]

# BANDS
# The geometry rows bound the bands: the lane band lies between them, the vector band below the
# lower one. Global placement keeps each band's cells inside it, so that only the wires the
# units need pass the lower row's channel. Cells of no listed unit follow the band that most of
# their neighbours are in, and ports count for the vector band. Regions close their rows to every
# other cell, so all cells are given a band, and the regions go once the cells are placed.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
    }
}
set lower [lindex [dict get $rows [lindex [lsort -integer [dict keys $rows]] 1]] 0]
set upper [lindex [dict get $rows [lindex [lsort -integer [dict keys $rows]] end]] 0]

set band {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {side units} [list lane $lane_band_units vector $vector_band_units] {
        foreach unit $units {
            if {[string match "$unit.*" $name]} {
                dict set band $inst $side
                break
            }
        }
    }
    if {![dict exists $band $inst] && ![[$inst getMaster] isBlock]} {
        lappend free $inst
    }
}
# A free cell first takes the band of most of its neighbours. Nets of more than 64 pins run
# everywhere anyway and do not count, and ports count for the vector band.
proc band_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 64} {
            dict incr nets $net
        }
    }
    return $nets
}

foreach inst $free {
    set votes [dict create lane 0 vector 0]
    foreach net [dict keys [band_nets $inst]] {
        dict incr votes vector [llength [$net getBTerms]]
        foreach pin [$net getITerms] {
            set other [$pin getInst]
            if {$other ne $inst && [dict exists $band $other]} {
                dict incr votes [dict get $band $other]
            }
        }
    }
    dict set band $inst [expr {[dict get $votes lane] > [dict get $votes vector] ? "lane" : "vector"}]
}

# A majority leaves groups of glue split across the row, such as the geometry march's compare
# and signature logic, which synthesis names after the BIST unit alone. The free cells therefore
# go to the bands by a minimum cut of the nets between the two bands' own units: each net is a
# node pair joined by one unit of capacity, and the lane side of the cut is what the source still
# reaches once the flow is at its maximum.
set infinite 1000000
set to {}
set capacity {}
proc add_edge {from target amount} {
    upvar to to capacity capacity adjacent adjacent
    lappend adjacent($from) [llength $to]
    lappend to $target
    lappend capacity $amount
    lappend adjacent($target) [llength $to]
    lappend to $from
    lappend capacity 0
}
set node 2
foreach inst $free {
    set cell_node($inst) $node
    incr node
}
set cut_nets 0
foreach inst $free {
    foreach net [dict keys [band_nets $inst]] {
        if {[info exists net_node($net)]} {
            continue
        }
        set net_node($net) $node
        add_edge $node [expr {$node + 1}] 1
        if {[llength [$net getBTerms]]} {
            add_edge [expr {$node + 1}] 1 $infinite
        }
        foreach pin [$net getITerms] {
            set other [$pin getInst]
            if {[info exists cell_node($other)]} {
                add_edge $cell_node($other) $node $infinite
                add_edge [expr {$node + 1}] $cell_node($other) $infinite
            } elseif {[dict exists $band $other]} {
                if {[dict get $band $other] eq "lane"} {
                    add_edge 0 $node $infinite
                } else {
                    add_edge [expr {$node + 1}] 1 $infinite
                }
            }
        }
        incr node 2
        incr cut_nets
    }
}

# Every augmenting path passes a net of capacity one, so each adds one to the flow.
proc reach_from_source {} {
    upvar to to capacity capacity adjacent adjacent parent parent
    array unset parent
    set parent(0) -1
    set queue {0}
    while {[llength $queue]} {
        set next {}
        foreach here $queue {
            foreach edge $adjacent($here) {
                set there [lindex $to $edge]
                if {[lindex $capacity $edge] > 0 && ![info exists parent($there)]} {
                    set parent($there) $edge
                    if {$there == 1} {
                        return 1
                    }
                    lappend next $there
                }
            }
        }
        set queue $next
    }
    return 0
}
set flow 0
while {[reach_from_source]} {
    set here 1
    while {$here != 0} {
        set edge $parent($here)
        lset capacity $edge [expr {[lindex $capacity $edge] - 1}]
        set back [expr {$edge ^ 1}]
        lset capacity $back [expr {[lindex $capacity $back] + 1}]
        set here [lindex $to $back]
    }
    incr flow
}
foreach inst $free {
    if {[info exists adjacent($cell_node($inst))]} {
        dict set band $inst [expr {[info exists parent($cell_node($inst))] ? "lane" : "vector"}]
    }
}
puts "band cut: $flow of $cut_nets nets at free cells cross the lower row"

# A free register whose input and output nets would cross the row equally goes with the logic in
# front of it, so that the wire through the channel starts at a flop. Left behind, a port's path
# went through the channel and back within one cycle.
proc crossings {inst side} {
    upvar band band
    set count 0
    foreach net [dict keys [band_nets $inst]] {
        set sides [expr {[llength [$net getBTerms]] ? {vector} : {}}]
        foreach pin [$net getITerms] {
            set other [$pin getInst]
            if {$other ne $inst && [dict exists $band $other]} {
                lappend sides [dict get $band $other]
            }
        }
        incr count [expr {[lsearch -exact $sides [expr {$side eq "lane" ? "vector" : "lane"}]] >= 0}]
    }
    return $count
}
set turned 0
foreach inst $free {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    set driver ""
    if {$data ne "NULL"} {
        foreach pin [$data getITerms] {
            if {[$pin isOutputSignal] && [dict exists $band [$pin getInst]]} {
                set driver [dict get $band [$pin getInst]]
            }
        }
    }
    set side [dict get $band $inst]
    if {$driver ne "" && $driver ne $side && [crossings $inst $driver] <= [crossings $inst $side]} {
        dict set band $inst $driver
        incr turned
    }
}
puts "registers moved to the band of their input logic: $turned"

# The strip at the inner end joins the lane band beside the upper row and the vector band beside
# the lower row.
set strip_left 0
foreach box [dict get $rows [$lower yMin]] {
    set strip_left [expr {max($strip_left, [$box xMax] + $halo)}]
}
set boxes [list \
    lane [list \
        [list [$core xMin] [expr {[$lower yMax] + $halo}] [$core xMax] [expr {[$upper yMin] - $halo}]] \
        [list $strip_left [expr {[$upper yMin] - $halo}] [$core xMax] [$core yMax]]] \
    vector [list \
        [list [$core xMin] [$core yMin] [$core xMax] [expr {[$lower yMin] - $halo}]] \
        [list $strip_left [expr {[$lower yMin] - $halo}] [$core xMax] [expr {[$lower yMax] + $halo}]]]]
set regions {}
set band_regions {}
foreach {side side_boxes} $boxes {
    set region [odb::dbRegion_create $block ${side}_band]
    $region setRegionType INCLUSIVE
    foreach box $side_boxes {
        odb::dbBox_create $region {*}$box
    }
    dict set regions $side [odb::dbGroup_create $region ${side}_band]
    lappend band_regions $region
}
dict for {inst side} $band {
    if {![[$inst getMaster] isBlock]} {
        [dict get $regions $side] addInst $inst
    }
}
dict for {side group} $regions {
    puts "$side band: [llength [$group getInsts]] cells"
}

# GLOBAL PLACEMENT
# The geometry BIST serves all four geometry macros and gathers at the east flank of the lower
# channel's mouth, where global routing overflowed horizontally. Padding spreads its cells.
set_placement_padding -instances [get_cells $bist_spread_cells] -left $bist_spread_padding -right $bist_spread_padding

# The placer's own buffering stays off: its new buffers would belong to no band, and the bands'
# regions leave them no rows. Repair after placement buffers instead.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
dict for {side group} $regions {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region $band_regions {
    odb::dbRegion_destroy $region
}

# CLOCK ROOT
# The root clock gate sits at the clk pin, so that the whole tree hangs below it.
set clock_pin [$block findBTerm clk]
lassign [$clock_pin getFirstPinLocation] found x y
foreach iterm [[$clock_pin getNet] getITerms] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] in $clock_gate_cells} {
        $gate setLocation $x [[$block getCoreArea] yMin]
        puts "root clock gate [$gate getName] at the clk pin"
        set root_clock [[$gate findITerm GCLK] getNet]
    }
}

# SPARES
# The spare flops hang below the root gate, like every other register of the partition.
source flow/spares.tcl
add_spare_banks $root_clock [[$block findBTerm scan_en] getNet]

# READ CAPTURE
# The macros give read data late in the cycle, so each bit's capture flop, and the few gates
# of the wrapper's read enable before it, go right outside the halo at the pin; the legalizer then packs
# them along the pin edge.
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        return [[lindex $loads 0] getInst]
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] + round($macro_halo * $dbu)}]
    } else {
        set y [expr {[$box yMin] - round(($macro_halo + $row_height) * $dbu)}]
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set cells {}
        set net [$iterm getNet]
        while {[llength $cells] < 4 && $net ne ""} {
            set cell [single_load $net]
            if {$cell eq ""} {
                break
            }
            lappend cells $cell
            set net [expr {[[$cell getMaster] getName] in $scan_masters ? "" : [output_of $cell]}]
        }
        if {![llength $cells] || [[[lindex $cells end] getMaster] getName] ni $scan_masters} {
            continue
        }
        lassign [$iterm getAvgXY] found x
        foreach cell $cells {
            $cell setLocation $x $y
        }
        incr moved
    }
}
puts "capture flops moved to their pins: $moved"

# SCAN CHAINS
# Flops are taken band by band from the port edge up, each band in upright columns that turn at
# its edges.
set column [expr {round($scan_column_width * $dbu)}]
set edges [list [expr {[$lower yMin] - $halo}] [expr {[$upper yMin] - $halo}]]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        set band [llength [lmap edge $edges {expr {$y > $edge ? 1 : [continue]}}]]
        set index [expr {$x / $column}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend flops [list [expr {$band * 100000 + $index}] $key [$inst getName] $inst]
    }
}
set flops [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]] {lindex $flop 3}]

# Each chain's net at a port, made where the RTL leaves the port open.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes a net that drives nothing, with its driver, back through buffers to the tie cell.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            lappend drivers [$iterm getInst]
        }
        set next "NULL"
        foreach driver $drivers {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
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
# synchronizer's first stage. The nearest such flop to the end is moved there.
proc end_on_reset_flop {members first_stage} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {[has_reset $inst] && ![string match $first_stage [$inst getName]]} {
            return [concat [lreplace $members $index $index] [list $inst]]
        }
    }
    error "no flop with a reset to end a scan chain on"
}

set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [lrange $flops $first $last]
    set members [end_on_reset_flop $members $synchronizer_first_stage]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    # The RTL ties scan_out low; that tie, and any buffer behind it, go with their nets.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    remove_unloaded $tied
    puts [format "chain %d: %d flops, %s to %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}

write_db $build/7_global_place.odb
