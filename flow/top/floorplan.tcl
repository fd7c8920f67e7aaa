source flow/top/settings.tcl

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
source flow/top/libraries.tcl
read_verilog $build/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# BLOCKS
set partitions {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "bti_partition"} {
        dict set partitions [$inst getName] $inst
    } elseif {[string match $memory_pattern [$master getName]]} {
        dict set memories [$inst getName] $inst
    }
}
if {[lsort [dict keys $partitions]] ne {u_part0 u_part1 u_part2 u_part3} || [dict size $memories] != 2} {
    error "expected u_part0 to u_part3 and two spine memories, found [dict keys $partitions] and [dict keys $memories]"
}
set part_master [[dict get $partitions u_part0] getMaster]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]

# DIE
# Two partition widths and the channel between them give the width; two partition heights, the
# spine beside u_part3 and u_part3's displacement give the height. The keep-out reaches into the
# core by its size less the margin, and u_part3 moves south by that.
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set margin_x [snap_up $die_margin $site_width]
set margin_y [snap_down $die_margin $row_height]
set shift [snap_up [expr {$keepout_size - $margin_y}] $row_height]
set core_x0 $margin_x
set core_y0 $margin_y
set east_x [expr {$core_x0 + [snap_down [expr {$part_width + $channel_limit}] $site_width]}]
set channel [expr {$east_x - $core_x0 - $part_width}]
set core_x1 [expr {$east_x + [snap_up $part_width $site_width]}]
set die_width [expr {$core_x1 + $margin_x}]
set core_height [snap_up [expr {2 * $part_height + $spine_height + $shift}] $row_height]
set core_y1 [expr {$core_y0 + $core_height}]
set die_height [expr {$core_y1 + $margin_y}]
lassign $die_aspect_range low high
set ratio [expr {$die_width / $die_height}]
if {$ratio < $low || $ratio > $high} {
    puts [format "the die is %.3f:1, outside %.2f to %.2f" $ratio $low $high]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 run on the cells' own grid (0.48 um across, 0.42 um along the rows), which
# the kit's track script misses.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# KEEP-OUT
# The chip's process and temperature monitor takes the north-east corner. Nothing of the top
# enters it: a placement blockage and an obstruction on every routing and cut layer.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
odb::dbBlockage_create $block {*}[lmap value $keepout { dbu $value }]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}[lmap value $keepout { dbu $value }]
    }
}

# PARTITIONS
# Every partition's port edge faces the spine, which narrows beside u_part3.
set north_y [expr {$core_y0 + [snap_down [expr {$core_height - $part_height}] $row_height]}]
set slots [dict create \
    u_part0 [list $core_x0 $north_y R0] \
    u_part1 [list $core_x0 $core_y0 MX] \
    u_part2 [list $east_x $core_y0 R180] \
    u_part3 [list $east_x [expr {$north_y - $shift}] MY]]
dict for {name inst} $partitions {
    lassign [dict get $slots $name] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
set spine_y0 [expr {$core_y0 + $part_height}]
set spine_y1 $north_y
puts [format "die %.2f x %.2f um (%.3f:1), channel %.2f um, spine %.2f um, %.2f um beside u_part3" \
    $die_width $die_height $ratio $channel [expr {$spine_y1 - $spine_y0}] [expr {$spine_y1 - $shift - $spine_y0}]]

# SPINE MEMORIES
# One along each side of the spine's west half, pin edges facing the logic between them (the
# north one in R0, the south one mirrored), and clear of the partitions' pins at the inner ends.
set pin_zone_x $core_x1
foreach name {u_part0 u_part1} {
    set inst [dict get $partitions $name]
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                set pin_zone_x [expr {min($pin_zone_x, [um [$rect xMin]])}]
            }
        }
    }
}
set memory_master [[lindex [dict values $memories] 0] getMaster]
set memory_width [um [$memory_master getWidth]]
set memory_height [um [$memory_master getHeight]]
set memory_x [snap_down [expr {$pin_zone_x - $memory_clearance - $memory_width}] $site_width]
set memory_south_y [snap_up [expr {$spine_y0 + $memory_margin}] $row_height]
set memory_north_y [snap_down [expr {$spine_y1 - $memory_margin - $memory_height}] $row_height]
lassign [lsort [dict keys $memories]] south_memory north_memory
place_macro -macro_name $south_memory -location [list $memory_x $memory_south_y] -orientation MX -exact
place_macro -macro_name $north_memory -location [list $memory_x $memory_north_y] -orientation R0 -exact
foreach inst [dict values $memories] {
    $inst setPlacementStatus FIRM
}

# ROWS
# Top cells stay in the spine. The channels between partitions and the strip that the keep-out
# leaves above u_part3 carry wires only.
foreach row [$block getRows] {
    set y [um [[$row getBBox] yMin]]
    if {$y < $spine_y0 || $y >= $spine_y1} {
        odb::dbRow_destroy $row
    }
}
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_min_width

write_db $build/2_floorplan.odb
