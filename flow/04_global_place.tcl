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

# Singles: left alone, the placer drew the middle column's register toward the select, east of the
# centre, and the west singles' staging groups followed it 50 to 80 um out of their strips. Each
# single's staging group is therefore moved into its strip, the column register and its local reset
# into the middle of the centre section, the moved cells are held, and the rest is placed again
# around them.
if {[info exists macro_arrangement] && $macro_arrangement eq "singles"} {
    source flow/place_guides.tcl
    set guided [guide_singles]
    global_placement -timing_driven -routability_driven -density $place_density -skip_io
    foreach inst $guided {
        $inst setPlacementStatus PLACED
    }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results/04_global_place.odb
write_def $results/04_global_place.def
