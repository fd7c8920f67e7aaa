source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/12_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/parasitics.tcl

# FILL
# Fill cells only; decap cells placed here would break Metal1 spacing rules against the wires.
filler_placement $fill_cells
global_connect
check_placement

set final $build/final
file mkdir $final
write_db $build/13_finish.odb
write_def $final/$design.def
write_verilog $final/$design.v

source flow/summary.tcl
write_unrouted $build/reports/13_finish_summary.txt
