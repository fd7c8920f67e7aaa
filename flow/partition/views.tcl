source flow/partition/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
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
set ::clock_tree_built 1
read_sdc $views/${design}_views.sdc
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
# The abstract closes every layer the partition uses, but on TopMetal1 it holds nothing but the
# supply straps, which are its pins. Their obstruction goes, so that the top can lay its own
# TopMetal1 grid on them and run its wires between them.
if {$corner eq "slow"} {
    set abstract $views/$design.lef
    write_abstract_lef $abstract
    set source [open $abstract]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set obstruction 0
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
        }
        if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set dropped [expr {$layer eq $strap_layer}]
        }
        if {$obstruction && $dropped} {
            continue
        }
        lappend kept $line
    }
    set target [open $abstract w]
    puts -nonewline $target [join $kept \n]
    close $target
}
