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

# BANDS
# The height between the macro rows is shared so that both bands' cells run at one density.
# The lane band also has the strip beside the upper row, the vector band the strip beside the
# lower row and the stretch beside the vector row.
lassign [dict get $macro_rows upper] names
lassign [macro_size [find_macro $block [lindex $names 0]] $dbu] geometry_width geometry_height
set vector_width [expr {$x - $macro_halo - $core_left}]
set core_width [expr {$core_right - $core_left}]
set strip [expr {$core_width - 2 * $geometry_width - $channel_width - $macro_halo}]
set gap [expr {$core_top - $core_bottom - 2 * $geometry_height - ($vector_top - $core_bottom)}]
set free [expr {$core_width * $gap + 2 * $strip * $geometry_height \
    + ($core_width - $vector_width) * ($vector_top - $core_bottom)}]
set lane_area [expr {$free * $lane_band_cells / ($lane_band_cells + $vector_band_cells)}]
set lane_band_height [expr {($lane_area - $strip * $geometry_height) / $core_width}]
set vector_band_height [expr {ceil(($gap - $lane_band_height) / $row_height) * $row_height}]
puts [format "lane band %.2f um, vector band %.2f um, strip %.2f um" \
    [expr {$gap - $vector_band_height}] $vector_band_height $strip]

# GEOMETRY ROWS
# Each pair sits at the west core edge with the crossing channel between its two macros, and
# the strip takes the rest of the width at the inner end. The lower pair sits one vector band
# above the vector row, the upper pair flush with the north edge, and the lane band lies
# between the two.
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
    place_at $east [expr {ceil(($core_left + $width + $channel_width) / $site_width) * $site_width}] $y $orientation
    puts [format "%s row channel %.2f um" $row [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]]

    # The channel is kept for the wires that cross the row, so no cell goes there.
    set box [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$east getBBox] yMax]]
    odb::dbBlockage_create $block {*}$box
    dict set channels $row $box

    # The core margin west of the row is too narrow for a second channel, and wires that took
    # it as a short cut overflowed there. It is closed to upright wires.
    set die [$block getDieArea]
    foreach layer $upright_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [[$west getBBox] yMin] [[$west getBBox] xMin] [[$west getBBox] yMax]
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

# VECTOR ROW CORNER
set corner_left [expr {round(($core_left + $vector_width) * $dbu)}]
set corner_top [expr {round(($vector_top + $macro_halo + $vector_corner_depth) * $dbu)}]
set depth [expr {round($vector_corner_depth * $dbu)}]
set corner [odb::dbBlockage_create $block $corner_left [$core yMin] [expr {$corner_left + $depth}] $corner_top]
$corner setSoft

write_db $build/3_macros.odb
