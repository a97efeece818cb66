# 16-bin derivative with the vertex count, an ECO on the routed layout of the 16-bin tile
source [file join [file dirname [info script]] pinto_gas_16bin.tcl]
set start_tile pinto_gas_16bin
set start_build $build_dir
set start_dir $build_dir/flow
set build_dir build/pinto_gas_16bin_eco

# The start tile's final DEF of release 1.6, which the ECO must start from
set start_def_sha256 6985a9744d52f084d452a66bfdf355e5973954fcfe95cb89d89b1373022fcc46
