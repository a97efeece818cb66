# Detailed route

source flow/settings.tcl
set_thread_count $threads

read_corner_libraries
read_db $results/08_global_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $place_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $results/09_route_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1
check_placement

write_db $results/09_detail_route.odb
write_def $results/09_detail_route.def
