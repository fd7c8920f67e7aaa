source flow/partition/settings.tcl

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
source flow/partition/libraries.tcl
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_file

# OUTLINE
# Two geometry macros and their channel across, rounded up to whole sites; two geometry rows, the
# vector row and the two bands up, rounded up to whole cell rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sizes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set sizes [$master getName] [list [expr {double([$master getWidth]) / $dbu}] \
            [expr {double([$master getHeight]) / $dbu}]]
    }
}
lassign [dict get $sizes RM_IHPSG13_1P_512x64_c2_bm_bist] geometry_width geometry_height
set vector_height [lindex [dict get $sizes RM_IHPSG13_1P_256x32_c2_bm_bist] 1]
set core_width [expr {ceil((2 * $geometry_width + $channel_width) / $site_width) * $site_width}]
set core_height [expr {2 * $geometry_height + $vector_height + $lane_band_height + $vector_band_height}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
puts [format "outline %.2f x %.2f um, crossing channel %.2f um" $die_width $die_height \
    [expr {$core_width - 2 * $geometry_width}]]

# TRACKS
# Metal1 to Metal5 run on the cells' own grid (0.48 um across, 0.42 um along the rows), which
# the kit's track script misses.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "netlist cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

write_db $build/2_floorplan.odb
