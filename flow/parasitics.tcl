# ESTIMATES
# Before routing, wires are estimated with the platform's per-length values, which were fitted to
# extracted designs. Its cut layers, though, are set at a tenth of the kit's resistance, and the
# database keeps whatever was set last, so each cut takes the kit's value from the kit's
# technology LEF. Estimates over global routes and the extraction below both read it.
source $::rc_script
set ::kit_tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set ::kit_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set source [open $::kit_tech_lef]
set kit_layer ""
set kit_cut 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set kit_layer $name
        set kit_cut 0
    } elseif {$kit_layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $kit_layer} {
        set kit_layer ""
    } elseif {$kit_layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set kit_cut 1
    } elseif {$kit_layer ne "" && $kit_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $kit_layer]
        if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] == 0} {
            $tech_layer setResistance $ohms
            set_layer_rc -via $kit_layer -resistance [expr {$ohms / 1000.0}]
        }
    }
}
close $source

# EXTRACTION
# The kit's rules are nominal only. As in sign-off, the slow corner takes their capacitance
# 1.12 times and the fast corner 0.88 times, ground and coupling alike, while resistance stays
# nominal. Each corner's file is written from the nominal one, and read for its own corner.
set ::corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc scale_spef {nominal scaled scale} {
    set input [open $nominal]
    set output [open $scaled w]
    fconfigure $input -buffersize 1000000
    fconfigure $output -buffersize 1000000
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
            set line "*D_NET $net [format %.6g [expr {$total * $scale}]]"
            set section ""
        } elseif {[regexp {^\*(CAP|RES|CONN|END)\s*$} $line -> section]} {
        } elseif {$section eq "CAP" && [regexp {^(\d+\s.*\s)(\S+)\s*$} $line -> head value]} {
            set line $head[format %.6g [expr {$value * $scale}]]
        }
        puts $output $line
    }
    close $input
    close $output
}

# Extracts the routed database into PREFIX.spef and PREFIX_CORNER.spef, and reads each corner's
# file for that corner.
proc extract_corners {prefix corners} {
    extract_parasitics -ext_model_file $::kit_rcx_rules
    write_spef $prefix.spef
    foreach corner $corners {
        scale_spef $prefix.spef ${prefix}_$corner.spef [dict get $::corner_capacitance $corner]
        if {[llength $corners] > 1} {
            read_spef -corner $corner ${prefix}_$corner.spef
        } else {
            read_spef ${prefix}_$corner.spef
        }
    }
}
