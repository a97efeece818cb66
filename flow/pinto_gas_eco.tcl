# 12-bin tile with the vertex count (release 1.2), an ECO on the routed layout of release 1.1
source [file join [file dirname [info script]] pinto_gas.tcl]
set start_tile pinto_gas
set start_build $build_dir
set start_dir $build_dir/flow
set build_dir build/pinto_gas_eco

# Release 1.1's final DEF of the start tile, which the ECO must start from
set start_def_sha256 60ad25adf0db70a1ccf96c107715e349c3976f80004e787a51ff5abef18a0ca4
