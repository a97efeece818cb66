# 16-bin derivative with the vertex count (release 1.2), an ECO on the routed layout of release 1.1
source [file join [file dirname [info script]] pinto_gas_16bin.tcl]
set start_tile pinto_gas_16bin
set start_build $build_dir
set start_dir $build_dir/flow
set build_dir build/pinto_gas_16bin_eco

# Release 1.1's final DEF of the start tile, which the ECO must start from
set start_def_sha256 088cf3268b817f6709ddd2041b98a4bea34caca809cc9dfd27cc432f3b1b8073
