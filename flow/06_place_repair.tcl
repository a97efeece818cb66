# Placement repair at the slow and fast corners
source flow/settings.tcl
set_thread_count $threads
read_db $results/05_scan_stitch.odb
read_corner_libraries
read_flow_sdc
source $platform/setRC.tcl
set_dont_use $place_dont_use

check_constraints

# Port buffers, then slew, capacitance and fan-out
buffer_ports -inputs -outputs
repair_design

# A speed grade's repair may spend more area on the period; the setting stays with the database
if {[info exists speed_repair] && $speed_repair} {
    source tools/layout_hooks.tcl
    set_opt_config {*}$::speed_repair_options
}

# Setup, with SLVT open to the repair. Held back for a second pass, it was not taken at all
# and the accumulate loop stayed 80 ps short.
repair_timing -setup

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# SLVT share of the standard cells
set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
}
puts [format "Placement repair: %d cells, %d SLVT (%.1f%%, limit %.0f%%)" \
    $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}] [expr {100 * $max_slvt_share}]]
if {$slvt_cells > $max_slvt_share * $cells} {
    error "SLVT is over its share of the cells"
}

# Timing at the slow corner
estimate_parasitics -placement
file mkdir $results/reports
report_design_area
puts [format "Setup at the slow corner: WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    > $results/reports/06_place_repair_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/06_place_repair_drv.rpt

# Worst path of each group that the plan watches
set group_report $results/reports/06_place_repair_groups.rpt
file delete $group_report
proc report_group {name args} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        error "no timed path in group $name"
    }
    set end [lindex $ends 0]
    puts [format "Group %-20s %7.1f ps  %s -> %s" $name [sta::time_sta_ui [$end slack]] \
        [get_full_name [$end startpoint]] [get_full_name [[$end path] pin]]]
    report_checks -path_delay max -scenes slow -format full_clock_expanded {*}$args >> $::group_report
}
report_group accumulate_loop -to [get_pins g_bank*.u_accumulator.result_sum*/D]
report_group gather_read -from [get_cells g_bin*.u_buffer.memory.macro] -to [get_pins u_read_mux.centre_data*/D]
report_group scatter_select -from [get_cells u_ingress.*] -to [get_pins u_select.*/D]
report_group scatter_broadcast -from [get_cells u_select.*] -to [get_pins u_scatter.*/D]
report_group scatter_stage -from [get_cells u_scatter.*] -to [get_pins g_bin*.u_stage.*/D]
report_group ready_inputs -from [get_ports {edge_valid rank_ready spill_ready refill_req_ready}]

write_db $results/06_place_repair.odb
write_def $results/06_place_repair.def
write_verilog $results/06_place_repair.v
