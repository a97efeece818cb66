# Stand-alone hand-off constraints of one mode at one corner, resolved on the final layout (run in sta)

set mode $::env(MODE)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set out $::env(OUT)
set script [info script]

# One corner a session. Run-time copies of kit views in GATE_LIBERTY take the place of the originals.
source flow/settings.tcl
foreach lib [concat $corner_libs($corner) $repair_libs($corner)] {
  if {[info exists ::env(GATE_LIBERTY)] && [file exists $::env(GATE_LIBERTY)/[file tail $lib]]} {
    set lib $::env(GATE_LIBERTY)/[file tail $lib]
  }
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Sign-off constraints, as sign-off reads them after the tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Reference register and its rising arrival (ps), early and late
set mean [mean_clock_arrival clk]
set reference [lindex [at_mean_arrival clk] end]
if {[llength $reference] != 1 || [catch {get_full_name $reference}]} {
  error "no reference register found for clk"
}
set arrival {}
set vertex [lindex [$reference vertices] 0]
foreach side {min max} {
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock prop\)} [$path tag]]} {
      dict set arrival $side [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
}
if {[dict size $arrival] != 2} {
  error "[get_full_name $reference] has no propagated rising clock arrival"
}
set early [dict get $arrival min]
set late [dict get $arrival max]

# The constraints as the timer holds them
set held $out.held
write_sdc -no_timestamp -digits 4 $held
set stream [open $held]
set lines [split [read $stream] \n]
close $stream
file delete $held

# Ports by edge and direction, in the order of the file
set edges {
  clock clk
  north {edge_* rank_* rst_n}
  south {spill_* refill_*}
  west scan_*
}
set edge_of {}
set members {}
foreach {edge patterns} $edges {
  foreach direction {input output} {
    set names [lsort [lmap port [get_ports -quiet -filter "direction == $direction" $patterns] { get_full_name $port }]]
    dict set members $edge,$direction $names
    foreach name $names {
      dict set edge_of $name $edge
    }
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output} && ![dict exists $edge_of [get_full_name $port]]} {
    error "port [get_full_name $port] belongs to no edge"
  }
}

# Figures to 0.01 ps, without trailing zeros
proc figure {value} {
  set text [format %.2f $value]
  regsub {\.?0+$} $text {} text
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

# Per-port lines, keyed by the command without its port. Delays lose their reference pin here.
set clock_lines {}
set case_lines {}
set derate_lines {}
set port_lines {}
set budgets {}
foreach line $lines {
  if {![regexp {^(\S+)\s} $line -> command]} continue
  switch -- $command {
    create_clock {
      if {![regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> name period port]} {
        error "unread line of write_sdc: $line"
      }
      lappend clock_lines "create_clock -name $name -period [figure $period] \[get_ports $port\]"
    }
    set_clock_uncertainty {
      if {![regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> side value name]} {
        error "unread line of write_sdc: $line"
      }
      lappend clock_lines "set_clock_uncertainty $side [figure $value] \[get_clocks $name\]"
    }
    set_propagated_clock {
      if {![regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> name]} {
        error "unread line of write_sdc: $line"
      }
      lappend clock_lines "set_propagated_clock \[get_clocks $name\]"
    }
    set_case_analysis {
      if {![regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
        error "unread line of write_sdc: $line"
      }
      lappend case_lines "set_case_analysis $value \[get_ports $port\]"
    }
    set_timing_derate {
      set cells ""
      if {[regexp {^(.*) \[get_lib_cells \{[^/]*/([^\}]*)\}\]$} $line -> line cell]} {
        set cells " \[get_lib_cells */$cell\]"
      }
      if {![regexp {^(set_timing_derate(?: -\S+)+) ([0-9.]+)$} $line -> head factor]} {
        error "unread line of write_sdc: $line"
      }
      lappend derate_lines "$head [figure $factor]$cells"
    }
    set_driving_cell - set_load - set_input_delay - set_output_delay {
      if {![regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $line -> head port]} {
        error "unread line of write_sdc: $line"
      }
      set head [string map {{-pin {Y}} {-pin Y} { -input_transition_rise 0.0000 -input_transition_fall 0.0000} {} { -add_delay} {} {-clock [get_clocks {clk}]} {-clock clk}} $head]
      if {$command in {set_input_delay set_output_delay}} {
        if {![regexp {^(\S+) (\S+) -clock clk (-min|-max) -reference_pin \[get_pins \{(.*)\}\]$} $head -> - budget side pin]} {
          error "delay without the reference register: $line"
        }
        if {$pin ne [get_full_name $reference]} {
          error "delay counts from $pin, not from [get_full_name $reference]"
        }
        set from [expr {$side eq "-max" ? $late : $early}]
        set value [expr {$command eq "set_input_delay" ? $budget + $from : $budget - $from}]
        set head "$command -clock clk $side [figure $value]"
        dict set budgets "$head" "[string range $side 1 end] [figure $budget]"
      } elseif {[regexp {^set_load -pin_load (\S+)$} $head -> load]} {
        set head "set_load [figure $load]"
      }
      dict lappend port_lines [dict get $edge_of $port] $head $port
    }
    current_design - set_units {}
    default {
      if {![string match #* $line]} {
        error "unread line of write_sdc: $line"
      }
    }
  }
}

# Port expression for a group of ports, by pattern where they make up an edge's ports of a direction
proc port_expression {edge direction names} {
  global members edges
  if {$edge eq "clock" && $names eq "clk"} {
    return {[get_ports clk]}
  }
  if {[lsort $names] eq [dict get $members $edge,$direction]} {
    set patterns [dict get $edges $edge]
    if {[llength $patterns] > 1} {
      set patterns "{$patterns}"
    }
    return "\[get_ports -filter \"direction == $direction\" $patterns\]"
  }
  return "\[get_ports {[lsort -dictionary $names]}\]"
}

set stream [open $out w]
puts $stream "# Generated by $script from constraints/$mode.sdc on the final netlist and SPEF at the $corner corner; do not edit"
puts $stream "# Pinto-GAS hand-off constraints, $mode mode, $corner corner (ps, fF)"
puts $stream ""
puts $stream "# Clock"
foreach line $clock_lines {
  puts $stream $line
}
if {[dict exists $port_lines clock]} {
  foreach {head ports} [dict get $port_lines clock] {
    puts $stream "$head [port_expression clock input $ports]"
  }
}
puts $stream ""
puts $stream "# Mode"
if {![llength $case_lines]} {
  puts $stream "# scan_en is free in this mode and has the west edge's budgets below."
}
foreach line $case_lines {
  puts $stream $line
}
puts $stream ""
puts $stream "# On-chip variation, as sign-off applies it. It serves the Liberty models too, whose"
puts $stream "# clock-to-output arcs are nominal. Their setup and hold arcs already hold it, and a delay"
puts $stream "# derate leaves checks alone."
foreach line $derate_lines {
  puts $stream $line
}
puts $stream ""
puts $stream "# Port budgets count from the mean clock arrival at the block's registers, [figure $mean] ps after the"
puts $stream "# clock edge at the driver of clk at this corner. The register nearest that mean,"
puts $stream "# [get_full_name $reference], is reached at [figure $early] ps early and [figure $late] ps late."
puts $stream "# Maximum delays count from the late arrival and minimum delays from the early one, so an input"
puts $stream "# delay is the budget plus that arrival and an output delay the budget less it."
set order {set_driving_cell set_load {set_input_delay -clock clk -max} {set_input_delay -clock clk -min}
  {set_output_delay -clock clk -max} {set_output_delay -clock clk -min}}
foreach {edge title} {north "North edge" south "South edge" west "West edge"} {
  if {![dict exists $port_lines $edge]} continue
  set groups {}
  foreach {head port} [dict get $port_lines $edge] {
    dict lappend groups $head $port
  }
  set limits {}
  dict for {head ports} $groups {
    if {[dict exists $budgets $head]} {
      lassign [dict get $budgets $head] side budget
      dict set limits [expr {[string match set_input* $head] ? "in" : "out"}] $side $budget
    }
  }
  set notes {}
  if {[dict exists $limits in] && [dict exists $limits out] && [dict get $limits in] eq [dict get $limits out]} {
    lappend notes "[dict get $limits in max] ps in and out (minimum [dict get $limits in min] ps)"
  } else {
    dict for {way sides} $limits {
      lappend notes "[dict get $sides max] ps $way (minimum [dict get $sides min] ps)"
    }
  }
  puts $stream ""
  puts $stream "# $title, [join $notes {, }]"
  foreach start $order {
    dict for {head ports} $groups {
      if {![string match "$start*" $head]} continue
      set direction [expr {[string match *output* $head] || [string match set_load* $head] ? "output" : "input"}]
      puts $stream "$head [port_expression $edge $direction $ports]"
    }
  }
}
close $stream
puts "Hand-off constraints: $mode mode at $corner written to $out (mean [figure $mean] ps, reference [get_full_name $reference], early [figure $early], late [figure $late])"
