source $::env(HANDOFF_SETTINGS)
set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(HANDOFF_DB)

# VIA RESISTANCE
# The flow's RC script sets every cut layer far below the kit's resistance, and the database keeps
# that value. Each cut gets its resistance from the kit's technology LEF again before extraction.
set source [open $tech_lef]
set layer ""
set cut 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "cut $layer $ohms ohm"
    }
}
close $source

# EXTRACTION
extract_parasitics -ext_model_file $rcx_rules
set nominal $out/${design}_nominal.spef
write_spef $nominal

# CORNERS
# The kit's rules are nominal only. The slow corner takes their capacitance 1.12 times and the fast
# corner 0.88 times, ground and coupling alike, as sign-off times the block. Resistance stays.
set scales {slow 1.12 typ 1.0 fast 0.88}
foreach corner $::env(HANDOFF_CORNERS) {
    set scale [dict get $scales $corner]
    set input [open $nominal]
    set output [open $out/${design}_$corner.spef w]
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
file delete $nominal
