# Threshold voltage on the critical paths of the final layout at the slow corner (run in sta):
# no RVT cell on a setup path within RVT_MARGIN ps of the worst, and the SLVT cells by path class

source flow/settings.tcl
set margin $::env(RVT_MARGIN)
set out $::env(OUT)
foreach lib [concat $corner_libs(slow) $repair_libs(slow)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source scripts/path_class_patterns.tcl
proc class_of {start end} {
  foreach {name start_pattern end_pattern} $::classes {
    if {($start_pattern eq "" || [regexp $start_pattern $start]) && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      return $name
    }
  }
}

# Cells of a path's data part, from the end back to its start pin
proc data_cells {path_end} {
  set start [get_property $path_end startpoint]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {$pin eq $start} break
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      dict set cells [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  return $cells
}

set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max] 0] slack]]
set bound [expr {$worst + $margin}]
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {0.25 * $clock_period}]]
if {![llength $path_ends]} {
  puts "FAIL threshold voltage on critical paths: no setup path found"
  exit 1
}
set rvt {}
set slvt_class {}
set near 0
foreach path_end $path_ends {
  set slack [sta::time_sta_ui [$path_end slack]]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  set class [class_of $start $end]
  dict for {cell master} [data_cells $path_end] {
    if {$slack <= $bound && [string match *_ASAP7_75t_R $master]} {
      dict set rvt $cell "$master [format %.1f $slack] $end"
    }
    if {[string match *_ASAP7_75t_SL $master] && ![dict exists $slvt_class $cell]} {
      dict set slvt_class $cell $class
    }
  }
  if {$slack <= $bound} { incr near }
}

# SLVT cells by the class of the worst path through them, and those on no path within 25% of the period
set stream [open $out w]
puts $stream "class\tslvt_cells"
set counts {}
dict for {cell class} $slvt_class {
  dict incr counts $class
}
set all_slvt 0
foreach cell [get_cells *] {
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr all_slvt }
}
foreach {name start_pattern end_pattern} $classes {
  puts $stream "$name\t[expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]"
}
puts $stream "off_critical\t[expr {$all_slvt - [dict size $slvt_class]}]"
close $stream

dict for {cell row} $rvt {
  puts "RVT on a critical path: $cell $row"
}
set verdict [expr {[dict size $rvt] ? "FAIL" : "PASS"}]
puts [format "%s threshold voltage: %d RVT cells on the %d setup paths within %.0f ps of the worst (%.1f ps); SLVT %d cells, by class in %s" \
  $verdict [dict size $rvt] $near $margin $worst $all_slvt $out]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
