# Horizontal demand that the global route puts across each gcell column of the top's spine, and
# the spine height that it needs there. Reads a globally routed top database.
#
#   DEMAND_DB      database with the global route's guides
#   DEMAND_REPORT  report to write
#   DEMAND_USE     share of the adjusted capacity that the spine may fill
source flow/top/settings.tcl
read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set use $::env(DEMAND_USE)

# SPINE
# The rows span the spine, and u_part3's outline marks where it narrows.
set spine_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] {expr {[[$row getBBox] yMin]}}]]
set spine_y1 [tcl::mathfunc::max {*}[lmap row [$block getRows] {expr {[[$row getBBox] yMax]}}]]
set part3 [[$block findInst u_part3] getBBox]
set part0 [[$block findInst u_part0] getBBox]

# GCELLS
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set pitch_x [expr {[lindex $columns 1] - [lindex $columns 0]}]
set pitch_y [expr {[lindex $rows 1] - [lindex $rows 0]}]
set origin_x [lindex $columns 0]
set origin_y [lindex $rows 0]

# Horizontal layers that carry the top's signals
lassign [split $signal_layers -] bottom_layer top_layer
set horizontal {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $bottom_layer} {
        set inside 1
    }
    if {$inside && [$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal [$layer getName]
    }
    if {[$layer getName] eq $top_layer} {
        set inside 0
    }
}
set adjustment [dict create {*}$routing_adjustments]

# CROSSINGS
# A net crosses the boundary between two columns on a layer where its guides cover the gcells on
# both sides in the same gcell row. Only gcell rows inside the spine count.
array set crossing {}
array set group_crossing {}
proc net_group {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "bti_partition"} {
            set pin [[$iterm getMTerm] getName]
            return [lindex [split $pin _] 0]_
        }
    }
    return top
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set covered {}
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {$name ni $horizontal} continue
        set box [$guide getBox]
        set column0 [expr {([$box xMin] - $origin_x) / $pitch_x}]
        set column1 [expr {([$box xMax] - 1 - $origin_x) / $pitch_x}]
        set row0 [expr {([$box yMin] - $origin_y) / $pitch_y}]
        set row1 [expr {([$box yMax] - 1 - $origin_y) / $pitch_y}]
        for {set row $row0} {$row <= $row1} {incr row} {
            set y [expr {$origin_y + $row * $pitch_y}]
            if {$y < $spine_y0 || $y >= $spine_y1} continue
            for {set column $column0} {$column <= $column1} {incr column} {
                dict set covered "$name,$row,$column" 1
            }
        }
    }
    if {![dict size $covered]} continue
    set group [net_group $net]
    dict for {key value} $covered {
        lassign [split $key ,] name row column
        if {[dict exists $covered "$name,$row,[expr {$column + 1}]"]} {
            incr crossing($column,$name)
            incr group_crossing($column,$group)
        }
    }
}

# REPORT
# Tracks a um on each horizontal layer, after the global route's adjustment
set tracks_per_um 0.0
foreach name $horizontal {
    set layer [$tech findLayer $name]
    set free [expr {[dict exists $adjustment $name] ? 1.0 - [dict get $adjustment $name] : 1.0}]
    set tracks_per_um [expr {$tracks_per_um + $free * $dbu / double([$layer getPitchY])}]
}
set report [open $::env(DEMAND_REPORT) w]
puts $report [format "spine %.2f to %.2f um; horizontal signal layers give %.2f tracks a um after adjustment; use %.2f" \
    [expr {$spine_y0 / double($dbu)}] [expr {$spine_y1 / double($dbu)}] $tracks_per_um $use]
puts $report [format "%9s %7s %8s %s" x_um demand height_um "by layer / by net group"]
set worst [dict create west {0 0} east {0 0}]
set groups [lsort -unique [lmap key [array names group_crossing] {lindex [split $key ,] 1}]]
for {set column 0} {$column < [llength $columns] - 1} {incr column} {
    set x [expr {$origin_x + ($column + 1) * $pitch_x}]
    set total 0
    set parts {}
    foreach name $horizontal {
        if {[info exists crossing($column,$name)]} {
            incr total $crossing($column,$name)
            lappend parts "$name $crossing($column,$name)"
        }
    }
    if {!$total} continue
    foreach group $groups {
        if {[info exists group_crossing($column,$group)]} {
            lappend parts "$group $group_crossing($column,$group)"
        }
    }
    set height [expr {$total / $tracks_per_um / $use}]
    set half [expr {$x >= [$part3 xMin] ? "east" : "west"}]
    if {$total > [lindex [dict get $worst $half] 1]} {
        dict set worst $half [list [expr {$x / double($dbu)}] $total $height]
    }
    puts $report [format "%9.1f %7d %8.1f %s" [expr {$x / double($dbu)}] $total $height [join $parts ", "]]
}
dict for {half figures} $worst {
    lassign $figures x total height
    set line [format "worst %s half: %d tracks across x = %.1f um, which need %.1f um of spine" $half $total $x $height]
    puts $report $line
    puts $line
}
close $report
