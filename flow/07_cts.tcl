# Clock tree with the SRAM clock pins hung ahead of the registers, then repair with propagated clocks

source flow/settings.tcl
set_thread_count $threads

read_corner_libraries
read_db $results/06_place_repair.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $place_dont_use

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_pin_names {master} {
  set names {}
  foreach lib_pin [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */[$master getName]]] {
    if {[get_property $lib_pin is_clock]} {
      lappend names [get_property $lib_pin name]
    }
  }
  return [lsort -unique $names]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# New buffer at x, y (um) driven by input_net; moves the given loads to its output.
proc add_clock_buffer {name cell x y input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# Buffer in front of one input pin, beside it
proc pad_pin {iterm cell} {
  lassign [pin_centre $iterm] x y
  set name clock_pad_[incr ::pad_count]
  add_clock_buffer $name $cell $x [expr {$y - 0.54}] [$iterm getNet] [list $iterm]
}

# Late rising clock arrival at a pin in ps, empty where no rising edge arrives
proc clock_arrival {pin_name corner} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return {}
}

# Register clock pins with their arrival, macros left out
proc register_arrivals {corner} {
  set arrivals {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[[[[$block findITerm $name] getInst] getMaster] isBlock]} continue
    set arrival [clock_arrival $name $corner]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

proc report_spread {title arrivals} {
  set values [dict values $arrivals]
  puts [format "Clock: %s, %d registers, arrival min %.1f mean %.1f max %.1f ps" $title [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# Clock wires and cells
set_wire_rc -clock -layer M5
set root_cell BUFx12_ASAP7_75t_$clock_flavour
set padding_cell BUFx2_ASAP7_75t_$clock_flavour
set macro_cell BUFx12_ASAP7_75t_$clock_flavour
set clock_cells [lmap size {4 6f 8 12} {string cat BUFx${size}_ASAP7_75t_ $clock_flavour}]
set pad_count 0

# SRAM clock pins off the tree
set macros {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach name [clock_pin_names [$inst getMaster]] {
    set iterm [$inst findITerm $name]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Clock: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# Balanced tree from the clock pin at the north midpoint
# The tree builder balances the gated branches against the rest, which a tree of our own below hand-placed
# taps did not. Alone, its tree spreads the registers over 16 ps at the slow corner, with 334 ps of insertion.
clock_tree_synthesis -buf_list $clock_cells \
  -root_buf $root_cell \
  -max_skew 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $corners {
  report_spread "registers at $corner" [register_arrivals $corner]
}

# SRAM trunk along the central channel
# The SRAMs get a trunk of their own from one buffer on the clock port's net, beside the tree's root
# buffer, so that the register tree gains a single pin. Branches taken off the tree's own nets loaded
# its trunk by up to 30 fF, made the gated registers below 50 ps late at the slow corner, and still
# arrived after the register mean.
# Macro columns within a span of the tile's settings (100 um unless set) share a node. Stretches
# between nodes are split evenly into at most 110 um, since below that a buffer costs more delay than
# the wire it saves. Each macro's last buffer stands at its clock pin, because the pin's load made a
# drop from the channel 55 ps long at the fast corner. Where the tile's settings ask for it, the
# farthest group on each side has a chain of its own from the trunk's root, so that it waits on no
# nearer node's load (the 16-bin tile, whose end bins otherwise arrived after the register mean).
set root [$block findInst clkbuf_0_clk]
lassign [pin_centre [$root findITerm A]] root_x root_y
set port_net [[$root findITerm A] getNet]
set trunk_cell BUFx${macro_trunk_size}_ASAP7_75t_$clock_flavour
set macro_root [add_clock_buffer clock_macro_root $macro_cell $root_x [expr {$root_y + 0.54}] $port_net {}]
set group_span $macro_group_span
set stretch 110.0

set columns {}
foreach inst $macros {
  set pins [lmap iterm $macro_clock_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [pin_centre [lindex $pins 0]] x y
  lappend columns [list $x $y $inst $pins]
}

set macro_pins {}
set node_count 0
foreach side {-1 1} {
  set here [lmap column $columns {expr {($side < 0) == ([lindex $column 0] < $root_x) ? $column : [continue]}}]
  set here [lsort -real -index 0 [lmap column $here {lreplace $column 0 0 [expr {$side * ([lindex $column 0] - $root_x)}]}]]
  set net $macro_root
  set reached 0.0
  while {[llength $here]} {
    set first [lindex $here 0 0]
    set group [lmap column $here {expr {[lindex $column 0] <= $first + $group_span ? $column : [continue]}}]
    set here [lrange $here [llength $group] end]
    set node [expr {($first + [lindex $group end 0]) / 2}]
    if {$macro_far_chain && ![llength $here]} {
      set net $macro_root
      set reached 0.0
    }
    set count [expr {max(1, int(ceil(($node - $reached) / $stretch)))}]
    for {set i 1} {$i <= $count} {incr i} {
      set net [add_clock_buffer clock_macro_node_[incr node_count] $trunk_cell \
        [expr {$root_x + $side * ($reached + ($node - $reached) * $i / $count)}] $root_y $net {}]
    }
    set reached $node
    foreach column $group {
      lassign $column offset y inst pins
      set name clock_macro_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
      add_clock_buffer $name $macro_cell [expr {$root_x + $side * $offset}] $y $net $pins
      lappend macro_pins [iterm_name [lindex $pins 0]]
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Padding of the SRAM branches
# Each branch is padded until its pins are about 27 ps ahead of the register mean at the fast corner,
# where the macros' 50 ps input hold binds. The trunk has more wire than the register tree, so the
# lead grows at the slow corner, and padding also goes on while a pin there is more than 55 ps ahead
# of the latest register. Routing has made the latest registers up to 34 ps later than estimated here,
# and the rest of the 80 ps skew limit is kept for that.
set macro_lead 27.0
set slow_spread $macro_slow_spread
set fast_mean [mean [dict values [register_arrivals fast]]]
set slow_latest [tcl::mathfunc::max {*}[dict values [register_arrivals slow]]]
set target [expr {$fast_mean - $macro_lead}]

set step 8.0
set padded_before {}
for {set round 0} {$round < 20} {incr round} {
  dict for {pin before} $padded_before {
    set step [expr {max($step, [clock_arrival $pin fast] - $before)}]
  }
  set padded_before {}
  foreach pin $macro_pins {
    set fast_arrival [clock_arrival $pin fast]
    if {$target - $fast_arrival > 0.5 * $step || $slow_latest - [clock_arrival $pin slow] > $slow_spread} {
      set driver [[[$block findITerm $pin] getNet] getFirstOutput]
      pad_pin [[$driver getInst] findITerm A] $padding_cell
      dict set padded_before $pin $fast_arrival
    }
  }
  if {![dict size $padded_before]} break
  detailed_placement
  estimate_parasitics -placement
}
puts [format "Clock: SRAM clock pins padded in steps of %.1f ps, register mean %.1f ps at fast, latest register %.1f ps at slow" $step $fast_mean $slow_latest]
foreach pin $macro_pins {
  puts [format "  %-48s %7.1f fast %7.1f slow" $pin [clock_arrival $pin fast] [clock_arrival $pin slow]]
}
foreach corner $corners {
  report_spread "registers at $corner with the SRAMs hung on" [register_arrivals $corner]
}

# Repair removes buffers placed by hand unless they are held. The tree's own cells and the clock gates
# are held too, so that setup repair does not undo the balance.
set_dont_touch [get_cells {clock_* clkbuf_*}]
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]

# Repair with the port budgets that follow the tree
set ::clock_tree_built 1
source $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $place_dont_use
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
foreach corner {slow fast} {
  report_spread "registers at $corner" [register_arrivals $corner]
  foreach pin $macro_pins {
    puts [format "  %-40s %7.1f" $pin [clock_arrival $pin $corner]]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $results/07_cts.odb
write_def $results/07_cts.def
