# Run by openroad, which routes the final top again globally and draws its congestion over the
# spine's centre, where the partitions' pin fields and the red_ buses meet.
source flow/top/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# The spine from a partition width west of the die's centre to one east of it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set rows [$block getRows]
set spine_y0 [expr {[tcl::mathfunc::min {*}[lmap row $rows {expr {[[$row getBBox] yMin]}}]] / double($dbu)}]
set spine_y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {expr {[[$row getBBox] yMax]}}]] / double($dbu)}]
set area [list [expr {$centre - 800}] [expr {$spine_y0 - 150}] [expr {$centre + 800}] [expr {$spine_y1 + 150}]]
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin 50
save_image -area $area -width 1200 -display_option {Layers/* false} -display_option {Nets/* false} \
    $::env(PICTURE)
