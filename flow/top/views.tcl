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
source flow/parasitics.tcl
extract_corners $build/views [list $corner]

# TIMING VIEW
# The view is named after the kit's cell library of its corner and takes that library's operating
# conditions, which the timing model leaves out, so that the chip reads it as the same corner.
set source [open [lindex $libs($corner) 0]]
set kit_header [read $source 20000]
close $source
regexp {library\s*\(\s*(\S+?)\s*\)} $kit_header -> kit_library
regexp {operating_conditions\s*\(\s*(\S+?)\s*\)\s*\{[^\}]*\}} $kit_header conditions conditions_name
set timing_view $views/${design}_$corner.lib
write_timing_model -library_name ${design}_[regsub {^sg13g2_stdcell_} $kit_library ""] -cell_name $design $timing_view
set source [open $timing_view]
set text [read $source]
close $source
regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1  $conditions\n  default_operating_conditions : $conditions_name;\n" text
set target [open $timing_view w]
puts -nonewline $target $text
close $target

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef $views/$design.lef
}
