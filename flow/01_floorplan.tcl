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

# Frozen outline
set core_height [expr {$core_rows * $row_height}]
set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $die_margin}]
set die_uy [expr {$core_uy + $die_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "Floorplan: standard cells %.0f um2, macros %.0f um2, core %.3f x %.2f um (%d rows), utilization %.1f%% (target %.0f%%)" \
    $cell_area $macro_area $core_width $core_height $core_rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $utilization}]]

source $platform/openRoad/make_tracks.tcl

# Bin buffers: four to a column, a north pair and a south pair around a vertical pin channel.
# Half the pairs stand west of the centre section and half east. With an odd column count the
# middle column's north pair goes west and its south pair east, which puts the centre section
# under the clk pin. North macros are R0 or MY and south ones MX or R180, so every read port
# faces its channel.
set bin_buffers [lmap pair [lsort -dictionary -index 0 [lmap inst $bin_buffers {list [$inst getName] $inst}]] {lindex $pair 1}]
set macro_width [ord::dbu_to_microns [[[lindex $bin_buffers 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $bin_buffers 0] getMaster] getHeight]]
set column_width [snap [expr {2 * $macro_width + $bin_channel}] $site_width]
set columns [expr {([llength $bin_buffers] + 3) / 4}]
set west_pairs(north) [expr {($columns + 1) / 2}]
set west_pairs(south) [expr {$columns / 2}]
set row_y(north) [expr {$core_uy - $macro_height}]
set row_y(south) $core_ly
set orientations(north) {MY R0}
set orientations(south) {R180 MX}

# The tile's settings choose the arrangement. With singles, an odd column count puts the middle
# column's four bin buffers one a side of the centre section in each row, the north one of each side
# first, each with its staging strip between its pin edge and the centre.
if {![info exists macro_arrangement]} {
    set macro_arrangement pairs
}
set middle -1
if {$macro_arrangement eq "singles"} {
    if {$columns % 2 == 0} {
        error "singles need an odd number of bin buffer columns, not $columns"
    }
    set middle [expr {$columns / 2}]
    set west_pairs(north) $middle
    set west_pairs(south) $middle
    set single_width [snap [expr {$macro_width + $single_channel}] $site_width]
} elseif {$macro_arrangement ne "pairs"} {
    error "unknown macro arrangement $macro_arrangement"
}
for {set column 0} {$column < $columns} {incr column} {
    foreach row {north south} {
        set first [expr {4 * $column + ($row eq "north" ? 0 : 2)}]
        if {$column == $middle} {
            set slots [list [expr {$core_lx + $middle * $column_width}] \
                [expr {$core_ux - $middle * $column_width - $macro_width}]]
        } else {
            if {$column < $west_pairs($row)} {
                set x [expr {$core_lx + $column * $column_width}]
            } else {
                set x [expr {$core_ux - ($columns - $column) * $column_width}]
            }
            set slots [list $x [expr {$x + $column_width - $macro_width}]]
        }
        foreach macro_x $slots orientation $orientations($row) inst [lrange $bin_buffers $first [expr {$first + 1}]] {
            if {$inst eq ""} continue
            place_macro -macro_name [$inst getName] -location [list $macro_x $row_y($row)] -orientation $orientation -exact
        }
    }
}
if {$middle >= 0} {
    set centre_lx [expr {$core_lx + $middle * $column_width + $single_width}]
    set centre_ux [expr {$core_ux - $middle * $column_width - $single_width}]
} else {
    set centre_lx [expr {$core_lx + $west_pairs(north) * $column_width}]
    set centre_ux [expr {$core_ux - ($columns - $west_pairs(south)) * $column_width}]
}
set centre_x [expr {($core_lx + $core_ux) / 2}]

# Accumulator banks: two face-to-face pairs centred on the die, at least 19.98 um apart. The
# bank's abstract leaves M4 open for 0.1 um inside its pin edge, where its own supply stripes
# start, and the router reaches its pins cleanly only from an M5 track just inward of their
# centre, with no M5 strap close by. Each bank therefore takes the nearest site that gives both.
set banks [lmap pair [lsort -dictionary -index 0 [lmap inst $banks {list [$inst getName] $inst}]] {lindex $pair 1}]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_row_width [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $bank_channel}]
set bank_y [expr {round(($core_ly + $core_uy - $bank_height) / 2 / 0.048) * 0.048}]

set m5_track_pitch 0.048
set m5_track_offset 0.012
set m5_pitch [dict get $m5_strap pitch]
set m5_low [expr {$core_lx + [dict get $m5_strap offset] - [dict get $m5_strap width] / 2}]
set m5_span [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]

# The second pass shifts the row by what the first one drifted off the midpoint
set start [expr {$centre_x - $bank_row_width / 2}]
foreach pass {first second} {
    set places {}
    set x $start
    foreach inst $banks orientation {MY R0 MY R0} {
        set track_inset [expr {$orientation eq "MY" ? $bank_width - 0.020 : 0.018}]
        set best ""
        for {set step -100} {$step <= 100} {incr step} {
            set candidate [expr {(round($x / $site_width) + $step) * $site_width}]
            set phase [expr {fmod($candidate + $track_inset - $m5_track_offset, $m5_track_pitch)}]
            if {min($phase, $m5_track_pitch - $phase) > 0.0005} continue
            set edge [expr {$orientation eq "MY" ? $candidate + $bank_width : $candidate}]
            set from_strap [expr {fmod($edge - $m5_low, $m5_pitch)}]
            if {$from_strap < $m5_span + $bank_strap_clearance || $from_strap > $m5_pitch - $bank_strap_clearance} continue
            if {[llength $places] && $candidate < $x - 1e-6} continue
            if {$best eq "" || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
        }
        if {$best eq ""} {
            error "no site for [$inst getName] near x = $x with its pins on an M5 track and clear of the straps"
        }
        lappend places [list $inst $best $orientation]
        set x [expr {$best + $bank_width + $bank_channel}]
    }
    set row_centre [expr {([lindex $places 0 1] + [lindex $places end 1] + $bank_width) / 2}]
    set start [expr {$start + $centre_x - $row_centre}]
}
foreach place $places {
    lassign $place inst bank_x orientation
    place_macro -macro_name [$inst getName] -location [list $bank_x $bank_y] -orientation $orientation -exact
}

# Row keep-outs and taps; the tap cell also ends each row, so short rows beside macros keep a tap
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: fetch streams and clk north, router streams south, both over the centre section; scan west
set pin_margin 5.0
set north_region "top:[expr {$centre_lx + $pin_margin}]-[expr {$centre_ux - $pin_margin}]"
set south_region "bottom:[expr {$centre_lx + $pin_margin}]-[expr {$centre_ux - $pin_margin}]"
set scan_region "left:[expr {$row_y(south) + $macro_height + $macro_halo}]-[expr {$row_y(north) - $macro_halo}]"
if {![info exists pin_def]} {
    set_io_pin_constraint -pin_names [get_ports {edge_* rank_* rst_n}] -region $north_region
    set_io_pin_constraint -pin_names [get_ports {spill_* refill_*}] -region $south_region
    set_io_pin_constraint -pin_names [get_ports scan_*] -region $scan_region
    place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list [expr {$die_ux / 2}] $die_uy] -force_to_die_boundary
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
} else {
    # A drop-in takes every signal pin's layer, shape and status from the layout that it replaces,
    # since the pin placer would order them afresh for a changed netlist
    set stream [open $pin_def]
    set text [read $stream]
    close $stream
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
        error "$pin_def has no units or no PINS section"
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]

    # A tile of another length keeps the order of the pins on each edge: the north and south pins move
    # with the die's midpoint by whole multiples of the grid that the settings give, and the west pins
    # stay. Without that setting the die must equal the pin layout's.
    if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> pin_die_ux pin_die_uy]} {
        error "$pin_def has no die area from the origin"
    }
    set edge_reach [expr {$def_units / 2}]
    set pin_shift 0
    if {[info exists pin_shift_grid]} {
        if {![regexp {\n    - clk \+ NET clk [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $text -> clk_x clk_y]} {
            error "$pin_def has no clk pin"
        }
        set grid [expr {round($pin_shift_grid * $def_units)}]
        set pin_shift [expr {round(($die_ux * $def_units / 2 - $clk_x) / $grid) * $grid}]
        puts [format "Pins: north and south pins moved by %.3f um with the die's midpoint" [expr {double($pin_shift) / $def_units}]]
    } elseif {abs($pin_die_ux - $die_ux * $def_units) > 1 || abs($pin_die_uy - $die_uy * $def_units) > 1} {
        error "$pin_def has another die, and the tile's settings give no pin shift"
    }
    if {abs($pin_die_uy - $die_uy * $def_units) > 1} {
        error "$pin_def has another die height"
    }
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set placed {}
    foreach {-> name layer_name x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern $pin_text] {
        set bterm [$block findBTerm $name]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL" || [dict exists $placed $name]} {
            error "pin $name of $pin_def: no such port or layer, or named twice"
        }
        set bpin [odb::dbBPin_create $bterm]
        if {$y > $pin_die_uy / 2 ? $pin_die_uy - $y < $edge_reach : $y < $edge_reach} {
            set x [expr {$x + $pin_shift}]
        }
        odb::dbBox_create $bpin $layer [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
            [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        dict set placed $name 1
    }
    set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
    set missing [lmap name $signal_ports {expr {[dict exists $placed $name] ? [continue] : $name}}]
    if {[llength $missing] || [regexp -all {\+ USE SIGNAL} $pin_text] != [dict size $placed]} {
        error "pins of $pin_def: [dict size $placed] read of [regexp -all {\+ USE SIGNAL} $pin_text], ports without a pin: [lrange $missing 0 9]"
    }
    puts "Pins: [dict size $placed] placed from $pin_def"
}

set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $results
write_db $results/01_floorplan.odb
write_def $results/01_floorplan.def
