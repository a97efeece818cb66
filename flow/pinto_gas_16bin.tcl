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

# Every signal pin where release 1.1's layout put it, so that later layouts keep the abstract
set pin_def flow/pins/pinto_gas_16bin.pins
