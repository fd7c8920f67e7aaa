# The partition's abstract carries no antenna values, so the router cannot see the gates behind
# its inputs, nor the drivers that only its upper metal joins to the top's gates. A diode is put
# beside each partition input and beside each top gate that a partition drives. Repair can move
# loads between nets, so the diodes are laid again after every repair, and the count returned.
proc protect_partition_nets {} {
    foreach inst [$::block getInsts] {
        if {[string match partition_antenna_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set master [[ord::get_db] findMaster $::antenna_cell]
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "bti_partition"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                set targets [list $iterm]
            } elseif {[$iterm isOutputSignal]} {
                set targets {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                    lappend targets $load
                }
            } else {
                continue
            }
            foreach target $targets {
                lassign [$target getAvgXY] found x y
                if {!$found} {
                    set bbox [$target getBBox]
                    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                }
                set diode [odb::dbInst_create $::block $master "partition_antenna_$count"]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr count
            }
        }
    }
    global_connect
    return $count
}
