# 12-bin tile with the vertex count, an ECO on the routed layout of the 12-bin tile
source [file join [file dirname [info script]] pinto_gas.tcl]
set start_tile pinto_gas
set start_build $build_dir
set start_dir $build_dir/flow
set build_dir build/pinto_gas_eco

# The start tile's final DEF of release 1.6, which the ECO must start from
set start_def_sha256 4e0455031ad73717077341260eeab5f4194cef6a1ecaa3e4f15c74f11c3c1084
