# Filler cells in every gap of the rows

source flow/settings.tcl
set_thread_count $threads
read_db $results/10_eco.odb

# Decap cells next to routed wires can break spacing, so the rows get plain fillers alone.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $results/11_fill.odb
