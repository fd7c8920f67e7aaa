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
# The writer covers the keep-out square on every layer, with the floorplan's obstructions and its
# own cover of each layer. Every obstruction is cut back to the die less the square, and that
# L-shape is written as the outline on the overlap layer. The chip can then place its monitor in
# the square without an overlap waiver. A pin shape in the square stops the views, because a pin
# cannot be cut.
if {$corner eq "slow"} {
    set abstract $views/$design.lef
    write_abstract_lef $abstract

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "the die starts at [$die xMin] [$die yMin], not at the abstract's origin"
    }
    set die_width [$die xMax]
    set die_height [$die yMax]
    set size [expr {round($keepout_size * $dbu)}]
    set keepout [list [expr {$die_width - $size}] [expr {$die_height - $size}] $die_width $die_height]
    set overlap_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "OVERLAP"} {
            lappend overlap_layers [$layer getName]
        }
    }
    if {[llength $overlap_layers] != 1} {
        error "the technology has [llength $overlap_layers] overlap layers ($overlap_layers), not one"
    }

    proc um {value} {
        string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .
    }

    # Parts of a rectangle outside the keep-out, all in database units
    proc outside_keepout {rect} {
        lassign $rect x0 y0 x1 y1
        lassign $::keepout kx0 ky0 kx1 ky1
        if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1} {
            return [list $rect]
        }
        set parts {}
        if {$y0 < $ky0} { lappend parts [list $x0 $y0 $x1 $ky0] }
        if {$y1 > $ky1} { lappend parts [list $x0 $ky1 $x1 $y1] }
        set low [expr {max($y0, $ky0)}]
        set high [expr {min($y1, $ky1)}]
        if {$x0 < $kx0} { lappend parts [list $x0 $low $kx0 $high] }
        if {$x1 > $kx1} { lappend parts [list $kx1 $low $x1 $high] }
        return $parts
    }

    lassign $keepout kx0 ky0
    set outline [list 0 0 $die_width 0 $die_width $ky0 $kx0 $ky0 $kx0 $die_height 0 $die_height]
    set number {(-?[0-9.]+)}
    set rect_pattern "^(\\s*RECT\\s+)$number\\s+$number\\s+$number\\s+$number\\s*;\\s*$"
    set source [open $abstract]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set obstruction 0
    set layer_lines {}
    set cut 0
    set removed 0
    foreach line $lines {
        # Outline first
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
            lappend kept $line "    LAYER [lindex $overlap_layers 0] ;" \
                "     POLYGON  [join [lmap value $outline { um $value }]] ;"
            continue
        }

        # Pins
        if {!$obstruction} {
            if {[regexp {^\s*(RECT|POLYGON|VIA)\M} $line]} {
                if {![regexp $rect_pattern $line -> indent x0 y0 x1 y1]} {
                    error "pin shape not checked against the keep-out square: [string trim $line]"
                }
                set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
                if {[outside_keepout $rect] ne [list $rect]} {
                    error "a pin shape lies in the keep-out square: [string trim $line]"
                }
            }
            lappend kept $line
            continue
        }

        # Obstructions by layer
        # A layer that holds nothing once its shapes are cut is left out.
        if {[regexp {^\s*(LAYER\s+\S+\s*;|END)\s*$} $line]} {
            if {[llength $layer_lines] > 1} {
                lappend kept {*}$layer_lines
            }
            set layer_lines [list $line]
            if {[regexp {^\s*END\s*$} $line]} {
                lappend kept $line
                set obstruction 0
                set layer_lines {}
            }
        } elseif {[regexp $rect_pattern $line -> indent x0 y0 x1 y1]} {
            set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
            set parts [outside_keepout $rect]
            if {$parts eq [list $rect]} {
                lappend layer_lines $line
            } else {
                incr cut
                if {![llength $parts]} {
                    incr removed
                }
                foreach part $parts {
                    lappend layer_lines "$indent[join [lmap value $part { um $value }]] ;"
                }
            }
        } else {
            error "obstruction line not understood: [string trim $line]"
        }
    }
    set target [open $abstract w]
    puts -nonewline $target [join $kept \n]
    close $target
    puts "abstract: $cut obstructions reached into the keep-out square, $removed of them wholly inside"
}
