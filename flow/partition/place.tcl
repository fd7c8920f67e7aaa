source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/7_global_place.odb
read_sdc $sdc_file
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# REPAIR
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI

# TIE SHARING
# repair_tie_fanout gives every load a tie of its own, and every flop without a reset ties its
# reset pin high, so a tie cell (7.3 um2) stood beside each of about 7,500 flops. Loads in one
# 40 um square now share a tie, up to the cells' fanout limit of 8. The spares' ties are
# dont_touch and keep their own.
proc share_ties {master port size limit} {
    set block [ord::get_db_block]
    set step [expr {round($size * [$block getDbUnitsPerMicron])}]
    array set groups {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend groups([expr {$x / $step}],[expr {$y / $step}]) $inst
    }
    set removed 0
    foreach key [lsort [array names groups]] {
        set kept_net ""
        set count 0
        foreach tie $groups($key) {
            set net [[$tie findITerm $port] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $tie} {
                    lappend loads $iterm
                }
            }
            if {$kept_net eq "" || $count + [llength $loads] > $limit} {
                set kept_net $net
                set count [llength $loads]
                continue
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $kept_net
            }
            incr count [llength $loads]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "share_ties $master: $removed ties removed"
}

share_ties sg13g2_tiehi L_HI 40.0 8
share_ties sg13g2_tielo L_LO 40.0 8

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement

# REPORTS
set reports $build/reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/8_place_setup.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end > $reports/8_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_place_electrical.txt
report_design_area > $reports/8_place_area.txt
report_worst_slack -max
report_tns
report_design_area

write_db $build/8_place.odb
write_def $build/8_place.def
