read_db $::env(CROSSINGS_DB)

# Nets with pins on both sides of the lower geometry row's middle line, which must pass the row
# through its channel or beside it in the strip. Ports lie on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low ""
set high ""
foreach name {u_geo2.u_macro u_geo3.u_macro} {
    set box [[$block findInst $name] getBBox]
    if {$low eq "" || [$box yMin] < $low} {
        set low [$box yMin]
    }
    if {$high eq "" || [$box yMax] > $high} {
        set high [$box yMax]
    }
}

set middle [expr {($low + $high) / 2}]
set crossings 0
set clock_crossings 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set above 0
    set below 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$y >= $middle} {
            set above 1
        } else {
            set below 1
        }
    }
    foreach bterm [$net getBTerms] {
        set below 1
    }
    if {$above && $below} {
        incr crossings
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_crossings
        }
    }
}
puts [format "crossings %d (clock %d) across the lower geometry row at y %.2f um" \
    $crossings $clock_crossings [expr {double($middle) / $dbu}]]
