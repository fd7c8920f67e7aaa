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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/5_grid.odb
