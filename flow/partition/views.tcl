source flow/partition/settings.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# One corner per session, so that every arc of the view comes from that corner alone.
foreach lib $libs($corner) {
    read_liberty $lib
}
set_thread_count $threads
read_db $build/$::env(VIEW_SOURCE).odb

# CONSTRAINTS
# The driving cells come out of the constraints: a view counts the clock port's driver into
# every arc, which the top would then count twice.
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
read_sdc $views/${design}_views.sdc
source $rc_script
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/$design.lef
}
