# Outline of a tile from its synthesized netlist, by the plan's rules: standard cells and macros at
# 52% of the core, 5:1, and a row count of 4 modulo 8 for the macros' M4 pin tracks
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_verilog $synth_netlist
link_design $design

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set best ""
for {set candidate [expr {$rows - 4}]} {$candidate <= $rows + 4} {incr candidate} {
    if {$candidate % 8 == 4 && ($best eq "" || abs($candidate - $rows) < abs($best - $rows))} {
        set best $candidate
    }
}
set height [expr {$best * $row_height}]
set sites [expr {int(ceil($core_area / $height / $site_width - 1e-9))}]
set width [expr {$sites * $site_width}]
puts [format "Outline of %s: %d cells %.0f um2, %d macros %.0f um2, core area %.0f um2 at %.0f%%" \
    $tile $cells $cell_area $macros $macro_area $core_area [expr {100 * $utilization}]]
puts [format "Outline of %s: core %.3f um (%d sites) x %.2f um (%d rows), die %.2f x %.2f um = %.0f um2" \
    $tile $width $sites $height $best [expr {$width + 2 * $die_margin}] [expr {$height + 2 * $die_margin}] \
    [expr {($width + 2 * $die_margin) * ($height + 2 * $die_margin)}]]
