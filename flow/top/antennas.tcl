# The partition's abstract carries no antenna values, so the router cannot see the gates behind
# its inputs, nor the drivers that only its upper metal joins to the top's gates. A diode is put
# beside each partition input and beside each top gate that a partition drives. Repair can move
# loads between nets, so after each repair a diode left on a net without a partition pin is taken
# out and missing ones are added, and the count added is returned. Diodes that stand stay put,
# so that their wires need no new route.
proc partition_pin_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "bti_partition"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                dict lappend nets [$net getName] [list input $iterm]
            } elseif {[$iterm isOutputSignal]} {
                dict lappend nets [$net getName] [list output $iterm]
            }
        }
    }
    return $nets
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc protect_partition_nets {} {
    set master [[ord::get_db] findMaster $::antenna_cell]
    set reach [expr {round($::antenna_reach * [$::block getDbUnitsPerMicron])}]
    set pin_nets [partition_pin_nets]

    # Diodes that stand, by net
    set standing {}
    set index 0
    foreach inst [$::block getInsts] {
        if {[$inst getMaster] ne $master || ![string match partition_antenna_* [$inst getName]]} continue
        set index [expr {max($index, [string range [$inst getName] 18 end] + 1)}]
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || ![dict exists $pin_nets [$net getName]]} {
            odb::dbInst_destroy $inst
            continue
        }
        dict lappend standing [$net getName] [$inst getLocation]
    }

    # Points that need a diode near them
    set added 0
    dict for {name pins} $pin_nets {
        set net [$::block findNet $name]
        set targets {}
        foreach pin $pins {
            lassign $pin direction iterm
            if {$direction eq "input"} {
                lappend targets [iterm_point $iterm]
                continue
            }
            foreach load [$net getITerms] {
                set load_master [[$load getInst] getMaster]
                if {![$load isInputSignal] || [$load_master isBlock] || $load_master eq $master} continue
                lappend targets [iterm_point $load]
            }
        }
        set diodes [expr {[dict exists $standing $name] ? [dict get $standing $name] : {}}]
        foreach target $targets {
            lassign $target x y
            set near 0
            foreach diode $diodes {
                lassign $diode diode_x diode_y
                if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
                    set near 1
                    break
                }
            }
            if {$near} continue
            set diode [odb::dbInst_create $::block $master "partition_antenna_$index"]
            incr index
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            lappend diodes [list $x $y]
            incr added
        }
    }
    global_connect
    return $added
}
