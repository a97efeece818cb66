# Options of laypnr's own, which OpenROAD's commands lack, for the layout scripts

# ECO repair rebuilds no cone of logic, moves no cell and never places the die again
set ::eco_repair_options {-skip_remap -skip_cell_moves -skip_placing_again}

# Setup repair of a speed grade goes further for area: laypnr prices 1 % of the period at this many
# percent of area (its default is 1.2, which stopped the accumulate loops about 35 ps short at
# 1.111 ns with the core half empty)
set ::speed_repair_options {-area_per_period 20}
