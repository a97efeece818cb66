# Floorplan of the tile
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_verilog $synth_netlist
link_design $design
read_flow_sdc

# Area of the synthesized netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set bin_buffers {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $bin_buffer_master} { lappend bin_buffers $inst }
        if {[$master getName] eq $bank_master} { lappend banks $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Snap up to a grid, in microns
proc snap {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Core at the target utilization and aspect ratio. The macros' M4 pins sit on tracks only if the
# south core edge lies 0.024 um past a 0.048 um step and the north edge on one, which holds for
# a margin of 4 rows and a row count of 4 modulo 8.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {int(round(sqrt($core_area / $aspect_ratio) / $row_height))}]
set rows [expr {8 * round(($rows - 4) / 8.0) + 4}]
set core_height [expr {$rows * $row_height}]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $die_margin}]
set die_uy [expr {$core_uy + $die_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "Floorplan: standard cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $platform/openRoad/make_tracks.tcl

# Bin buffers: four to a column around a vertical pin channel, two columns west of the centre
# section and two east. North macros are R0 or MY and south ones MX or R180, so every read port
# faces the central channel.
set bin_buffers [lmap pair [lsort -dictionary -index 0 [lmap inst $bin_buffers {list [$inst getName] $inst}]] {lindex $pair 1}]
set macro_width [ord::dbu_to_microns [[[lindex $bin_buffers 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $bin_buffers 0] getMaster] getHeight]]
set column_width [snap [expr {2 * $macro_width + $bin_channel}] $site_width]
set columns [expr {([llength $bin_buffers] + 3) / 4}]
set west_columns [expr {$columns / 2}]
set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly
for {set column 0} {$column < $columns} {incr column} {
    if {$column < $west_columns} {
        set x [expr {$core_lx + $column * $column_width}]
    } else {
        set x [expr {$core_ux - ($columns - $column) * $column_width}]
    }
    set right_x [expr {$x + $column_width - $macro_width}]
    set slots [list \
        [list $x $north_y MY] [list $right_x $north_y R0] \
        [list $x $south_y R180] [list $right_x $south_y MX]]
    foreach slot $slots inst [lrange $bin_buffers [expr {4 * $column}] [expr {4 * $column + 3}]] {
        if {$inst eq ""} continue
        lassign $slot macro_x macro_y orientation
        place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $orientation -exact
    }
}
set centre_lx [expr {$core_lx + $west_columns * $column_width}]
set centre_ux [expr {$core_ux - ($columns - $west_columns) * $column_width}]
set centre_x [expr {($centre_lx + $centre_ux) / 2}]

# Accumulator banks: two face-to-face pairs in the middle of the centre section, their pins on
# the M4 tracks as well
set banks [lmap pair [lsort -dictionary -index 0 [lmap inst $banks {list [$inst getName] $inst}]] {lindex $pair 1}]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_row_width [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $bank_channel}]
set x [snap [expr {$centre_x - $bank_row_width / 2}] $site_width]
set bank_y [expr {round(($core_ly + $core_uy - $bank_height) / 2 / 0.048) * 0.048}]
foreach inst $banks orientation {MY R0 MY R0} {
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation -exact
    set x [snap [expr {$x + $bank_width + $bank_channel}] $site_width]
}

# Row keep-outs and taps; the tap cell also ends each row, so short rows beside macros keep a tap
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: fetch streams and clk north, router streams south, both over the centre section; scan west
set pin_margin 5.0
set north_region "top:[expr {$centre_lx + $pin_margin}]-[expr {$centre_ux - $pin_margin}]"
set south_region "bottom:[expr {$centre_lx + $pin_margin}]-[expr {$centre_ux - $pin_margin}]"
set scan_region "left:[expr {$south_y + $macro_height + $macro_halo}]-[expr {$north_y - $macro_halo}]"
set_io_pin_constraint -pin_names [get_ports {edge_* rank_* rst_n}] -region $north_region
set_io_pin_constraint -pin_names [get_ports {spill_* refill_*}] -region $south_region
set_io_pin_constraint -pin_names [get_ports scan_*] -region $scan_region
place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list [expr {$die_ux / 2}] $die_uy] -force_to_die_boundary
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $results
write_db $results/01_floorplan.odb
write_def $results/01_floorplan.def
