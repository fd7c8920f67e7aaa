source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/2_floorplan.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# The wrappers' macros are found by the name of the wrapper instance above them.
proc find_macro {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst dbu} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-4s %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# VECTOR ROW
# Along the south edge from the west corner, a halo apart; the partition's ports use the stretch
# of edge east of it.
lassign [dict get $macro_rows vector] names orientation
set x $core_left
foreach name $names {
    set inst [find_macro $block $name]
    lassign [macro_size $inst $dbu] width height
    place_at $inst $x $core_bottom $orientation
    set x [expr {$x + $width + $macro_halo}]
    set vector_top [expr {$core_bottom + $height}]
}

# GEOMETRY ROWS
# Each pair sits flush with the west and east core edges, so the crossing channel between the
# two macros takes what the width leaves. The lower pair sits one vector band above the vector
# row, the upper pair flush with the north edge, and the lane band lies between the two.
set channels {}
foreach {row y} [list lower [expr {$vector_top + $vector_band_height}] upper {}] {
    lassign [dict get $macro_rows $row] names orientation
    lassign $names west east
    set west [find_macro $block $west]
    set east [find_macro $block $east]
    lassign [macro_size $east $dbu] width height
    if {$y eq ""} {
        set y [expr {$core_top - $height}]
    }
    place_at $west $core_left $y $orientation
    place_at $east [expr {$core_right - $width}] $y $orientation
    puts [format "%s row channel %.2f um" $row [expr {$core_right - $core_left - 2 * $width}]]

    # The channel is kept for the wires that cross the row, so no cell goes there.
    set box [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$east getBBox] yMax]]
    odb::dbBlockage_create $block {*}$box
    dict set channels $row $box

    # The core margins beside the row are too narrow for a second channel, and wires that took
    # them as a short cut to the port end overflowed there. They are closed to upright wires.
    set die [$block getDieArea]
    foreach {left right} [list [$die xMin] [[$west getBBox] xMin] [[$east getBBox] xMax] [$die xMax]] {
        foreach layer $upright_layers {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                $left [[$west getBBox] yMin] $right [[$west getBBox] yMax]
        }
    }
}

# ROWS
# Rows in a channel would bring cell rails, and with them the grid's via stacks, onto the
# upright tracks that the crossing wires need, so they go too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set removed 0
dict for {row box} $channels {
    lassign $box left bottom right top
    foreach cell_row [$block getRows] {
        set extent [$cell_row getBBox]
        if {[$extent xMin] >= $left && [$extent xMax] <= $right} {
            odb::dbRow_destroy $cell_row
            incr removed
        }
    }
}
puts "rows removed from the channels: $removed"

# CHANNEL MOUTHS
# Each mouth of the lower channel flares by its depth on either side, where the wires turn.
lassign [dict get $channels lower] left bottom right top
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {round($channel_mouth_depth * $dbu)}]
foreach {low high} [list [expr {$bottom - $halo - $depth}] $bottom $top [expr {$top + $halo + $depth}]] {
    set mouth [odb::dbBlockage_create $block [expr {$left - $depth}] $low [expr {$right + $depth}] $high]
    $mouth setSoft
}

write_db $build/3_macros.odb
