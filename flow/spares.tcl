# SPARE CELLS
# Banks of spare cells for later metal-only changes, spread evenly over the rows after global
# placement, so that the legalizer only nudges what is around them. Every input is tied: the
# gates' to a low tie of the bank, the flops' data low and reset high, with their scan enable on
# scan_en. Each spare flop is clocked from the level's clock net, joins the clock tree like any
# other register and is stitched into a scan chain with its neighbours, so that a register built
# from it later is clocked, balanced and scanned without a new wire to the tree or the chain.
# Gates and ties are kept out of every repair. Flops stay free, since the tree builder must
# drive them.

# The row under a point, if a bank centred there fits on it clear of every blockage and macro by
# their clearances
proc spare_row_at {rows blocked x y length} {
    set left [expr {$x - $length / 2}]
    set right [expr {$x + $length / 2}]
    foreach row $rows {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $left < [$box xMin] || $right > [$box xMax]} {
            continue
        }
        foreach other $blocked {
            if {$right > [$other xMin] && $left < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
                return ""
            }
        }
        return $row
    }
    return ""
}

# Where a level has room without logic, such as the top's spine east of its cells, a bank there
# would serve no change. Such a level sets spare_logic_reach, and its banks go only into squares
# of that size that hold at least spare_logic_cells cells with a signal pin.
proc logic_bin {x y} {
    set size [expr {round($::spare_logic_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    list [expr {$x / $size}] [expr {$y / $size}]
}

proc logic_bins {block} {
    set counts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                set box [$inst getBBox]
                dict incr counts [logic_bin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    dict filter $counts script {bin count} { expr {$count >= $::spare_logic_cells} }
}

# Sites on a square grid whose pitch starts from the rows' area and shrinks until the grid holds
# the banks. They are then thinned evenly to the count.
proc spare_sites {block count length} {
    set blocked {}
    set clearance [expr {round($::spare_clearance * [$block getDbUnitsPerMicron])}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [odb::Rect [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
    set clearance [expr {round($::spare_macro_clearance * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [odb::Rect [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
    set near_logic {}
    if {[info exists ::spare_logic_reach]} {
        set near_logic [logic_bins $block]
    }
    set rows [$block getRows]
    set area 0.0
    foreach row $rows {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    set core [$block getCoreArea]
    set pitch [expr {sqrt($area / $count)}]
    while {1} {
        set sites {}
        set step [expr {round($pitch)}]
        for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
            for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
                set row [spare_row_at $rows $blocked $x $y $length]
                if {[info exists ::spare_logic_reach] && ![dict exists $near_logic [logic_bin $x $y]]} {
                    set row ""
                }
                if {$row ne ""} {
                    lappend sites [list [expr {$x - $length / 2}] [[$row getBBox] yMin]]
                }
            }
        }
        if {[llength $sites] >= $count} {
            break
        }
        set pitch [expr {$pitch * 0.95}]
    }
    puts [format "spare sites: %d on a %.1f um grid" [llength $sites] [expr {$pitch / [$block getDbUnitsPerMicron]}]]
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $sites [expr {$index * [llength $sites] / $count}]]
    }
    return $chosen
}

proc add_spare_banks {clock_net scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    set masters [concat {sg13g2_tielo sg13g2_tiehi} $::spare_bank]
    set length 0
    foreach master $masters {
        incr length [[$db findMaster $master] getWidth]
    }
    set count [expr {max(1, round($cells * $::spare_share / 100.0 / [llength $::spare_bank]))}]

    set bank 0
    foreach site [spare_sites $block $count $length] {
        lassign $site x y
        set low [odb::dbNet_create $block spare_${bank}_low]
        set high [odb::dbNet_create $block spare_${bank}_high]
        set kept {}
        set index 0
        foreach master $masters {
            set master [$db findMaster $master]
            set inst [odb::dbInst_create $block $master spare_${bank}_$index]
            foreach iterm [$inst getITerms] {
                switch -glob [$iterm getIoType],[[$iterm getMTerm] getName] {
                    OUTPUT,L_LO { $iterm connect $low }
                    OUTPUT,L_HI { $iterm connect $high }
                    INPUT,CLK { $iterm connect $clock_net }
                    INPUT,RESET_B { $iterm connect $high }
                    INPUT,SCE { $iterm connect $scan_enable }
                    INPUT,SCD {}
                    INPUT,* { $iterm connect $low }
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            if {[$inst findITerm CLK] eq "NULL"} {
                lappend kept [$inst getName]
            }
            incr index
        }
        set_dont_touch [get_cells $kept]
        set_dont_touch [get_nets [list spare_${bank}_low spare_${bank}_high]]
        incr bank
    }
    puts "spare banks: $bank, each [llength $::spare_bank] cells and two ties, beside $cells placed cells"
}
