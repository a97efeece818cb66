# 16-bin derivative
set build_dir build/pinto_gas_16bin
set rtl_defines {PINTO_GAS_NUM_BINS=16}

# Outline fixed from the derivative's first synthesis (66,880 cells, 20 macros) by the rules of the
# 12-bin tile: 52% utilization, 5:1 and a row count of 4 modulo 8 (plan, floorplan section)
set core_width 586.602
set core_rows 436
