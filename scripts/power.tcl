# LIBRARIES
# Power is read at the typical corner, with the SRAMs' own Liberty tables.
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# CLOCKS
# The constraints leave clocks ideal before the tree is built, which gives every clock pin a zero
# slew. The database holds its tree, so the clocks are propagated.
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted from the routed database with the kit's nominal rules.
read_spef $::env(POWER_SPEF)

# ACTIVITY
# Pins the activity file leaves out would otherwise take a default toggle rate.
set_power_activity -input -activity 0.0
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# REPORT
report_power
report_power -digits 4 -format json > $::env(POWER_REPORT)

# MACROS
set blocks {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [$inst getName]
        lappend masters "\"[$inst getName]\": \"[[$inst getMaster] getName]\""
    }
}
report_power -instances [get_cells $blocks] -digits 4 -format json > $::env(POWER_REPORT).macros
set out [open $::env(POWER_REPORT).masters w]
puts $out "\{[join $masters ", "]\}"
close $out
