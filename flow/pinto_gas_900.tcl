# 900 MHz speed grade of the 12-bin tile with the vertex count (release 1.3), laid out afresh in the
# 12-bin tile's outline and pins
source [file join [file dirname [info script]] pinto_gas.tcl]
set build_dir build/pinto_gas_900

# Clock tree cells: LVT, as in the layout that closed this tile
set clock_flavour L

set clock_period 1111

# LVT by default and SLVT where repair needs it, so no RVT cell slows a path near the worst. RVT stays
# loaded for the port drivers of the constraints.
set extra_dont_use {*_ASAP7_75t_R}
set rvt_margin 100
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# SRAM branches padded from 45 ps ahead of the latest register at SS, not 55: after routing the
# SRAM trunk came out 20 ps faster and the latest registers 10 ps later than estimated, and five bin
# buffers' clocks ended up to 82.3 ps ahead of the latest register, against the 80 ps skew limit
set macro_slow_spread 45.0

# Setup repair spends more area on the period
set speed_repair 1

# The layout times the scan enable's tree of about 14,000 loads against the whole period, since the
# functional budget of 500 ps left about 530 ps to cross the die at 1.111 ns. Sign-off holds
# scan_en at 0 in the functional mode and times it in shift at 10 ns.
set scan_enable_delay 0

# Release 1.2's RTL and bench, the vertex count patch applied to a copy of rtl/ and tb/
set rtl_patches {eco/vertex_count.patch}

# Views are compared with release 1.2's views of the 12-bin tile
set view_reference pinto_gas_eco
