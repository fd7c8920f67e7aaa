source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/13_finish.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $build/reports
set change $::env(ECO_CHANGE)

# TIMING BEFORE
extract_corners $build/14_metal_eco_before {slow fast}
foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/14_metal_eco_before_$name.txt
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# BASE LAYERS
# Every instance with its master, place, orientation and status, fill included. A metal-only
# change must leave all of it as it was.
proc base_layers {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc compare_base_layers {before after when} {
    set changed {}
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend changed "$name added"
        } elseif {[dict get $before $name] ne $cell} {
            lappend changed "$name was [dict get $before $name], is $cell"
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend changed "$name removed"
        }
    }
    if {[llength $changed] > 0} {
        error "metal-only change $when: [llength $changed] cells differ, first [lrange $changed 0 4]"
    }
}

set base [base_layers $block]
puts "base layers: [dict size $base] instances"

# CHANGE COMMANDS
# The change file rewires pins with eco_connect, which notes every net that gains or loses a pin.
# Spares and their tie nets are dont_touch, which odb enforces on every connection, so the flag
# is lifted for the edit and set again after it.
set eco_nets {}

proc eco_connect {instance pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "ECO: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $instance has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_name -
    if {$old ne "NULL"} {
        set old_name [$old getName]
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
        dict set ::eco_nets $old_name 1
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    dict set ::eco_nets $net_name 1
    puts "ECO: $instance/$pin from $old_name to $net_name"
}

# A net whose pins stay but whose wires are routed again, such as one that the router names in
# DRT-1231 (a pin without access) after the change
proc eco_reroute {net_name} {
    if {[[ord::get_db_block] findNet $net_name] eq "NULL"} {
        error "ECO: no net $net_name"
    }
    dict set ::eco_nets $net_name 1
}

# Manhattan distance in database units from the centre of an instance to a point
proc eco_distance {instance x y} {
    set box [[[ord::get_db_block] findInst $instance] getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# The free spare of a master nearest a point, free meaning that no output of it drives a net
proc nearest_spare {master x y} {
    set best ""
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        set distance [eco_distance [$inst getName] $x $y]
        if {$free && $distance < $best_distance} {
            set best [$inst getName]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare $master"
    }
    return $best
}

# CHANGE
global_route -start_incremental
puts "ECO $change"
source $change
if {[dict size $eco_nets] == 0} {
    error "ECO: $change rewired nothing"
}
compare_base_layers $base [base_layers $block] "in $change"

# REROUTE
# Only the touched nets lose their wires. Antennas are cured by metal bridges alone, since a
# diode or repeater would be a new cell.
set touched [dict keys $eco_nets]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: wires of [llength $touched] nets destroyed: $touched"
global_route -end_incremental
detailed_route -output_drc $reports/14_metal_eco_drc.rpt -bridge_antennas -verbose 1
set antenna_violations [check_antennas -report_file $reports/14_metal_eco_antennas.txt]
compare_base_layers $base [base_layers $block] "after routing"

set violations 0
set source [open $reports/14_metal_eco_drc.rpt]
foreach line [split [read $source] \n] {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $source
if {$violations > 0 || $antenna_violations > 0} {
    error "ECO: $violations router violations and $antenna_violations antenna violations left"
}

# Extraction drops the router's patches from the database, so it is saved first.
set final $build/final
file mkdir $final
write_db $build/14_metal_eco.odb
write_def $final/$design.def
write_verilog $final/$design.v

# TIMING AFTER
extract_corners $build/14_metal_eco {slow fast}
foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/14_metal_eco_$name.txt
    report_checks -path_delay $delay -through [get_nets $touched] -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/14_metal_eco_touched_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_metal_eco_electrical.txt
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]

set summary [open $reports/14_metal_eco_summary.txt w]
puts $summary "change $change"
puts $summary "nets rewired [llength $touched]: $touched"
puts $summary "router violations $violations"
puts $summary "antenna violations $antenna_violations"
puts $summary [format "setup before %.3f after %.3f" $setup_before $setup_after]
puts $summary [format "hold before %.3f after %.3f" $hold_before $hold_after]
close $summary
report_worst_slack -max
report_worst_slack -min
report_tns
