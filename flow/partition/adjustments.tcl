# GLOBAL ROUTING CAPACITY
# Metal2 gives up most of its capacity to pin access, but only where there are cells: the
# channels, their mouths and the core margin west of the rows hold none, and keep the whole
# layer for the wires that pass.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
    }
}
set bottom [$core yMin]
set strips {}
foreach y [lsort -integer [dict keys $rows]] {
    set pair [dict get $rows $y]
    if {[llength $pair] != 2} {
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $pair] west east
    lappend strips [list [$core xMin] $bottom [$core xMax] [$west yMin]]
    lappend strips [list [$core xMin] [$west yMin] [$west xMax] [$west yMax]]
    lappend strips [list [$east xMax] [$west yMin] [$core xMax] [$west yMax]]
    set bottom [$west yMax]
}
if {$bottom < [$core yMax]} {
    lappend strips [list [$core xMin] $bottom [$core xMax] [$core yMax]]
}

# The mouths are the soft blockages, and each strip loses what they cover.
proc subtract {strip box} {
    lassign $strip left bottom right top
    lassign $box box_left box_bottom box_right box_top
    if {$box_left >= $right || $box_right <= $left || $box_bottom >= $top || $box_top <= $bottom} {
        return [list $strip]
    }
    set pieces {}
    if {$box_bottom > $bottom} {
        lappend pieces [list $left $bottom $right $box_bottom]
    }
    if {$box_top < $top} {
        lappend pieces [list $left $box_top $right $top]
    }
    set low [expr {max($bottom, $box_bottom)}]
    set high [expr {min($top, $box_top)}]
    if {$box_left > $left} {
        lappend pieces [list $left $low $box_left $high]
    }
    if {$box_right < $right} {
        lappend pieces [list $box_right $low $right $high]
    }
    return $pieces
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set mouth [$blockage getBBox]
        set box [list [$mouth xMin] [$mouth yMin] [$mouth xMax] [$mouth yMax]]
        set strips [concat {*}[lmap strip $strips {subtract $strip $box}]]
    }
}

foreach strip $strips {
    set box [lmap value $strip {expr {double($value) / $dbu}}]
    set_global_routing_region_adjustment $box -layer $pin_layer -adjustment $pin_layer_adjustment
}

