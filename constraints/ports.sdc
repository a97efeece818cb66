# Pinto-GAS port environment, shared by every mode (ps, fF)

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {edge_* rank_* rst_n spill_* refill_* scan_*}]

# Loads
set_load 4 [get_ports -filter "direction == output" {edge_* rank_*}]
set_load 8 [get_ports -filter "direction == output" {spill_* refill_*}]
set_load 8 [get_ports -filter "direction == output" scan_*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge, edge fetch unit
set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" {edge_* rank_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {edge_* rank_* rst_n}]
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" {edge_* rank_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {edge_* rank_*}]

# South edge, memory router across a channel
set_input_delay {*}$outside -max 650 [get_ports -filter "direction == input" {spill_* refill_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {spill_* refill_*}]
set_output_delay {*}$outside -max 650 [get_ports -filter "direction == output" {spill_* refill_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {spill_* refill_*}]
