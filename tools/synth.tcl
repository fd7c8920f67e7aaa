set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source $::env(SYNTH_SETTINGS)

# LIBRARIES
# the standard cells come first, since the first Liberty file sets the units
read_liberty {*}$libs(slow)
read_lef $tech_lef $cell_lef {*}$macro_lefs
set_dont_use $dont_use
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
read_slang -top $top {*}$::env(SYNTH_FILES)
set_flatten_separator .
if {[info exists synth_keep_modules]} {
    set_keep_hierarchy {*}$synth_keep_modules
}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the sign-off rtl check and
# eqcheck can pair them, and equal or constant ones are not joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Inference stays off. gatesyn ties the SCE pin of an inferred sg13g2_slgcp_1 to a tie-low cell,
# which would hold those registers still during scan shift, and it has no option to bring scan_en
# there. The RTL places its gates through clock_gate, whose te pin is scan_en.
set_clock_gating -off

# LINK
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
write_netlist -flat -paths $out/1_synth.v

# REPORTS
report_results > $out/reports/1_synth_results.txt
report_cell_usage > $out/reports/1_synth_cells.txt
report_estimate > $out/reports/1_synth_estimate.txt
report_checks -path_count 20 > $out/reports/1_synth_checks.txt
