# 12-bin tile with the vertex count, an ECO on the routed layout of the 12-bin tile
source [file join [file dirname [info script]] pinto_gas.tcl]
set start_tile pinto_gas
set start_build $build_dir
set start_dir $build_dir/flow
set build_dir build/pinto_gas_eco

# The start tile's final DEF of release 1.5, which the ECO must start from
set start_def_sha256 39922d4d4f7609682ffddb0c43adf5823e6b4b0922980fd914732fa24ff3f233
