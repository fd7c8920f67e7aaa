source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/4_pins.odb
read_sdc $sdc_file

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM GRID
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset 1.0
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

# VIA STACKS
# Each cell rail joins every TopMetal1 strap by a stack of vias from Metal1 up, and each stack
# takes horizontal tracks on Metal3 and Metal5 where it stands. The global route overflowed by a
# track or two at exactly those columns, where the lane band's wires run along row 2 into the
# channel. The drop inside the partition is far inside its share, so each rail keeps the stacks
# at every second strap, alternating from rail to rail.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set removed 0
foreach net {VDD VSS} {
    set stacks {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
                lappend stacks [$box getViaXY]
            }
        }
    }
    set columns [lsort -integer -unique [lmap stack $stacks {lindex $stack 0}]]
    set rails [lsort -integer -unique [lmap stack $stacks {lindex $stack 1}]]
    set dropped {}
    foreach stack $stacks {
        lassign $stack x y
        if {([lsearch -exact -integer $columns $x] + [lsearch -exact -integer $rails $y]) % 2} {
            dict set dropped "$x $y" 1
        }
    }
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $stack_layers} continue
                if {[dict exists $dropped [$box getViaXY]]} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
                continue
            }
            # The small patches that the stacks carry on the layers between
            if {[[$box getTechLayer] getName] ni $stack_layers || [[$box getTechLayer] getName] eq "Metal1"} continue
            if {[$box getDX] > 3000 || [$box getDY] > 3000} continue
            set centre "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
            if {[dict exists $dropped $centre]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "via stack shapes removed: $removed"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/5_grid.odb
