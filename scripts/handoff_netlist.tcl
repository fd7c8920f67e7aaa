source $::env(HANDOFF_SETTINGS)
set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(HANDOFF_DB)

# NETLISTS
# The plain netlist is for timing and simulation. The one with supply pins joins every cell and
# macro to VDD and VSS, for the chip's LVS and power analysis.
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v
