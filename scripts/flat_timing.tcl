source flow/top/settings.tcl
set top_netlist $build/final/titanite_bti.v
set part_netlist $::env(FLAT_PART_NETLIST)
set reports $build/reports
file mkdir $reports

# LIBRARIES
# The partition comes in as its own netlist, so its abstract view stays out and its macros come in
set part_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
define_corners slow fast
foreach {corner sram} {slow slow_1p08V_125C fast fast_1p32V_m55C} {
    foreach lib $libs($corner) {
        if {[string match *bti_partition* $lib]} continue
        read_liberty -corner $corner $lib
    }
    foreach macro $part_macros {
        read_liberty -corner $corner $sram_kit/lib/${macro}_$sram.lib
    }
}
set_thread_count $threads

# NETLISTS
foreach netlist [list $part_netlist $top_netlist] {
    if {![file isfile $netlist]} {
        error "no netlist at $netlist"
    }
    read_verilog $netlist
}
link_design -hier titanite_bti
if {![llength [get_cells u_part0/*]]} {
    error "bti_partition is not linked to its netlist"
}

# PARASITICS
# {corner file} for each level; the partition's file is read once for each instance
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach corner {slow fast} {
    set top_spef $::env(FLAT_TOP_SPEF_[string toupper $corner])
    set part_spef $::env(FLAT_PART_SPEF_[string toupper $corner])
    foreach file [list $top_spef $part_spef] {
        if {![file isfile $file]} {
            error "no parasitics at $file"
        }
    }
    read_spef -corner $corner $top_spef
    foreach inst $partitions {
        read_spef -corner $corner -path $inst $part_spef
    }
}

# CONSTRAINTS
# One mode a session, named as sign-off names it
set flat_mode $::env(FLAT_MODE)
set ::env(SIGNOFF_MODE) $flat_mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_parasitic_annotation > $reports/flat_annotation.txt

# REPORTS
# Setup and hold over all paths, then the partials into reduce4 and the broadcasts out of the spine.
# Each figure is the first slack of its report, which is sorted by slack.
proc worst_slack_of {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return "no path"
}

set summary [open $reports/flat_timing_$flat_mode.txt w]
set failed 0
foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
        foreach {group through} {all {} reduce4 u_part*/red_* broadcast u_part*/bc_*} {
            set options [list -path_delay $delay -scene $corner -sort_by_slack -format full_clock_expanded -digits 3]
            if {$through ne ""} {
                lappend options -through [get_pins $through] -group_path_count 5
            } else {
                lappend options -group_path_count 20
            }
            set file $reports/flat_${flat_mode}_${corner}_${group}_$check.txt
            report_checks {*}$options > $file
            set slack [worst_slack_of $file]
            if {$slack eq "no path" || $slack < 0} {
                incr failed
            }
            puts $summary [format "%-5s %-5s %-5s %-9s %s" $flat_mode $corner $check $group $slack]
        }
    }
}
set unannotated [lindex [regexp -inline {[0-9]+ unannotated drivers} [exec cat $reports/flat_annotation.txt]] 0]
puts $summary "parasitics: $unannotated"
close $summary
puts [exec cat $reports/flat_timing_$flat_mode.txt]
if {$failed} {
    error "$failed flat timing figures fail or have no path"
}
