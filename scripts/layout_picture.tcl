# README picture of a tile: macros, clock wires and the placed cells by unit
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Units in data-flow order: highlight group, its colour, legend text and instance name pattern
set units {
    ingress   4 red     "edge ingress and bin select"   {^u_(ingress|select)\.}
    staging   2 cyan    "bin staging and scatter bus"   {^(g_bin\[\d+\]\.u_stage|u_scatter)\.}
    manager  12 pink    "bin manager and tile control"  {^(g_bin\[\d+\]\.u_buffer|u_manager|u_control)\.}
    gather    1 yellow  "bin read mux and gather"       {^u_(read_mux|gather)\.}
    bank      7 blue    "accumulators"                  {^g_bank\[\d+\]\.}
    apply     8 orange  "apply unit"                    {^u_apply\.}
    port      3 magenta "spill and refill ports"        {^u_(spill|refill)\.}
    clock    10 lime    "clock tree and clock gates"    {^(clkbuf|clkload|clock)_}
    repair   13 brown   "hold and repair buffers"       {^(hold|rebuffer|load_slew|max_cap)\d}
}

# Standard cells and their signal nets
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
        continue
    }
    set name [$inst getName]
    lappend cells $name
    set fanin($name) {}
    set fanout($name) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver($net) $name
            lappend fanout($name) $net
        } elseif {[$iterm isInputSignal]} {
            lappend fanin($name) $net
            lappend sinks($net) $name
        }
    }

    # Unit from the name
    set plain [string map {\\ {}} $name]
    if {[string match ICG* [$master getName]]} {
        set unit($name) clock
        continue
    }
    foreach {key group colour text pattern} $units {
        if {[regexp $pattern $plain]} {
            set unit($name) $key
            break
        }
    }
}

# Synthesis leaves most gates with bare numbered names. Each takes the unit of the nearest
# register that it feeds, searched back from every register. Repair buffers pass the search on
# but keep their own colour, and the clock tree stops it. Logic that feeds no register (output
# ports, macro inputs) then takes the unit that drives it.
set queue {}
foreach name $cells {
    if {[info exists unit($name)] && $unit($name) ni {clock repair}} {
        set reach($name) $unit($name)
        lappend queue $name
    }
}
proc claim {name from} {
    global unit reach queue
    if {[info exists reach($name)]} {
        return
    }
    if {![info exists unit($name)]} {
        set unit($name) $reach($from)
    } elseif {$unit($name) ne "repair"} {
        return
    }
    set reach($name) $reach($from)
    lappend queue $name
}
for {set i 0} {$i < [llength $queue]} {incr i} {
    set name [lindex $queue $i]
    foreach net $fanin($name) {
        if {[info exists driver($net)]} {
            claim $driver($net) $name
        }
    }
}
for {set i 0} {$i < [llength $queue]} {incr i} {
    set name [lindex $queue $i]
    foreach net $fanout($name) {
        if {[info exists sinks($net)]} {
            foreach sink $sinks($net) {
                claim $sink $name
            }
        }
    }
}

# Highlights, legend and image
proc draw_picture {} {
    global units unit cells block

    foreach {key group colour text pattern} $units {
        set groups($key) $group
        set count($key) 0
    }
    set other 0
    foreach name $cells {
        if {[info exists unit($name)]} {
            gui::highlight_inst $name $groups($unit($name))
            incr count($unit($name))
        } else {
            incr other
        }
    }

    set legend {}
    foreach {key group colour text pattern} $units {
        lappend legend $colour "$text ($count($key))"
        puts [format "%-8s %6d cells" $key $count($key)]
    }
    puts [format "%-8s %6d cells" other $other]
    lappend legend #c6f390 "bin buffer and bank macros"

    # The legend takes a band below the die, five entries to a row, laid out in pixels
    set width 2000
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [expr {double([$die xMin]) / $dbu}]
    set y0 [expr {double([$die yMin]) / $dbu}]
    set x1 [expr {double([$die xMax]) / $dbu}]
    set y1 [expr {double([$die yMax]) / $dbu}]
    set pixel [expr {($x1 - $x0) / ($width - 16)}]
    set margin [expr {8 * $pixel}]
    set row [expr {30 * $pixel}]
    set column [expr {($x1 - $x0) / 5}]
    set entry 0
    foreach {colour text} $legend {
        set x [expr {$x0 + ($entry % 5) * $column}]
        set y [expr {$y0 - $margin - $row * (0.5 + $entry / 5)}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 16 "\u25a0"
        add_label -position [list [expr {$x + 26 * $pixel}] $y] -anchor "left center" -color white \
            -size 13 $text
        incr entry
    }
    set bottom [expr {$y0 - 2 * $margin - 2 * $row}]

    save_image -width $width \
        -area [list [expr {$x0 - $margin}] $bottom [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
        -display_option {Nets/Power false} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} \
        -display_option [list {Misc/Scale bar} false] \
        -display_option [list {Instances/Physical/Fill cell} false] \
        -display_option {Instances/Physical/Welltap false} \
        $::env(PICTURE_PNG)
}

# Highlight groups need the GUI, which comes up offscreen for the one call
gui::show draw_picture false
