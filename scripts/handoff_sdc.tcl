source $::env(HANDOFF_SETTINGS)
source [file dirname $::env(HANDOFF_SETTINGS)]/libraries.tcl
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
read_db $::env(HANDOFF_DB)

# PARASITICS
# The port budgets count from the mean clock arrival at the registers, so the mode's constraints are
# read over the routed clock tree and its parasitics at both corners.
foreach corner {slow fast} {
    read_spef -corner $corner $out/${design}_$corner.spef
}

# CONSTRAINTS
# The committed SDC holds every mode and picks one by SIGNOFF_MODE. Each mode is written out as the
# timer read it, with the reference pins of the port budgets and the case analysis resolved, so that
# the chip reads it without the sign-off helper.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${design}_$mode.sdc

# SLACK
# The read-back times the written file and must find these figures again
set reports $build/reports
file mkdir $reports
set figures [open $reports/handoff_${mode}_slack.txt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        puts $figures "$corner $delay [format %.4f [worst_slack -scene $corner -$delay]]"
    }
}
close $figures
