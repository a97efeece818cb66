# 12-bin tile (release 1.0)
set build_dir build
set rtl_defines {}

# Main clock period (ps), which the constraints take from here
set clock_period 1250

# Outline frozen with the RTL. The plan's floorplan section derives it from the frozen netlist at
# 52% utilization and 5:1, with a row count of 4 modulo 8 for the macros' pin tracks.
set core_width 522.558
set core_rows 388

# Clock tree cells: SLVT. With LVT cells the routed tree reached 338 ps of insertion, and the SRAM
# pins' lead over the latest register took skew to 81.6 ps against the 80 ps limit once the refill
# port had changed (run record release-1.6). SLVT cells took insertion to 299 ps and skew to 71.3 ps.
set clock_flavour SL

# Every signal pin where release 1.1's layout put it, so that each later layout of the tile and of
# the tiles that stand in for it keeps the abstract
set pin_def flow/pins/pinto_gas.pins
