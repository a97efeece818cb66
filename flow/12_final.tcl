# Final database, netlist, parasitics and reports

source flow/settings.tcl
set_thread_count $threads

read_corner_libraries
read_db $results/11_fill.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $place_dont_use

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Layout and netlist
write_db $results/12_final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/$design.final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $results/$design.final_pg.v

# Parasitics, one file a corner
# ASAP7 has one set of extraction rules, so the files of the two corners hold the same values. Faults
# that the router left do not stop the extraction; the routing check of sign-off judges them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner $corners {
  write_spef $results/$design.$corner.spef
  read_spef -corner $corner $results/$design.$corner.spef
}

# Reports
file mkdir $results/reports
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $results/reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $results/reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/electrical.rpt
report_clock_skew > $results/reports/clock_skew.rpt
report_cell_usage -file $results/reports/cell_usage.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
