# Global placement, timing driven, at the slow corner
source flow/settings.tcl
set_thread_count $threads
read_db $results/03_power_grid.odb
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_flow_sdc
source $platform/setRC.tcl
set_dont_use $place_dont_use

global_placement -timing_driven -routability_driven -density $place_density -skip_io

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results/04_global_place.odb
write_def $results/04_global_place.def
