# Pinto-GAS functional mode

# Main clock at the tile's period. Sessions that have not read the tile's settings name the
# tile in TILE, and its settings are read here, so that the period stands in one place.
if {![info exists ::clock_period]} {
    namespace eval :: [list source [file join [file dirname [file dirname [file normalize [info script]]]] flow $::env(TILE).tcl]]
}
create_clock -name clk -period $::clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan is off in this mode, so every flop captures D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# West edge, scan
set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" scan_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" scan_*]
