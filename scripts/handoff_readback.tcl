source $::env(HANDOFF_SETTINGS)
set dir $::env(HANDOFF_DIR)
set check $::env(HANDOFF_CHECK)
set failures {}
set passes {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc pass {text} {
    lappend ::passes $text
    puts "PASS $text"
}

# Every message of warning or error level that reading a view prints is a fault of the view, but
# for those that match one of the expected patterns
proc read_view {what command {expected {}}} {
    set text ""
    set clean 1
    if {[catch {with_output_to_variable text $command} message]} {
        fail "$what: [lindex $command 0] stopped ($message)"
        set clean 0
    }
    foreach line [split $text \n] {
        if {[regexp {\[(WARNING|ERROR)\s} $line] || [regexp {^(Error|Warning):} $line]} {
            set allowed 0
            foreach pattern $expected {
                if {[regexp $pattern $line]} {
                    set allowed 1
                }
            }
            if {$allowed} {
                puts "expected: $line"
                continue
            }
            fail "$what: $line"
            set clean 0
        }
    }
    return $clean
}

proc view_file {name} {
    set path $::dir/$name
    if {![file isfile $path]} {
        fail "$name: missing"
        return ""
    }
    return $path
}

# {name {direction use}} of the pins of a macro or a block; a netlist tells no use
proc terms_of {objects {use 1}} {
    set terms {}
    foreach term $objects {
        dict set terms [$term getName] [list [$term getIoType] [expr {$use ? [$term getSigType] : "-"}]]
    }
    return $terms
}

proc compare_terms {what expected found} {
    set missing {}
    set different {}
    dict for {name kind} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $kind} {
            lappend different "$name ([dict get $found $name] against $kind)"
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            lappend extra $name
        }
    }
    foreach {list words} [list $missing "missing" $extra "not in the abstract" $different "of another kind"] {
        if {[llength $list]} {
            fail "$what: [llength $list] pins $words, first [lrange $list 0 4]"
        }
    }
    if {![llength $missing] && ![llength $extra] && ![llength $different]} {
        pass "$what: [dict size $found] pins as in the abstract"
    }
}

# Library name, nominal and operating conditions from the head of a Liberty file
proc liberty_conditions {file} {
    set source [open $file]
    set text [read $source 20000]
    close $source
    set found {}
    if {[regexp {library\s*\(\s*"?([^\s")]+)"?\s*\)} $text -> name]} {
        dict set found library $name
    }
    foreach key {nom_process nom_temperature nom_voltage default_operating_conditions} {
        if {[regexp "\\m$key\\s*:\\s*\"?(\[^\\s\";\]+)" $text -> value]} {
            dict set found $key $value
        }
    }
    if {[regexp {operating_conditions\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{([^\}]*)\}} $text -> name body]} {
        dict set found operating_conditions $name
        foreach key {process temperature voltage} {
            if {[regexp "\\m$key\\s*:\\s*(\[^\\s;\]+)" $body -> value]} {
                dict set found conditions_$key $value
            }
        }
    }
    return $found
}

proc read_kit_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

proc read_netlist {file {expected {}}} {
    if {![read_view "$::design netlist" [list read_verilog $file] $expected]} {
        return 0
    }
    return [read_view "$::design netlist" [list link_design $::design] $expected]
}

switch $check {
    physical {
        # ABSTRACT
        # The kit's LEFs come first, and for the top the partition's abstract of this set, since
        # the design's own cell must be the last one read.
        read_kit_lefs
        foreach lib $libs(slow) {
            read_liberty $lib
        }
        set lef [view_file $design.lef]
        if {$lef ne "" && [read_view "abstract" [list read_lef $lef]]} {
            pass "abstract: read with the technology LEF"
        }
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fail "abstract: no macro $design"
        } else {
            if {[$master getType] ne "BLOCK"} {
                fail "abstract: $design is of class [$master getType], not BLOCK"
            }
            set width [$master getWidth]
            set height [$master getHeight]
            set shapeless {}
            foreach term [$master getMTerms] {
                set boxes 0
                foreach pin [$term getMPins] {
                    foreach box [$pin getGeometry] {
                        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
                            incr boxes
                        }
                    }
                }
                if {!$boxes} {
                    lappend shapeless [$term getName]
                }
            }
            if {[llength $shapeless]} {
                fail "abstract: [llength $shapeless] pins without a shape on a routing layer, first [lrange $shapeless 0 4]"
            }
            set abstract_terms [terms_of [$master getMTerms]]
            pass "abstract: $design [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, [dict size $abstract_terms] pins"

            # KEEP-OUT
            # The reader splits the outline into rectangles. Together they must cover the die less
            # the square exactly: each inside it, none overlapping another, and their areas adding
            # up to its area.
            if {[info exists ::env(HANDOFF_KEEPOUT)] && $::env(HANDOFF_KEEPOUT)} {
                set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
                set size [expr {round($keepout_size * $dbu)}]
                lassign [list [expr {$width - $size}] [expr {$height - $size}] $width $height] kx0 ky0 kx1 ky1
                set square "([expr {$kx0 / double($dbu)}], [expr {$ky0 / double($dbu)}]) to the north-east corner"
                set overlap_layers {}
                foreach layer [[ord::get_db_tech] getLayers] {
                    if {[$layer getType] eq "OVERLAP"} {
                        lappend overlap_layers [$layer getName]
                    }
                }
                set outline {}
                set inside {}
                foreach box [$master getObstructions] {
                    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    set layer [$box getTechLayer]
                    set name [expr {$layer eq "NULL" ? "via [[$box getTechVia] getName]" : [$layer getName]}]
                    if {$name in $overlap_layers} {
                        lappend outline $rect
                    } elseif {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
                        lappend inside "obstruction on $name ([lmap value $rect { expr {$value / double($dbu)} }])"
                    }
                }
                foreach term [$master getMTerms] {
                    foreach pin [$term getMPins] {
                        foreach box [$pin getGeometry] {
                            if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
                                lappend inside "pin [$term getName]"
                            }
                        }
                    }
                }

                set faults {}
                set area 0
                foreach rect $outline {
                    lassign $rect x0 y0 x1 y1
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height
                        || ($x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0)} {
                        lappend faults "([lmap value $rect { expr {$value / double($dbu)} }]) outside the die or in the square"
                    }
                }
                for {set first 0} {$first < [llength $outline]} {incr first} {
                    lassign [lindex $outline $first] ax0 ay0 ax1 ay1
                    for {set second [expr {$first + 1}]} {$second < [llength $outline]} {incr second} {
                        lassign [lindex $outline $second] bx0 by0 bx1 by1
                        if {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0} {
                            lappend faults "rectangles $first and $second overlap"
                        }
                    }
                }
                set expected [expr {$width * $height - $size * $size}]
                if {$area != $expected} {
                    lappend faults "area [expr {$area / double($dbu * $dbu)}] um2 against [expr {$expected / double($dbu * $dbu)}] um2"
                }
                if {[llength $overlap_layers] != 1} {
                    fail "abstract: the technology has [llength $overlap_layers] overlap layers ($overlap_layers), not one"
                } elseif {![llength $outline]} {
                    fail "abstract: no outline on $overlap_layers"
                } elseif {[llength $faults]} {
                    fail "abstract: the outline on $overlap_layers is not the die less the keep-out square: [join [lrange $faults 0 4] {, }]"
                } else {
                    pass "abstract: the outline on $overlap_layers is the die less the $keepout_size um keep-out square ([llength $outline] rectangles)"
                }
                if {[llength $inside]} {
                    fail "abstract: [llength $inside] shapes in the keep-out square from $square, first [join [lrange $inside 0 4] {, }]"
                } else {
                    pass "abstract: no obstruction or pin on any other layer in the keep-out square from $square"
                }
            }

            # LAYOUT
            set def [view_file $design.def]
            if {$def ne "" && [read_view "layout" [list read_def $def]]} {
                set block [ord::get_db_block]
                set die [$block getDieArea]
                set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
                if {[$block getName] ne $design} {
                    fail "layout: design [$block getName], not $design"
                } elseif {$outline ne [list 0 0 $width $height]} {
                    fail "layout: die area $outline against the abstract's 0 0 $width $height"
                } else {
                    pass "layout: die area equals the abstract's size"
                }
                compare_terms "layout" $abstract_terms [terms_of [$block getBTerms]]
            }
        }
    }

    supplies {
        # NETLIST WITH SUPPLY PINS
        read_kit_lefs
        foreach lib $libs(slow) {
            read_liberty $lib
        }
        # Where a rail enters at several pins of its own, as at the top's taps, the netlist joins
        # each pin to the rail by an assign, and the reader says that it joins them.
        set lef [view_file $design.lef]
        set netlist [view_file ${design}_pg.v]
        set joined {{\[WARNING STA-3591\] (VDD|VSS) is fed twice, once by an assign}}
        if {$lef ne "" && $netlist ne "" && [read_view "abstract" [list read_lef $lef]] && [read_netlist $netlist $joined]} {
            set block [ord::get_db_block]
            set open {}
            set instances 0
            foreach inst [$block getInsts] {
                incr instances
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
            if {[llength $open]} {
                fail "supplies: [llength $open] supply pins on no net, first [lrange $open 0 4]"
            } else {
                pass "supplies: every supply pin of $instances instances on a net"
            }
            set master [[ord::get_db] findMaster $design]
            compare_terms "netlist with supplies" [terms_of [$master getMTerms] 0] [terms_of [$block getBTerms] 0]

            # Every supply pin of the abstract is on its one rail, and the rails are apart
            set rails {}
            foreach term [$master getMTerms] {
                set use [$term getSigType]
                set bterm [$block findBTerm [$term getName]]
                if {$use in {POWER GROUND} && $bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                    dict lappend rails $use [[$bterm getNet] getName]
                }
            }
            set nets {}
            foreach use {POWER GROUND} {
                set names [lsort -unique [expr {[dict exists $rails $use] ? [dict get $rails $use] : {}}]]
                if {[llength $names] != 1} {
                    fail "supplies: the $use pins are on [llength $names] nets ($names)"
                } else {
                    lappend nets $names
                }
            }
            if {[llength $nets] == 2 && [lindex $nets 0] eq [lindex $nets 1]} {
                fail "supplies: power and ground pins share net [lindex $nets 0]"
            } elseif {[llength $nets] == 2} {
                pass "supplies: [llength [dict get $rails POWER]] power pins on [lindex $nets 0], [llength [dict get $rails GROUND]] ground pins on [lindex $nets 1]"
            }
        }
    }

    corner {
        # TIMING VIEW
        # The abstract comes in too, since a Liberty cell without a LEF master is barred
        set corner $::env(HANDOFF_CORNER)
        read_kit_lefs
        set lef [view_file $design.lef]
        if {$lef ne ""} {
            read_lef $lef
        }
        foreach lib $libs($corner) {
            read_liberty $lib
        }
        set liberty [view_file ${design}_$corner.lib]
        if {$liberty ne "" && [read_view "timing view" [list read_liberty $liberty]]} {
            pass "timing view: read"
        }

        # The view's corner is the one of the kit's cell library that it rests on
        if {$liberty ne ""} {
            set kit [liberty_conditions [lindex $libs($corner) 0]]
            set view [liberty_conditions $liberty]
            set expected [dict create library ${design}_[regsub {^sg13g2_stdcell_} [dict get $kit library] ""]]
            foreach key {operating_conditions default_operating_conditions} {
                dict set expected $key [dict get $kit $key]
            }
            set numbers {nom_process nom_temperature nom_voltage conditions_process conditions_temperature conditions_voltage}
            set wrong {}
            dict for {key value} $expected {
                if {![dict exists $view $key]} {
                    lappend wrong "no $key"
                } elseif {[dict get $view $key] ne $value} {
                    lappend wrong "$key [dict get $view $key] against $value"
                }
            }
            foreach key $numbers {
                if {![dict exists $view $key]} {
                    lappend wrong "no $key"
                } elseif {abs([dict get $view $key] - [dict get $kit $key]) > 1e-6} {
                    lappend wrong "$key [dict get $view $key] against [dict get $kit $key]"
                }
            }
            if {[llength $wrong]} {
                fail "timing view: not the kit's corner [dict get $kit library]: [join $wrong {, }]"
            } else {
                pass "timing view: [dict get $view library], [dict get $kit conditions_voltage] V, [dict get $kit conditions_temperature] C, as [dict get $kit library]"
            }
        }

        # NETLIST
        set netlist [view_file $design.v]
        if {$netlist ne "" && [read_netlist $netlist]} {
            set unresolved {}
            set instances [get_cells *]
            foreach inst $instances {
                if {[$inst liberty_cell] eq "NULL"} {
                    lappend unresolved "[get_full_name $inst] ([get_property $inst ref_name])"
                }
            }
            if {[llength $unresolved]} {
                fail "netlist: [llength $unresolved] instances with no Liberty cell, first [lrange $unresolved 0 4]"
            } else {
                pass "netlist: [llength $instances] instances, each linked to a Liberty cell"
            }

            # The view's pins are the netlist's ports
            if {$liberty ne "" && [dict exists $view library]} {
                set ports {}
                foreach port [get_ports *] {
                    dict set ports [get_name $port] [get_property $port direction]
                }
                set pins {}
                if {[catch {get_lib_pins [dict get $view library]/$design/*} lib_pins]} {
                    fail "timing view: no cell $design in library [dict get $view library]"
                    set lib_pins {}
                }
                foreach pin $lib_pins {
                    dict set pins [get_name $pin] [get_property $pin direction]
                }
                set mismatched {}
                dict for {name direction} $ports {
                    if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
                        lappend mismatched $name
                    }
                }
                foreach name [dict keys $pins] {
                    if {![dict exists $ports $name]} {
                        lappend mismatched $name
                    }
                }
                if {[llength $mismatched]} {
                    fail "timing view: [llength $mismatched] pins differ from the netlist's ports, first [lrange $mismatched 0 4]"
                } elseif {[llength $lib_pins]} {
                    pass "timing view: [dict size $pins] pins, as the netlist's ports"
                }
            }

            # PARASITICS
            # Every driver of the netlist must have its net in the file, and whole
            if {$corner in $::env(HANDOFF_RC_CORNERS)} {
                set spef [view_file ${design}_$corner.spef]
                if {$spef ne "" && [read_view "parasitics" [list read_spef $spef]]} {
                    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
                    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
                        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
                        fail "parasitics: no count in the annotation report"
                    } elseif {$unannotated || $partial} {
                        set names {}
                        foreach line [split $annotation \n] {
                            if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
                                lappend names $name
                            }
                        }
                        # A driver with no load has no wire, so there is nothing to annotate. Only
                        # a driver that reaches a load without parasitics fails.
                        set unloaded {}
                        set loaded {}
                        foreach name $names {
                            set pins [get_pins -quiet $name]
                            set nets [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
                            if {[llength $nets] && ![llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
                                && ![llength [get_ports -quiet -of_objects $nets -filter "direction == output"]]} {
                                lappend unloaded $name
                            } else {
                                lappend loaded $name
                            }
                        }
                        if {[llength $loaded] || $partial} {
                            fail "parasitics: [llength $loaded] drivers with a load unannotated and $partial in part: [join $loaded { }]"
                        } else {
                            pass "parasitics: every driver with a load annotated; [llength $unloaded] drive no load and have no wire: [join $unloaded { }]"
                        }
                    } else {
                        pass "parasitics: every driver annotated"
                    }
                }
            }
        }
    }

    mode {
        # CONSTRAINTS
        # The mode's file is timed on the netlist and parasitics of this set, and must give the
        # slack that the committed constraints gave when it was written.
        set mode $::env(HANDOFF_MODE)
        read_kit_lefs
        source [file dirname $::env(HANDOFF_SETTINGS)]/libraries.tcl
        set netlist [view_file $design.v]
        set sdc [view_file ${design}_$mode.sdc]
        if {$netlist ne "" && $sdc ne "" && [read_netlist $netlist]} {
            foreach corner {slow fast} {
                set spef [view_file ${design}_$corner.spef]
                if {$spef ne ""} {
                    read_spef -corner $corner $spef
                }
            }
            if {[read_view "constraints" [list read_sdc $sdc]]} {
                pass "constraints: $mode read without a warning"
            }
            set figures $build/reports/handoff_${mode}_slack.txt
            if {![file isfile $figures]} {
                fail "constraints: no slack figures at $figures"
            } else {
                set source [open $figures]
                set differing {}
                foreach line [split [string trim [read $source]] \n] {
                    lassign $line corner delay written
                    set found [worst_slack -scene $corner -$delay]
                    if {abs($found - $written) > 0.001} {
                        lappend differing "$corner $delay [format %.4f $found] against $written"
                    }
                }
                close $source
                if {[llength $differing]} {
                    fail "constraints: slack differs from the committed constraints: [join $differing {, }]"
                } else {
                    pass "constraints: worst setup and hold slack at both corners as written"
                }
            }
        }
    }

    default {
        error "unknown read-back check $check"
    }
}

# VERDICT
# With HANDOFF_EXPECT the input is a bad one, and the check passes only when a fault names it.
set report [open $::env(HANDOFF_REPORT) w]
foreach line $passes {
    puts $report "PASS $line"
}
foreach line $failures {
    puts $report "FAIL $line"
}
if {[info exists ::env(HANDOFF_EXPECT)] && $::env(HANDOFF_EXPECT) ne ""} {
    set caught [lsearch -regexp $failures $::env(HANDOFF_EXPECT)]
    puts $report "[expr {$caught >= 0 ? {CAUGHT} : {MISSED}}] $::env(HANDOFF_EXPECT)"
    close $report
    if {$caught < 0} {
        error "bad input not caught: no fault matches '$::env(HANDOFF_EXPECT)'"
    }
} else {
    close $report
    if {[llength $failures]} {
        error "[llength $failures] read-back faults in $dir ($check)"
    }
}
