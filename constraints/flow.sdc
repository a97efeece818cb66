# Pinto-GAS layout constraints: the functional clock with scan_en left free

# Main clock, 800 MHz
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# No case analysis on scan_en here. Held at 1 it would stop the clock at every gate in the timer,
# leaving the gated registers without hold repair in shift.

source [file join [file dirname [info script]] ports.sdc]

# West edge, scan, at the functional budget
set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" scan_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" scan_*]
