source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/3_pins.odb
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]

# {x0 x1} stretches of the core between y0 and y1 that no block comes within halo of
proc free_spans {y0 y1 halo} {
    set spans [list [list [um [$::core xMin]] [um [$::core xMax]]]]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[um [$box yMax]] + $halo <= $y0 || [um [$box yMin]] - $halo >= $y1} continue
        set cut_x0 [expr {[um [$box xMin]] - $halo}]
        set cut_x1 [expr {[um [$box xMax]] + $halo}]
        set kept {}
        foreach span $spans {
            lassign $span x0 x1
            if {$cut_x0 > $x0} { lappend kept [list $x0 [expr {min($x1, $cut_x0)}]] }
            if {$cut_x1 < $x1} { lappend kept [list [expr {max($x0, $cut_x1)}] $x1] }
        }
        set spans [lmap span $kept { expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]} }]
    }
    return $spans
}

proc add_box {net layer x0 y0 x1 y1} {
    set wire [odb::dbSWire_create [$::block findNet $net] ROUTED]
    odb::dbSBox_create $wire [$::tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# PARTITION STRAPS
# {net x0 x1} of every TopMetal1 supply strap of the partitions, as placed
proc partition_straps {} {
    set straps {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "bti_partition"} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            foreach pin [[$iterm getMTerm] getMPins] {
                foreach box [$pin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    $transform apply $rect
                    lappend straps [list [[$iterm getNet] getName] [um [$rect xMin]] [um [$rect xMax]]]
                }
            }
        }
    }
    return [lsort -unique $straps]
}
set straps [partition_straps]

# TOP GRID
# TopMetal1 lies on every strap of the partitions and runs through the spine and margins to the
# die edges, so the current for a partition's far rows flows in top-level metal.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
foreach strap $straps {
    lassign $strap net x0 x1
    add_pdn_stripe -grid top -layer TopMetal1 -nets $net -width [expr {$x1 - $x0}] \
        -offset [expr {$x0 - [um [$core xMin]]}] -pitch $die_width -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# SPINE MEMORIES
# Metal5 crosses the memories' Metal4 supply pins
define_pdn_grid -macro -name memories -cells [string map {* .*} $memory_pattern] -grid_over_boundary -halo 2
add_pdn_stripe -grid memories -layer Metal5 -width $memory_strap_width \
    -spacing $memory_strap_width -pitch $memory_strap_pitch -offset $memory_strap_width
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# With Metal5 straps in the spine the grid generator takes the rails between them for unjoined
# channels and stops. So the first pass lays the rails, TopMetal1 and the memories' grid, and a
# second pass joins the Metal5 and TopMetal2 shapes drawn below.
pdngen -dont_add_pins

# Over the partitions, where the grid leaves them out, the same straps are drawn on the pins.
# Those under the keep-out stop one spacing short of it, since metal that touches its obstruction
# counts as a short.
set keepout_spacing [[$tech findLayer TopMetal1] getSpacing]
foreach strap $straps {
    lassign $strap net x0 x1
    set y1 [expr {$x1 > $keepout_x ? $keepout_y - [um $keepout_spacing] : $die_height}]
    add_box $net TopMetal1 $x0 0.0 $x1 $y1
}

# SPINE METAL5
# Each strap is centred on a cell rail of its own net and kept narrow, so the rails beside it
# still reach TopMetal1 through stacked vias.
proc rail_net {y} {
    foreach net {VDD VSS} {
        foreach wire [[$::block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
                if {[$box yMin] <= [dbu $y] && [dbu $y] <= [$box yMax]} {
                    return $net
                }
            }
        }
    }
    error "no cell rail at y = $y"
}
set rows [$block getRows]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set spine_y0 [tcl::mathfunc::min {*}[lmap row $rows { um [[$row getBBox] yMin] }]]
set spine_y1 [tcl::mathfunc::max {*}[lmap row $rows { um [[$row getBBox] yMax] }]]
set step [expr {$spine_strap_rows * $row_height}]
for {set y $spine_y0} {$y + $row_height < $spine_y1} {set y [expr {$y + $step}]} {
    foreach rail [list $y [expr {$y + $row_height}]] {
        set y0 [expr {$rail - $spine_strap_width / 2}]
        set y1 [expr {$rail + $spine_strap_width / 2}]
        foreach span [free_spans $y0 $y1 4.0] {
            lassign $span x0 x1
            add_box [rail_net $rail] Metal5 $x0 $y0 $x1 $y1
        }
    }
}

# MARGIN METAL5 AND TAPS
# Each rail enters at three TopMetal2 taps on the north edge and three on the south, which are
# its pins. They sit at the middles of the die's thirds, VDD west of VSS, all west of the
# keep-out. Metal5 along the margins spreads each tap's current over the TopMetal1 straps.
set margin_y [um [$core yMin]]
set west [um [$core xMin]]
foreach edge {south north} {
    if {$edge eq "south"} {
        set strap_y [expr {$margin_y / 2.0}]
        set tap_y0 0.0
        set east [um [$core xMax]]
    } else {
        set strap_y [expr {$die_height - $margin_y / 2.0}]
        set tap_y0 [expr {$die_height - $tap_height}]
        set east [expr {$keepout_x - $die_margin}]
    }
    foreach {net side} {VDD -1 VSS 1} {
        set y0 [expr {$strap_y + $side * ($margin_strap_width / 2 + 1.0) - $margin_strap_width / 2}]
        add_box $net Metal5 $west $y0 $east [expr {$y0 + $margin_strap_width}]
    }
    for {set third 0} {$third < 3} {incr third} {
        set centre [expr {($third + 0.5) * $die_width / 3.0}]
        foreach {net x0} [list VDD [expr {$centre - $tap_gap / 2 - $tap_length}] VSS [expr {$centre + $tap_gap / 2}]] {
            set x1 [expr {$x0 + $tap_length}]
            if {$x1 > $east} {
                error "tap $net at $x0 um runs past $east um"
            }
            add_box $net TopMetal2 $x0 $tap_y0 $x1 [expr {$tap_y0 + $tap_height}]
            set term [odb::dbBTerm_create [$block findNet $net] "${net}_${edge}_$third"]
            $term setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
            $term setIoType INOUT
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin [$tech findLayer TopMetal2] [dbu $x0] [dbu $tap_y0] [dbu $x1] [dbu [expr {$tap_y0 + $tap_height}]]
            $pin setPlacementStatus FIRM
        }
    }
}

# SECOND PASS
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid existing_grid -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# The first pass reports the partitions cut off, since their straps come later. Here every
# shape of both rails must be joined.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/4_grid.odb
