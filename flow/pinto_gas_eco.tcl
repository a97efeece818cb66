# 12-bin tile with the vertex count, an ECO on the routed layout of the 12-bin tile
source [file join [file dirname [info script]] pinto_gas.tcl]
set start_tile pinto_gas
set start_build $build_dir
set start_dir $build_dir/flow
set build_dir build/pinto_gas_eco

# The start tile's final DEF of release 1.6, which the ECO must start from
set start_def_sha256 c75f2ea4761608a8278028204e0d02404bc8e8a8c851f7828ab3e28cb033f40d
