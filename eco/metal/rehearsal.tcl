# REHEARSAL
# A spare buffer repeats the longest net of the worst setup path. It comes from the bank nearest
# the middle between the net's driver and the centre of its sinks, and takes over every sink, so
# the function is unchanged.
set rehearsal_path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set rehearsal_net ""
set rehearsal_span 0
foreach point [get_property $rehearsal_path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $rehearsal_span} {
        set rehearsal_net $net
        set rehearsal_span [expr {[$box dx] + [$box dy]}]
    }
}

# SPARE
set sinks {}
set sum_x 0
set sum_y 0
foreach iterm [$rehearsal_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
        set driver_x $x
        set driver_y $y
    } else {
        lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
    }
}
set middle_x [expr {($driver_x + $sum_x / [llength $sinks]) / 2}]
set middle_y [expr {($driver_y + $sum_y / [llength $sinks]) / 2}]
set spare [nearest_spare sg13g2_buf_4 $middle_x $middle_y]

set record [open $reports/14_metal_eco_change.txt w]
puts $record [format "path %s to %s, slack %.3f ns" \
    [get_full_name [get_property $rehearsal_path startpoint]] \
    [get_full_name [get_property $rehearsal_path endpoint]] \
    [get_property $rehearsal_path slack]]
puts $record [format "net %s, half-perimeter %.1f um, %d sinks" [$rehearsal_net getName] \
    [expr {$rehearsal_span / 1000.0}] [llength $sinks]]
puts $record [format "spare %s at %.1f um from the middle (%.1f, %.1f)" $spare \
    [expr {[eco_distance $spare $middle_x $middle_y] / 1000.0}] \
    [expr {$middle_x / 1000.0}] [expr {$middle_y / 1000.0}]]
close $record
report_checks -path_delay max -to [get_property $rehearsal_path endpoint] -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/14_metal_eco_change_before.txt

# REWIRING
set output_net ${spare}_out
foreach sink $sinks {
    eco_connect {*}$sink $output_net
}
eco_connect $spare X $output_net
eco_connect $spare A [$rehearsal_net getName]
