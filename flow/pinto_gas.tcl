# 12-bin tile (release 1.0)
set build_dir build
set rtl_defines {}

# Main clock period (ps), which the constraints take from here
set clock_period 1250

# Outline frozen with the RTL. The plan's floorplan section derives it from the frozen netlist at
# 52% utilization and 5:1, with a row count of 4 modulo 8 for the macros' pin tracks.
set core_width 522.558
set core_rows 388

# Clock tree cells: LVT
set clock_flavour L

# Every signal pin where release 1.1's layout put it, so that each later layout of the tile and of
# the tiles that stand in for it keeps the abstract
set pin_def flow/pins/pinto_gas.pins
