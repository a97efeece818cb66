# Clock arrival and slew at every pin of the clock network, one mode at one corner (run in sta)

set mode $::env(MODE)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef_prefix $::env(SPEF_PREFIX)
set out $::env(OUT)

# One corner a session, so that no figure mixes the corners
source flow/settings.tcl
foreach lib [concat $corner_libs($corner) $repair_libs($corner)] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef_prefix.$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Early and late rising arrival at a pin in ps, empty where no rising edge of the clock arrives
proc rising_arrival {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^ \(clock prop\)} [$path tag]]} {
        dict set found $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $found
}

proc kind_of {pin} {
  if {[get_property [$pin instance] ref_name] in [list $::bin_buffer_master $::bank_master]} {
    return macro
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return network
}

report_worst_slack -max
report_worst_slack -min
set stream [open $out w]
puts $stream "# mode $mode, corner $corner"
puts $stream "kind\tcell\tpin\tcorner\tearly_ps\tlate_ps\tslew_ps"
set counted 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set kind [kind_of $pin]
  if {$kind ne "network" && [get_property $pin direction] ne "input"} continue
  set cell [get_property [$pin instance] ref_name]
  set sides [rising_arrival $pin]
  if {![dict exists $sides min] || ![dict exists $sides max]} {
    puts $stream [format "%s\t%s\t%s\t%s\t-\t-\t-" $kind $cell [get_full_name $pin] $corner]
    continue
  }
  puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $kind $cell [get_full_name $pin] $corner \
    [dict get $sides min] [dict get $sides max] [get_property $pin slew_max]]
  incr counted
}
close $stream
puts "Clock network: $counted pins of mode $mode at $corner written to $out"
