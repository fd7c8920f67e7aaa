source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/2_floorplan.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc outline {name} {
    set box [[$::block findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

# WEST EDGE
# Each group takes a share of the spine's west end by its pin count, in the order listed
set spine_y0 [lindex [outline u_part1] 3]
set spine_y1 [lindex [outline u_part0] 1]
set pin_count 0
foreach group $west_pin_groups {
    incr pin_count [llength [get_ports $group]]
}
set pitch [expr {($spine_y1 - $spine_y0 - 2 * $pin_clearance) / $pin_count}]
set top [expr {$spine_y1 - $pin_clearance}]
foreach group $west_pin_groups {
    set ports [get_ports $group]
    set bottom [expr {$top - $pitch * [llength $ports]}]
    set_io_pin_constraint -pin_names $ports -region [format "left:%.2f-%.2f" $bottom $top]
    set top $bottom
}

# SOUTH EDGE
set channel_x0 [expr {[lindex [outline u_part1] 2] + $channel_pin_clearance}]
set channel_x1 [expr {[lindex [outline u_part2] 0] - $channel_pin_clearance}]
set_io_pin_constraint -pin_names [get_ports $south_pin_ports] \
    -region [format "bottom:%.2f-%.2f" $channel_x0 $channel_x1]

place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_up

write_db $build/3_pins.odb
