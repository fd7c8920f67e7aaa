source flow/partition/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/partition/adjustments.tcl
global_route -allow_congestion

# The lower geometry row and its two mouths, with the global route's congestion over the cells.
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
    }
}
set lower [lindex [dict get $rows [lindex [lsort -integer [dict keys $rows]] 1]] 0]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {150 * $dbu}]
set area [list 0 [expr {double([$lower yMin] - $margin) / $dbu}] \
    [expr {double([[$block getDieArea] xMax]) / $dbu}] [expr {double([$lower yMax] + $margin) / $dbu}]]
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin 50
save_image -area $area -width 1000 -display_option {Layers/* false} -display_option {Nets/* false} \
    $::env(PICTURE)
