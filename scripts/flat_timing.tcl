source flow/top/settings.tcl
set top_netlist $build/final/titanite_bti.v
set part_netlist $::env(FLAT_PART_NETLIST)
set reports $build/reports
if {[info exists ::env(FLAT_REPORTS)]} {
    set reports $::env(FLAT_REPORTS)
}
file mkdir $reports

# One corner a session, as sign-off times it. The level is flat for timing, or titanite_bti or
# bti_partition alone to check that level's parasitics against its own netlist.
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $signoff_corners $corner] || $level ni {flat titanite_bti bti_partition}} {
    error "no flat timing session for level $level at corner $corner"
}
if {$level eq "flat"} {
    set flat_mode $::env(FLAT_MODE)
    set session ${flat_mode}_$corner
    set label "$flat_mode $corner"
    set summary_file $reports/flat_timing_$session.txt
} else {
    set session ${level}_$corner
    set label "$level $corner"
    set summary_file $reports/flat_parasitics_$session.txt
}

# LIBRARIES
# Where the partition comes in as its own netlist, its abstract view stays out and its macros come in
set part_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
define_corners $corner
foreach lib $libs($corner) {
    if {$level eq "bti_partition" && ![string match *sg13g2_stdcell* $lib]} continue
    if {$level eq "flat" && [string match *bti_partition* $lib]} continue
    read_liberty -corner $corner $lib
}
if {$level ne "titanite_bti"} {
    foreach macro $part_macros {
        read_liberty -corner $corner $sram_kit/lib/${macro}_[dict get $sram_corners $corner].lib
    }
}
set_thread_count $threads

# NETLISTS
set netlists(flat) [list $part_netlist $top_netlist]
set netlists(titanite_bti) [list $top_netlist]
set netlists(bti_partition) [list $part_netlist]
foreach netlist $netlists($level) {
    if {![file isfile $netlist]} {
        error "no netlist at $netlist"
    }
    read_verilog $netlist
}
if {$level eq "flat"} {
    link_design -hier titanite_bti
    if {![llength [get_cells u_part0/*]]} {
        error "bti_partition is not linked to its netlist"
    }
} else {
    link_design $level
}

# PARASITICS
# Sign-off extracts each level afresh and scales its capacitance by corner, so each corner reads
# the SPEF that sign-off wrote for it. A SPEF is taken only if its run read the DEF that was written
# with the netlist, so that a layout changed after sign-off cannot bring stale wires.
proc signoff_spef {folder corner def} {
    set spef $folder/$corner.spef
    set report [file dirname $folder]/report.json
    foreach file [list $spef $report] {
        if {![file isfile $file]} {
            error "no sign-off parasitics at $file, run sign-off on [file rootname [file tail $def]] first"
        }
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set pattern "\"\[^\"\]*/[string map {. \\.} [file tail $def]]\": \"(\[0-9a-f\]+)\""
    if {![regexp $pattern $text -> recorded]} {
        error "$report does not name [file tail $def], so $spef may belong to another layout"
    }
    if {[lindex [exec sha256sum $def] 0] ne $recorded} {
        error "$spef was extracted from another layout than $def, run sign-off on it again"
    }
    return $spef
}

set partitions {u_part0 u_part1 u_part2 u_part3}
set signoff_corner [dict get $signoff_corners $corner]
set spef_files {}
if {$level ne "bti_partition"} {
    set top_spef [signoff_spef $::env(FLAT_TOP_PARASITICS) $signoff_corner $build/final/titanite_bti.def]
    read_spef -corner $corner $top_spef
    lappend spef_files $top_spef
}
if {$level ne "titanite_bti"} {
    set part_spef [signoff_spef $::env(FLAT_PART_PARASITICS) $signoff_corner [file rootname $part_netlist].def]
    if {$level eq "flat"} {
        foreach inst $partitions {
            read_spef -corner $corner -path $inst $part_spef
        }
        lappend spef_files "$part_spef on [join $partitions {, }]"
    } else {
        read_spef -corner $corner $part_spef
        lappend spef_files $part_spef
    }
}

# ANNOTATION
# Every driver whose net has a wire must have parasitics. The router draws no wire on a net without
# loads, such as an unread input or a tie cell that repair left unconnected, so such a driver is
# listed with its reason, as is a spare cell's output, which is on no net at all. Any other driver
# fails the session. Where a net crosses into a partition, either level's part annotates the whole
# net, which is why each level is also checked alone.
set annotation $reports/flat_annotation_$session.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated_count]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial_count]} {
    error "no driver counts in $annotation"
}
set unannotated {}
set in_list 0
foreach line [split $text \n] {
    if {[string match "Found * unannotated drivers*" $line]} {
        set in_list [expr {![string match "*partially*" $line]}]
        continue
    }
    if {$in_list && [string trim $line] ne ""} {
        lappend unannotated [string trim $line]
    }
}
if {[llength $unannotated] != $unannotated_count} {
    error "$annotation counts $unannotated_count drivers without parasitics and lists [llength $unannotated]"
}

set explained {}
set unexplained {}
set net_report $reports/flat_annotation_net_$session.txt
foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set kind "[get_property [get_cells -of_objects $driver] ref_name] output"
    } else {
        set driver [get_ports -quiet $name]
        set kind "input port"
    }
    set loads unknown
    # The timer gives the name NULL for a pin on no net
    set net {}
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "NULL"} {
            set net {}
        }
    }
    if {[llength $net]} {
        report_net -corner $corner $net > $net_report
        set channel [open $net_report]
        regexp {Number of loads: ([0-9]+)} [read $channel] -> loads
        close $channel
    }
    if {[llength $driver] && ![llength $net]} {
        lappend explained $name "$kind on no net, so it has no wire"
    } elseif {$loads eq "0"} {
        lappend explained $name "$kind that drives no pin, so its net has no wire"
    } else {
        lappend unexplained $name "$kind whose net has $loads loads"
    }
}
file delete -force $net_report

set summary [open $summary_file w]
puts $summary "$label parasitics: [join $spef_files {, }]"
puts $summary [format "%s: %d drivers without parasitics, %d explained, %d unexplained, %d partly annotated" \
    $label $unannotated_count [expr {[llength $explained] / 2}] [expr {[llength $unexplained] / 2}] $partial_count]
foreach {name reason} [concat $explained $unexplained] {
    puts $summary "$label no parasitics: $name, $reason"
}
set faults {}
if {[llength $unexplained] || $partial_count} {
    lappend faults "[expr {[llength $unexplained] / 2}] drivers without parasitics have no reason and $partial_count are partly annotated"
}
if {$level ne "flat"} {
    close $summary
    puts [exec cat $summary_file]
    if {[llength $faults]} {
        error [join $faults {, }]
    }
    exit
}

# CONSTRAINTS
# One mode a session, named as sign-off names it
set ::env(SIGNOFF_MODE) $flat_mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPORTS
# Setup and hold over all paths, then the partials into reduce4, the broadcasts out of the spine
# and the paths from the step-size divider's registers. The three worst paths of all follow the
# figures of each check.
proc paths_of {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set paths {}
    set start ""
    set end ""
    foreach line [split $text \n] {
        regexp {^Startpoint: (\S+)} $line -> start
        regexp {^Endpoint: (\S+)} $line -> end
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            lappend paths [list $slack $start $end]
        }
    }
    return [lsort -real -index 0 $paths]
}

set step_registers {}
foreach cell [all_registers -cells] {
    if {[string match u_step_div.* [get_full_name $cell]]} {
        lappend step_registers $cell
    }
}
if {![llength $step_registers]} {
    error "no registers of the step-size divider"
}
set groups [list \
    all {-group_path_count 20} \
    reduce4 [list -through [get_pins u_part*/red_*] -group_path_count 5] \
    broadcast [list -through [get_pins u_part*/bc_*] -group_path_count 5] \
    step [list -from $step_registers -group_path_count 5]]

set failed 0
foreach {delay check} {max setup min hold} {
    set worst {}
    foreach {group selection} $groups {
        set options [list -path_delay $delay -scene $corner -sort_by_slack -format full_clock_expanded -digits 3]
        lappend options {*}$selection
        set file $reports/flat_${flat_mode}_${corner}_${group}_$check.txt
        report_checks {*}$options > $file
        set paths [paths_of $file]
        set slack "no path"
        if {[llength $paths]} {
            set slack [lindex $paths 0 0]
        }
        if {$slack eq "no path" || $slack < 0} {
            incr failed
        }
        if {$group eq "all"} {
            set worst [lrange $paths 0 2]
        }
        puts $summary [format "%-5s %-5s %-5s %-9s %s" $flat_mode $corner $check $group $slack]
    }
    set rank 0
    foreach path $worst {
        lassign $path slack start end
        puts $summary [format "%-5s %-5s %-5s path %-4d %-8s %s -> %s" $flat_mode $corner $check [incr rank] $slack $start $end]
    }
}
close $summary
puts [exec cat $summary_file]
if {$failed} {
    lappend faults "$failed flat timing figures fail or have no path"
}
if {[llength $faults]} {
    error [join $faults {, }]
}
