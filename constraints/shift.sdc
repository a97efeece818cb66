# Pinto-GAS scan shift mode

# Shift clock, 100 MHz on the same pin
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# scan_en is left free and timed as a signal, with the west edge's shift budget below. It rises
# before the first shift cycle and falls after the last, so both the SI and the D paths are timed.

source [file join [file dirname [info script]] ports.sdc]

# West edge, scan
set_input_delay {*}$outside -max 2000 [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$outside -max 2000 [get_ports -filter "direction == output" scan_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" scan_*]
