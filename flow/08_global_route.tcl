# Global route on M2 to M7, then repair with parasitics from the routes

source flow/settings.tcl
set_thread_count $threads

read_corner_libraries
read_db $results/07_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $place_dont_use

# Layers
# M2 carries the rails' pin access and M3 the macro pin escapes, so both keep more room in hand than the upper layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

global_route -congestion_report_file $results/08_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

# Hold waits for the extracted routes of the ECO stage. Parasitics from the global routes put 1,077
# ends up to 55 ps short of hold where the extracted routes put 103 ends up to 24 ps short, and the
# padding for the difference stayed on paths that setup needs.
detailed_placement
global_route -end_incremental -congestion_report_file $results/08_congestion_repaired.rpt
check_placement

# Reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/08_global_route.odb
