# 16-bin derivative
set build_dir build/pinto_gas_16bin
set rtl_defines {PINTO_GAS_NUM_BINS=16}

# Main clock period (ps), which the constraints take from here
set clock_period 1250

# Outline fixed from the derivative's first synthesis (66,880 cells, 20 macros) by the rules of the
# 12-bin tile: 52% utilization, 5:1 and a row count of 4 modulo 8 (plan, floorplan section)
set core_width 586.602
set core_rows 436

# Clock tree cells: SLVT. The strip is 64 um longer than the 12-bin tile's, and an LVT tree reached
# 371 ps at the latest register at the slow corner before routing (344 ps extracted), against the
# 350 ps limit; SLVT cells take 53 ps off that (runs, 16-bin clock tree).
set clock_flavour SL

# SRAM clock trunk. With the 12-bin tile's trunk, the end bins' branches (bins 0 to 3 and 12 to 15)
# hung on nodes that also fed nearer columns, and bins 2 and 15 were clocked up to 9 ps after the
# register mean at the fast corner before routing (4.2 ps after it routed). Columns within 60 um share
# a node, the farthest group on each side has a chain of its own, and BUFx12f trunk buffers: the
# latest SRAM pin then stood 6.3 ps ahead of the register mean at the fast corner before routing.
set macro_group_span 60.0
set macro_trunk_size 12f
set macro_far_chain 1

# Every signal pin where release 1.1's layout put it, so that later layouts keep the abstract
set pin_def flow/pins/pinto_gas_16bin.pins
