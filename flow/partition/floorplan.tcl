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
# The core holds the bands' cells at the target utilization, with the macros and their halos
# on top. Its shape follows from the die, which is two partitions and the plain channel across
# and two partitions and the spine up, the spine taller in the west half by u_part3's
# displacement. With the core's area fixed, the die's aspect gives a quadratic in the core height.
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sizes {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        dict set sizes [$master getName] [list $width $height]
        set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    }
}
set core_area [expr {($lane_band_cells + $vector_band_cells) / ($utilization_target / 100.0) + $macro_area}]

set die_margin_x [snap_up $die_margin $site_width]
set die_margin_y [snap_down $die_margin $row_height]
set shift [snap_up [expr {$keepout_size - $die_margin_y}] $row_height]
set across [expr {2 * $core_margin_x + $channel_limit / 2 + $die_margin_x}]
set up [expr {2 * $core_margin_y + ($spine_height + $shift) / 2 + $die_margin_y}]
set offset [expr {$die_aspect * $up - $across}]
set core_height [expr {(sqrt($offset * $offset + 4 * $die_aspect * $core_area) - $offset) / (2 * $die_aspect)}]
set core_width [expr {$core_area / $core_height}]

# The two geometry macros and the crossing channel bound the width from below, and so do the
# strip and the pin zone.
lassign [dict get $sizes RM_IHPSG13_1P_512x64_c2_bm_bist] geometry_width geometry_height
set least_width [expr {2 * $geometry_width + $channel_width + $macro_halo}]
set least_core [expr {max($least_width, $core_width_min)}]
if {$core_width < $least_core} {
    set core_width $least_core
    set core_height [expr {$core_area / $core_width}]
}
set core_width [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# The die that this outline gives, as the top builds it
set channel [expr {[snap_down [expr {$die_width + $channel_limit}] $site_width] - $die_width}]
set chip_width [expr {2 * $die_width + $channel + 2 * $die_margin_x}]
set chip_height [expr {2 * $die_height + $spine_height + $shift + 2 * $die_margin_y}]
puts [format "outline %.2f x %.2f um (%.2f:1), strip %.2f um beside the geometry rows" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$core_width - $least_width}]]
puts [format "die %.2f x %.2f um (%.3f:1, %.2f mm2) with a %.0f um spine beside u_part3" \
    $chip_width $chip_height [expr {$chip_width / $chip_height}] [expr {$chip_width * $chip_height / 1e6}] $spine_height]
lassign $die_aspect_range low high
set ratio [expr {$chip_width / $chip_height}]
if {$ratio < $low || $ratio > $high} {
    error [format "the die comes to %.3f:1, outside %.2f to %.2f" $ratio $low $high]
}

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
puts [format "netlist cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area \
    [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]

write_db $build/2_floorplan.odb
