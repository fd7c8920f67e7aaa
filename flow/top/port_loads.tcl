# Setup repair can take a port's buffer out and leave some of its loads on the port net, which
# sign-off's port_buffers check fails. Those loads move behind a buffer that the port drives.
proc keep_port_buffers {} {
    set moved 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set buffer ""
        set others {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf* [$master getName]] && $buffer eq ""} {
                set buffer [$iterm getInst]
            } elseif {![string match sg13g2_antenna* [$master getName]]} {
                lappend others $iterm
            }
        }
        if {$buffer eq "" || [llength $others] == 0} {
            continue
        }
        set out [[$buffer findITerm X] getNet]
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $out
            incr moved
        }
    }
    return $moved
}
