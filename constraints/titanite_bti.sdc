# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
    error "titanite_bti.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 40.0
    set acq_period 40.0
    set tck_period 40.0
} else {
    set clk_period 8.0
    set acq_period 25.0
    set tck_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name acq_clk -period $acq_period [get_ports acq_clk]
create_clock -name tck -period $tck_period [get_ports jtag_tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# CASE ANALYSIS
# Shift holds every clock gate open and takes every reset from its port
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE AND HOST INTERFACES (clk)
set core [at_mean_arrival clk]
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$core -max 3.6 $ahb_in
set_input_delay {*}$core -min 0.0 $ahb_in
set_output_delay {*}$core -max 3.6 $ahb_out
set_output_delay {*}$core -min 0.0 $ahb_out

set em_in [get_ports -filter "direction == input" em_*]
set em_out [get_ports -filter "direction == output" em_*]
set_input_delay {*}$core -max 3.2 $em_in
set_input_delay {*}$core -min 0.0 $em_in
set_output_delay {*}$core -max 3.2 $em_out
set_output_delay {*}$core -min 0.0 $em_out

# rst_n comes from the fabric with the bus, so it gets the bus budget
set_input_delay {*}$core -max 3.6 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# CHORD STREAM (acq_clk)
set acquisition [at_mean_arrival acq_clk]
set chord_in [get_ports -filter "direction == input" chord_*]
set chord_out [get_ports -filter "direction == output" chord_*]
set_input_delay {*}$acquisition -max 10.0 $chord_in
set_input_delay {*}$acquisition -min 0.0 $chord_in
set_output_delay {*}$acquisition -max 10.0 $chord_out
set_output_delay {*}$acquisition -min 0.0 $chord_out

# TAP (tck)
set tap [at_mean_arrival tck]
set tap_in [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -max 25.0 $tap_in
set_input_delay {*}$tap -min 0.0 $tap_in
# TDO changes on the falling edge of TCK
set_output_delay {*}$tap -clock_fall -max 25.0 [get_ports jtag_tdo]
set_output_delay {*}$tap -clock_fall -min 0.0 [get_ports jtag_tdo]

# SCAN
# Chains 0 to 15 run through the partitions on clk. The top's own chains are kept apart by
# clock: 16 and 17 hold clk registers, 18 acq_clk registers and 19 tck registers.
# Every scan port gets a quarter of its clock's period in each mode.
set chain_clocks {}
for {set chain 0} {$chain < 18} {incr chain} {
    dict set chain_clocks $chain [list clk $core $clk_period]
}
dict set chain_clocks 18 [list acq_clk $acquisition $acq_period]
dict set chain_clocks 19 [list tck $tap $tck_period]
dict for {chain setting} $chain_clocks {
    lassign $setting name reference period
    set budget [expr {$period / 4.0}]
    set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# CROSSINGS
# Every crossing between clk and acq_clk or tck goes through a sync_2ff, a Gray-coded FIFO
# pointer, a toggle handshake or, for rst_n, the reset_sync of acq_clk. Each is bounded by one
# clk period of wire and logic, which keeps the bits of a Gray pointer within one code of each
# other, and has no hold check.
set crossing_bound $clk_period
foreach {launch capture} {clk acq_clk acq_clk clk clk tck tck clk} {
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $crossing_bound
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ASYNCHRONOUS RESETS
# acq_rst_n is asserted at any time and released through the reset_sync of acq_clk. jtag_trst_n
# is asserted and released at any time and reaches the TAP's flops directly. It rises with TMS at
# 1, so every TAP flop loads its own reset value at the TCK edge that meets the release, and a
# recovery or removal miss there changes nothing. Both get the crossing bound and no hold check.
foreach reset {acq_rst_n jtag_trst_n} {
    set_max_delay -ignore_clock_latency -from [get_ports $reset] $crossing_bound
    set_false_path -hold -from [get_ports $reset]
}

# DESIGN RULES
set_max_fanout 8 [current_design]
