source $::env(HANDOFF_SETTINGS)
set out $::env(HANDOFF_DIR)
file mkdir $out
foreach lib $libs(slow) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# EXTRACTION
# The flow's own extraction: the kit's rules, and each cut layer at the kit's resistance.
source flow/parasitics.tcl
extract_parasitics -ext_model_file $kit_rcx_rules
set nominal $out/${design}_nominal.spef
write_spef $nominal

# CORNERS
# The slow corner takes the capacitance 1.12 times and the fast corner 0.88 times, as the flow
# reads it and sign-off times the block.
foreach corner $::env(HANDOFF_CORNERS) {
    scale_spef $nominal $out/${design}_$corner.spef [dict get $corner_capacitance $corner]
}
file delete $nominal
