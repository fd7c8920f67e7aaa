# Delay from each reset port to chord_ready's fall on the final layout, through the reset
# synchronizer's and the FIFO's clear arcs, which timing leaves out by default.
source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/11_finish.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/final/titanite_bti_$corner.spef
}
set sta_preset_clear_arcs_enabled 1

# acq_rst_n has no input delay, since it is asynchronous: it starts at 0 here
set_input_delay 0 -clock acq_clk [get_ports acq_rst_n]

set report [open $::env(RESET_DELAY_REPORT) w]
foreach corner {slow fast} {
    foreach port {rst_n acq_rst_n} {
        set path [lindex [find_timing_paths -from [get_ports $port] -to [get_ports chord_ready] \
            -scene $corner -path_delay max -unconstrained] 0]
        if {$path eq ""} {
            error "no path from $port to chord_ready at the $corner corner"
        }
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set delay [expr {[get_property $path arrival] - $start}]
        puts $report [format "%s %s to chord_ready %.3f ns" $corner $port $delay]
    }
}
close $report
