source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/3_macros.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# STRETCH
# From the vector row's east halo to the core's east edge.
set west 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
        set west [expr {max($west, [$box xMax])}]
    }
}
set west [expr {double($west) / $dbu + $macro_halo}]
set east [expr {double([$core xMax]) / $dbu}]

# GROUPS
# Ports named outright are claimed before any pattern.
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort -dictionary $ports]
set groups [lrepeat [llength $pin_order] {}]
foreach exact {1 0} {
    set index 0
    foreach patterns $pin_order {
        foreach pattern $patterns {
            if {[string match {*\**} $pattern] == $exact} {
                continue
            }
            foreach port $ports {
                if {[string match $pattern $port]} {
                    lset groups $index [concat [lindex $groups $index] [list $port]]
                    set ports [lsearch -all -inline -not -exact $ports $port]
                }
            }
        }
        incr index
    }
}
if {[llength $ports]} {
    error "ports outside every pin group: $ports"
}

# REGIONS
# Each group takes a share of the stretch by its number of pins, from the inner end westward.
set total [tcl::mathop::+ {*}[lmap group $groups {llength $group}]]
set share [expr {($east - $west) / $total}]
set x $east
foreach group $groups {
    set start [expr {$x - $share * [llength $group]}]
    set_io_pin_constraint -pin_names $group -region [format "bottom:%.2f-%.2f" $start $x]
    puts [format "%-24s %3d pins %8.2f - %8.2f" [lindex $group 0] [llength $group] $start $x]
    set x $start
}
place_pins -hor_layers Metal3 -ver_layers $pin_layers

write_db $build/4_pins.odb
