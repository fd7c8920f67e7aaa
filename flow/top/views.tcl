source flow/top/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# One corner per session, so that every arc of the view comes from that corner alone.
foreach lib $libs($corner) {
    read_liberty $lib
}
set_thread_count $threads
read_db $build/11_finish.odb

# CONSTRAINTS
# Functional mode, without the driving cells, which the chip's own constraints give.
set source [open $sdc_file]
set text [read $source]
close $source
set filtered [open $views/${design}_views.sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $filtered $line
    }
}
close $filtered
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $views/${design}_views.sdc
set_propagated_clock [all_clocks]
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/views_$corner.spef
read_spef $build/views_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef $views/$design.lef
}
