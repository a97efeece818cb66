# Clock tree with the SRAM clock pins hung ahead of the registers, then repair with propagated clocks

source flow/settings.tcl
set_thread_count $threads

define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $corner_libs($corner) $repair_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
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
set root_cell BUFx12_ASAP7_75t_L
set padding_cell BUFx4_ASAP7_75t_L
set macro_cell BUFx12_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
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
# taps did not: with a trunk along the central channel the far columns' gated registers came 385 ps late
# at the slow corner, so padding the rest to them would have broken the 350 ps insertion limit.
clock_tree_synthesis -buf_list $clock_cells \
  -root_buf $root_cell \
  -max_skew 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $corners {
  report_spread "registers at $corner" [register_arrivals $corner]
}

# SRAM clock pins back on the register tree
# Each macro gets its own buffer from the clock net near it whose arrival suits, padded until its pins are
# about 27 ps ahead of the register mean at the fast corner, where the macros' 50 ps input hold binds.
# The lead grows at the slow corner, so padding also goes on while a pin there is more than 50 ps ahead of
# the latest register, to stay inside the 80 ps skew limit after routing.
set macro_lead 27.0
set slow_spread 50.0
set fast_mean [mean [dict values [register_arrivals fast]]]
set slow_latest [tcl::mathfunc::max {*}[dict values [register_arrivals slow]]]
set target [expr {$fast_mean - $macro_lead}]

# Outputs of the tree's buffers, with their place and arrival at the fast corner
set sources {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  lassign [pin_centre $output] x y
  set arrival [clock_arrival [iterm_name $output] fast]
  if {$arrival ne ""} {
    lappend sources [list [$output getNet] $x $y $arrival]
  }
}

# The nearest source that still leaves room for the macro's buffer, the later one of two at like distance
set macro_pins {}
foreach inst $macros {
  set pins [lmap iterm $macro_clock_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [pin_centre [lindex $pins 0]] x y
  set best {}
  foreach source $sources {
    lassign $source net source_x source_y arrival
    if {$arrival > $target - 30.0} continue
    set cost [expr {abs($source_x - $x) + abs($source_y - $y) - $arrival}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  set net [lindex $best 0]
  set name clock_macro_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  add_clock_buffer $name $macro_cell $x $y $net $pins
  lappend macro_pins [iterm_name [lindex $pins 0]]
}
detailed_placement
estimate_parasitics -placement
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
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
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
