# Holds the placed layout and the flow's settings to the floorplan and scan targets
source flow/settings.tcl
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/06_place_repair.odb"}]
read_db $placed

set block [ord::get_db_block]
set db [ord::get_db]
set failures 0
proc check {name passed detail} {
    puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}
proc microns {dbu} {
    ord::dbu_to_microns $dbu
}
proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
lassign [box_microns [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_microns [$block getDieArea]] die_lx die_ly die_ux die_uy
set tolerance 0.01

# Frozen outline: core and die exactly as set, the die one margin larger all round
set frozen_core [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_rows * $row_height}]]
set frozen_die [list 0.0 0.0 [expr {$core_width + 2 * $die_margin}] [expr {$core_rows * $row_height + 2 * $die_margin}]]
set off {}
foreach name {core die} frozen [list $frozen_core $frozen_die] found [list [list $core_lx $core_ly $core_ux $core_uy] [list $die_lx $die_ly $die_ux $die_uy]] {
    foreach want $frozen have $found {
        if {abs($want - $have) > 0.0005} { lappend off "$name [format {%.3f %.3f %.3f %.3f} {*}$found]" ; break }
    }
}
check frozen_outline [expr {![llength $off]}] [expr {[llength $off] ? "differs from the frozen outline: $off" : \
    [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]}]

# Utilization: the synthesized netlist in the core, as at the floorplan, and the cells of this layout
set cell_area 0.0
set macro_area 0.0
set netlist [open $synth_netlist]
foreach line [split [read $netlist] \n] {
    if {![regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\($} $line -> cell]} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $netlist
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set compact [expr {[info exists outline_rule] && $outline_rule eq "compact"}]
if {!$compact} {
    check utilization [expr {$cell_area > 0 && abs($used - $utilization) < 0.005}] \
        [format "%.1f%% of a %.1f x %.1f um core at the floorplan (target %.0f%%)" [expr {100 * $used}] $core_width $core_height [expr {100 * $utilization}]]
} else {
    # The compact outline departs from 52% and 5:1 by design. It keeps the 12-bin tile's height and
    # stays within the die-area goal, and its utilization is reported against 52%.
    set die_area [expr {($die_ux - $die_lx) * ($die_uy - $die_ly)}]
    check compact_outline [expr {$core_rows == 388 && abs($die_uy - $die_ly - 106.92) < 0.0005 && $die_area <= $max_die_area}] \
        [format "die %.3f x %.3f um = %.0f um2 (goal at most %.0f), 388 rows as the 12-bin tile" \
            [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $die_area $max_die_area]
    check utilization [expr {$cell_area > 0}] \
        [format "%.1f%% of a %.1f x %.1f um core at the floorplan, %+.1f points from the %.0f%% of the 12-bin and 16-bin outlines" \
            [expr {100 * $used}] $core_width $core_height [expr {100 * ($used - $utilization)}] [expr {100 * $utilization}]]
}

# Fill, taps and the SRAMs' own area aside, every placed cell counts
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set layout_used [expr {$placed_area / ($core_width * $core_height)}]
check layout_utilization [expr {$placed_area > 0}] \
    [format "%.1f%% in [file tail $placed], %+.1f points over the %.0f%% target after scan, clock tree and repair" \
        [expr {100 * $layout_used}] [expr {100 * ($layout_used - $utilization)}] [expr {100 * $utilization}]]
set ratio [expr {$core_width / $core_height}]
if {!$compact} {
    check aspect_ratio [expr {abs($ratio / $aspect_ratio - 1) < 0.05}] [format "%.2f (target %.1f)" $ratio $aspect_ratio]
} else {
    check aspect_ratio [expr {$ratio < $aspect_ratio}] [format "%.2f, against the %.1f of the 12-bin and 16-bin outlines" $ratio $aspect_ratio]
}

# Macros
set bin_buffers {}
set banks {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $bin_buffer_master} { lappend bin_buffers $inst }
    if {$name eq $bank_master} { lappend banks $inst }
}
check macro_count [expr {[llength $bin_buffers] >= 4 && [llength $bin_buffers] % 4 == 0 && [llength $banks] == 4}] \
    "[llength $bin_buffers] bin buffers, [llength $banks] banks"

# Bin buffers flush with the north or south core edge, read pins toward the central channel,
# and each pin edge facing a partner across a channel
set rows {north {} south {}}
set bad {}
foreach inst $bin_buffers {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    set orientation [$inst getOrient]
    if {abs($uy - $core_uy) < $tolerance && $orientation in {R0 MY}} {
        dict lappend rows north [list $lx $ux $orientation]
    } elseif {abs($ly - $core_ly) < $tolerance && $orientation in {MX R180}} {
        dict lappend rows south [list $lx $ux $orientation]
    } else {
        lappend bad "[$inst getName] $orientation"
    }
}
check bin_buffer_rows [expr {![llength $bad]}] [expr {[llength $bad] ? "misplaced: $bad" : "north and south rows flush with the core"}]
set singles_wanted [expr {[info exists macro_arrangement] && $macro_arrangement eq "singles" ? 4 : 0}]
set singles {}
foreach row {north south} {
    set macros [lsort -real -index 0 [dict get $rows $row]]
    set partnered {}
    foreach macro $macros next [lrange $macros 1 end] {
        lassign $macro lx ux orientation
        if {$orientation ni {MY R180}} continue
        if {$next ne "" && [lindex $next 2] in {R0 MX} && abs([lindex $next 0] - $ux - $bin_channel) <= 0.1} {
            lappend partnered $lx [lindex $next 0]
        }
    }
    foreach macro $macros {
        if {[lindex $macro 0] ni $partnered} { lappend singles [concat $row $macro] }
    }
}
set facing [expr {([llength $bin_buffers] - [llength $singles]) / 2}]
check pin_channels [expr {[llength $singles] == $singles_wanted}] \
    "$facing face-to-face pairs [format %.2f $bin_channel] um across, [llength $singles] bin buffers without a partner (planned $singles_wanted)"
set centre_x [expr {($core_lx + $core_ux) / 2}]
set west 0
set west_north 0
foreach inst $bin_buffers {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    if {$ux < $centre_x} {
        incr west
        if {[$inst getOrient] in {R0 MY}} { incr west_north }
    }
}
set columns [expr {[llength $bin_buffers] / 4}]
set west_north_wanted [expr {$singles_wanted ? 2 * ($columns / 2) + 1 : 2 * (($columns + 1) / 2)}]
check column_halves [expr {2 * $west == [llength $bin_buffers] && $west_north == $west_north_wanted}] \
    "$west of [llength $bin_buffers] bin buffers west of the centre, $west_north of them north"

# Singles: one a row on each side of the centre, stacked, pin edges facing the centre across a
# staging strip that no macro enters
if {$singles_wanted} {
    set faults {}
    foreach side {west east} facing_orientations {{MY R180} {R0 MX}} {
        set here [lmap single $singles {expr {([lindex $single 2] < $centre_x) == ($side eq "west") ? $single : [continue]}}]
        if {[lsort [lmap single $here {lindex $single 0}]] ne {north south}} {
            lappend faults "[llength $here] singles $side of the centre"
            continue
        }
        if {abs([lindex $here 0 1] - [lindex $here 1 1]) > $tolerance} {
            lappend faults "$side singles not stacked"
        }
        foreach single $here {
            lassign $single row lx ux orientation
            if {$orientation ni $facing_orientations} {
                lappend faults "$side $row single turned $orientation"
                continue
            }
            set strip [expr {$side eq "west" ? [list $ux [expr {$ux + $single_channel}]] : [list [expr {$lx - $single_channel}] $lx]}]
            foreach inst [concat $bin_buffers $banks] {
                lassign [box_microns [$inst getBBox]] mlx mly mux muy
                if {$mlx < [lindex $strip 1] - $tolerance && $mux > [lindex $strip 0] + $tolerance} {
                    lappend faults "[$inst getName] in the $side $row strip"
                }
            }
        }
    }
    check singles [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
        [format "one a row on each side, stacked, pin edges facing the centre across %.2f um strips" $single_channel]}]
}

# Data flow of the singles: each staging group in the strip beside its single's pins, and the middle
# column's register and local reset in the band between the two halves
if {$singles_wanted} {
    source flow/place_guides.tcl
    set strays {}
    set moved {}
    set inner {}
    foreach single $singles {
        lassign $single row lx ux orientation
        set single_inst ""
        foreach inst $bin_buffers {
            if {abs([microns [[$inst getBBox] xMin]] - $lx) < $tolerance && [$inst getOrient] eq $orientation} { set single_inst $inst }
        }
        regexp {^g_bin\[(\d+)\]} [plain_name $single_inst] -> bin
        if {$orientation in {MY R180}} {
            set strip [list $ux [expr {$ux + $single_channel}]]
        } else {
            set strip [list [expr {$lx - $single_channel}] $lx]
        }
        lappend inner [expr {$orientation in {MY R180} ? [lindex $strip 1] : [lindex $strip 0]}]
        set half [expr {$row eq "north" ? [list [expr {($core_ly + $core_uy) / 2}] $core_uy] : [list $core_ly [expr {($core_ly + $core_uy) / 2}]]}]
        set group 0
        set outside 0
        foreach inst [$block getInsts] {
            if {[string first "g_bin\[$bin\].u_stage." [plain_name $inst]] != 0} continue
            incr group
            lappend moved $inst
            lassign [box_microns [$inst getBBox]] clx cly cux cuy
            if {$clx < [lindex $strip 0] - 1.0 || $cux > [lindex $strip 1] + 1.0 || $cly < [lindex $half 0] - 1.0 || $cuy > [lindex $half 1] + 1.0} {
                incr outside
            }
        }
        if {!$group || $outside} {
            lappend strays "g_bin\[$bin\].u_stage: $outside of $group cells outside its strip"
        }
    }
    set band_centre [expr {([lindex $inner 0] + [lindex $inner 1] + [lindex $inner 2] + [lindex $inner 3]) / 4}]
    set registers [fanin_registers $moved $column_register_pattern]
    set off_band 0
    foreach inst $registers {
        lassign [box_microns [$inst getBBox]] clx cly cux cuy
        if {abs(($clx + $cux) / 2 - $band_centre) > $column_register_band / 2 + 1.0} { incr off_band }
    }
    if {![llength $registers] || $off_band} {
        lappend strays "$off_band of [llength $registers] column registers outside the band"
    }
    check data_flow [expr {![llength $strays]}] [expr {[llength $strays] ? [join $strays "; "] : \
        [format "staging groups in their strips, %d column registers within %.1f um of x = %.2f" [llength $registers] [expr {$column_register_band / 2 + 1.0}] $band_centre]}]
}

# Banks in the centre section, between the innermost columns
set centre_lx $core_lx
set centre_ux $core_ux
foreach inst $bin_buffers {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    if {$ux < $centre_x} { set centre_lx [expr {max($centre_lx, $ux)}] } else { set centre_ux [expr {min($centre_ux, $lx)}] }
}
set outside 0
foreach inst $banks {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    if {$lx < $centre_lx || $ux > $centre_ux || [$inst getOrient] ni {R0 MY}} { incr outside }
}
check bank_placement [expr {!$outside}] "$outside of [llength $banks] banks outside the centre section or turned"

# Bank row on the die midpoint, give or take the shift that their track and strap rule costs
set bank_lx [tcl::mathfunc::min {*}[lmap inst $banks {microns [[$inst getBBox] xMin]}]]
set bank_ux [tcl::mathfunc::max {*}[lmap inst $banks {microns [[$inst getBBox] xMax]}]]
set offset [expr {($bank_lx + $bank_ux) / 2 - ($die_lx + $die_ux) / 2}]
check bank_centring [expr {abs($offset) < 2.5}] [format "bank row %.2f um from the die midpoint" $offset]

# Bank pin edges: an M5 track just inward of the pins' centre, and the straps clear
set m5_straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend m5_straps [list [microns [$box xMin]] [microns [$box xMax]]]
            }
        }
    }
}
set badly_placed {}
foreach inst $banks {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    if {[$inst getOrient] eq "MY"} {
        set edge $ux
        set track [expr {$ux - 0.020}]
    } else {
        set edge $lx
        set track [expr {$lx + 0.018}]
    }
    set phase [expr {fmod($track - 0.012, 0.048)}]
    set nearest [tcl::mathfunc::min {*}[lmap strap $m5_straps {
        expr {max([lindex $strap 0] - $edge, $edge - [lindex $strap 1])}
    }]]
    if {min($phase, 0.048 - $phase) > 0.0005 || $nearest < $bank_strap_clearance - $tolerance} {
        lappend badly_placed [format "%s (edge %.3f, strap %.3f um away)" [$inst getName] $edge $nearest]
    }
}
check bank_pin_edges [expr {[llength $m5_straps] && ![llength $badly_placed]}] \
    [expr {[llength $badly_placed] ? "off track or near a strap: $badly_placed" : "pins on M5 tracks, straps $bank_strap_clearance um or more away"}]

# Keep-outs: no standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    foreach macro [concat $bin_buffers $banks] {
        lassign [box_microns [$macro getBBox]] mlx mly mux muy
        if {$lx < $mux + $macro_halo - $tolerance && $ux > $mlx - $macro_halo + $tolerance
            && $ly < $muy + $macro_halo - $tolerance && $uy > $mly - $macro_halo + $tolerance} {
            incr intruders
            break
        }
    }
}
check macro_keepouts [expr {!$intruders}] "$intruders cells within $macro_halo um of a macro"

# Pins: fetch streams and clk north over the centre section, router streams south, scan west
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set within [expr {$x > $centre_lx && $x < $centre_ux}]
    if {[string match {scan_*} $name]} {
        set good [expr {$x - $die_lx < 1}]
    } elseif {[regexp {^(spill|refill)_} $name]} {
        set good [expr {$y - $die_ly < 1 && $within}]
    } elseif {$name eq "clk"} {
        set good [expr {$die_uy - $y < 1 && abs($x - ($die_lx + $die_ux) / 2) < 1}]
    } else {
        set good [expr {$die_uy - $y < 1 && $within}]
    }
    if {!$good} { lappend misplaced $name }
}
check pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "off their side: [lrange $misplaced 0 7]" : "north, south and west as planned, clk at the north midpoint"}]

# Scan chains, traced through buffers and inverters from scan_in[i] to scan_out[i]
proc scan_loads {net} {
    set found {}
    set visited {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [$inst getName] ni $visited} {
                lappend visited [$inst getName]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}
set count_limit [llength [$block getInsts]]
set lengths {}
set broken {}
set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        incr length
        set loads [scan_loads [[[lindex $loads 0 1] findITerm QN] getNet]]
        if {$length > $count_limit} break
    }
    if {$loads ne [list [list port "scan_out\[$chain\]"]]} { lappend broken $chain }
    lappend lengths $length
    incr on_chains $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { incr flops }
}
check scan_chains [expr {![llength $broken] && [llength $lengths] == $scan_chains}] \
    [expr {[llength $broken] ? "chains $broken do not run from scan_in to scan_out" : "[llength $lengths] chains from scan_in\[i\] to scan_out\[i\]"}]
check chain_lengths [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
check chain_cover [expr {$on_chains == $flops}] "$on_chains of $flops scan flops on chains, no SRAM"

# Layers: signals on M1 to M7, the supply mesh and pins on M8 and M9, no strap on M7
set tech [$db getTech]
set highest 0
foreach range [list $signal_layers $clock_layers] {
    foreach layer [split $range -] {
        set highest [expr {max($highest, [[$tech findLayer $layer] getRoutingLevel])}]
    }
}
check signal_layers [expr {$highest <= [[$tech findLayer M7] getRoutingLevel]}] "signals $signal_layers, clocks $clock_layers"
set strap_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set strap_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
set pin_layers {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
    }
}
check supply_layers [expr {"M8" in [dict keys $strap_layers] && "M9" in [dict keys $strap_layers] && "M7" ni [dict keys $strap_layers]
    && [dict keys $pin_layers] eq "M9"}] "straps on [lsort [dict keys $strap_layers]], supply pins on [dict keys $pin_layers]"

puts "Floorplan check: $failures failed"
if {$failures} {
    exit 1
}
