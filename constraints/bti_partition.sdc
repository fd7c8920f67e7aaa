# MODE
# Sign-off names the mode; the flow leaves scan_en free, so that shift paths get
# their hold repair from the same file.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# CLOCK
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period 8.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
switch $mode {
    func -
    bist {
        # Operation and memory BIST run with every clock gate on its enable. The top bypasses
        # the partition's reset in test mode, so the partition has no test_mode port.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift opens every clock gate.
        set_case_analysis 1 [get_ports scan_en]
    }
}

# DRIVERS AND LOADS
# The spine's repeaters drive every input, clk included, and each output sees a spine repeater
# and some wire.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# PORT BUDGETS
# Every input but seq_clk_en is registered inside the partition, and every output comes from a
# flop. The top's flops sit across up to 1.6 mm of spine, so half the period goes to the top's
# launch or capture and the repeated wire, and the rest to the partition's own edge-to-register
# wire. reduce4 adds the four partials in the cycle after the partition's red_ registers, so red_
# keeps only a quarter of the period inside the partition. seq_clk_en has the plain input budget
# and ends on the root clock gate beside clk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set reduction [get_ports red_*]
set outputs [get_ports -filter {direction == output && name !~ red_*} *]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0.2 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $outputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] $reduction
set_output_delay {*}$outside -min 0.0 [concat $outputs $reduction]
