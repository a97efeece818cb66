# Pinto-GAS layout constraints: the functional clock with scan_en left free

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

# No case analysis on scan_en here. In the circuit scan_en at 1 opens every clock gate, but the
# timer passes no rising edge through a gate whose test enable is held at 1, so the registers behind
# the gates would have no clock and their shift paths no hold repair. Left free, both the D and the
# SI paths of every register are timed and repaired in one pass. Sign-off's functional mode holds
# scan_en at 0, and its shift mode times scan_en as a signal under the west edge's shift budgets.

source [file join [file dirname [info script]] ports.sdc]

# West edge, scan, at the functional budget. scan_en is constant in the functional mode and changes
# with whole shift cycles around it, so a tile's settings may give its tree more of the period here.
set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" scan_in*]
set_input_delay {*}$outside -max $::scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" scan_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" scan_*]
