# Placement guides of the singles arrangement

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Moves the given cells into a box, keeping their order along each axis, and holds them there
proc pack_into {insts box} {
    lassign $box lx ly ux uy
    set xs {}
    set ys {}
    foreach inst $insts {
        set bbox [$inst getBBox]
        lappend xs [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
        lappend ys [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_span [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1.0)}]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_span [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1.0)}]
    foreach inst $insts x $xs y $ys {
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set centre_x [expr {$lx + ($x - $x_low) / $x_span * ($ux - $lx)}]
        set centre_y [expr {$ly + ($y - $y_low) / $y_span * ($uy - $ly)}]
        set new_x [expr {round(min(max($centre_x - $width / 2.0, $lx), $ux - $width))}]
        set new_y [expr {round(min(max($centre_y - $height / 2.0, $ly), $uy - $height))}]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus LOCKED
    }
}

# Registers in the fan-in of the given cells, within a few gates, whose names match a pattern
proc fanin_registers {insts pattern} {
    set seen {}
    foreach inst $insts {
        dict set seen $inst 1
    }
    set found {}
    set frontier $insts
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL" || [dict exists $seen [$driver getInst]]} continue
                set source [$driver getInst]
                dict set seen $source 1
                if {![[$source getMaster] isSequential]} {
                    lappend next $source
                } elseif {[regexp $pattern [plain_name $source]]} {
                    lappend found $source
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Staging groups into the singles' strips, then the middle column's register and local reset into
# a band at the middle of the centre section. Returns the cells moved.
proc guide_singles {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_ly [$core yMin]
    set core_uy [$core yMax]
    set core_mid_y [expr {($core_ly + $core_uy) / 2}]
    set halo [expr {round($::macro_halo * $dbu)}]
    set strip [expr {round($::single_channel * $dbu)}]

    set bin_buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::bin_buffer_master} {
            lappend bin_buffers [list [$inst getName] $inst]
        }
    }
    set bin_buffers [lmap pair [lsort -dictionary -index 0 $bin_buffers] {lindex $pair 1}]
    set middle [expr {[llength $bin_buffers] / 8}]
    set singles [lrange $bin_buffers [expr {4 * $middle}] [expr {4 * $middle + 3}]]

    set stages {}
    foreach inst [$block getInsts] {
        if {[regexp {^g_bin\[(\d+)\]\.u_stage\.} [plain_name $inst] -> bin]} {
            dict lappend stages $bin $inst
        }
    }

    set moved {}
    set inner {}
    foreach single $singles {
        regexp {^g_bin\[(\d+)\]} [plain_name $single] -> bin
        set box [$single getBBox]
        if {[$single getOrient] in {MY R180}} {
            set x_range [list [expr {[$box xMax] + $halo}] [expr {[$box xMax] + $strip}]]
            lappend inner [expr {[$box xMax] + $strip}]
        } else {
            set x_range [list [expr {[$box xMin] - $strip}] [expr {[$box xMin] - $halo}]]
            lappend inner [expr {[$box xMin] - $strip}]
        }
        set y_range [expr {[$single getOrient] in {R0 MY} ? [list $core_mid_y $core_uy] : [list $core_ly $core_mid_y]}]
        set group [dict get $stages $bin]
        pack_into $group [list [lindex $x_range 0] [lindex $y_range 0] [lindex $x_range 1] [lindex $y_range 1]]
        lappend moved {*}$group
        puts [format "Guides: %d cells of g_bin\[%s\].u_stage into the strip beside its pins" [llength $group] $bin]
    }

    # The middle column's register and local reset, in the staging groups' fan-in
    set registers [fanin_registers $moved $::column_register_pattern]
    if {![llength $registers]} {
        error "no register matching $::column_register_pattern drives the singles' staging groups"
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$inner] + [tcl::mathfunc::max {*}$inner]) / 2}]
    set band [expr {round($::column_register_band * $dbu / 2)}]
    set margin [expr {round(5.0 * $dbu)}]
    pack_into $registers [list [expr {$centre_x - $band}] [expr {$core_ly + $margin}] [expr {$centre_x + $band}] [expr {$core_uy - $margin}]]
    puts [format "Guides: %d registers that drive those groups into a %.1f um band at x = %.2f um" \
        [llength $registers] $::column_register_band [expr {double($centre_x) / $dbu}]]
    return [concat $moved $registers]
}
