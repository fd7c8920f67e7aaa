# ROUTING SUMMARIES
# Each routing stage writes its counts as "name count" lines, which CI reads
# (scripts/check_stage.py).
proc count_in {path pattern} {
    set total 0
    set source [open $path]
    foreach line [split [read $source] \n] {
        if {[regexp $pattern $line -> count]} {
            incr total [expr {$count eq "" ? 1 : $count}]
        }
    }
    close $source
    return $total
}

proc write_summary {path counts} {
    set summary [open $path w]
    dict for {name count} $counts {
        puts $summary "$name $count"
    }
    close $summary
}

# A signal net with two or more pins and no wire in the database is unrouted.
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc write_unrouted {path} {
    set names [unrouted_nets]
    set summary [open $path w]
    puts $summary "unrouted [llength $names]"
    foreach name $names {
        puts $summary "net $name"
    }
    close $summary
}
