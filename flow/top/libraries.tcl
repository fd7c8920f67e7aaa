# CORNERS
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# SESSION
set_thread_count $threads
set_dont_use $dont_use

# CONSTRAINTS
# The flow leaves scan_en free, so that shift paths are timed at the clk period and get hold
# repair. Sign-off holds it in each mode.
proc read_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports scan_en]
    source flow/parasitics.tcl
}
