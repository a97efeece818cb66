# Compact derivative of the 12-bin tile with the vertex count (release 1.4): release 1.2's function at
# 800 MHz, laid out afresh in the 12-bin tile's height and a shorter strip
source [file join [file dirname [info script]] pinto_gas.tcl]
set build_dir build/pinto_gas_compact

# Clock tree cells: LVT, as in the layout that closed this tile
set clock_flavour L

set clock_period 1250

# Outline, from the plan's section on the compact derivative: two outer columns of face-to-face
# pairs (96.768 um each), the middle column's four bin buffers as singles with a staging strip of
# 15.12 um each (48.384 um a side), and a centre section of 148.176 um planned from its units' areas.
# Core 438.480 x 104.76 um (388 rows as the 12-bin tile), die 440.640 x 106.920 um = 47,113 um2,
# against the die-area goal of 47,700 um2.
set core_width 438.480
set core_rows 388

# Macro arrangement: the middle column of bin buffers as four singles whose pin edges face the
# centre section, MY and R180 west of it, R0 and MX east
set macro_arrangement singles
set single_channel 15.12

# The outline departs from the 12-bin tile's 52% and 5:1 by design and is held instead to the
# 12-bin tile's height and the die-area goal (plan, compact derivative)
set outline_rule compact
set max_die_area 47700.0

# Release 1.2's RTL and bench, the vertex count patch applied to a copy of rtl/ and tb/
set rtl_patches {eco/vertex_count.patch}

# Pins in the order of the 12-bin tile's on each edge: the north and south pins move with the die's
# midpoint, by a whole number of M5 and M7 track pitches, and the scan pins keep their place
set pin_shift_grid 0.192

# Port arcs are compared with release 1.2's views of the 12-bin tile, whose outline differs
set view_reference pinto_gas_eco
set view_outline_differs 1

# Placement: the singles' staging groups in their strips, and the middle column's register and local
# reset in a band of this width (um) at the middle of the centre section
set column_register_band 10.0
set column_register_pattern {^u_scatter\.|rst_column}
