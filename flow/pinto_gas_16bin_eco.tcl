# 16-bin derivative with the vertex count, an ECO on the routed layout of the 16-bin tile
source [file join [file dirname [info script]] pinto_gas_16bin.tcl]
set start_tile pinto_gas_16bin
set start_build $build_dir
set start_dir $build_dir/flow
set build_dir build/pinto_gas_16bin_eco

# The start tile's final DEF of release 1.5, which the ECO must start from
set start_def_sha256 d35bc22c0fa867bc4061edf45b3b179b050f51c8bee3f9628a7d8ae5c915bd1e
