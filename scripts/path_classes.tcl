# Setup endpoints by path class at the slow corner, on a placed or routed database
#   STAGE=06_place_repair (placement estimate, ideal clock) or STAGE=12_final (the flow's SPEF);
#   PERIOD (ps) reads the layout at another period than its own

source flow/settings.tcl
if {[info exists ::env(PERIOD)]} {
  set clock_period $::env(PERIOD)
}
set_thread_count $threads
set stage $::env(STAGE)
read_db $results/$stage.odb
define_corners slow
foreach lib [concat $corner_libs(slow) $repair_libs(slow)] {
  read_liberty -corner slow $lib
}
if {$stage eq "12_final"} {
  read_spef $results/$design.slow.spef
  set ::clock_tree_built 1
  read_sdc $flow_sdc
} else {
  read_sdc $flow_sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

source scripts/path_class_patterns.tcl

set margin [expr {0.05 * $clock_period}]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {0.25 * $clock_period}]]
foreach {name start_pattern end_pattern} $classes {
  dict set table $name [list 0 0 {}]
}
foreach path $paths {
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  foreach {name start_pattern end_pattern} $classes {
    if {($start_pattern eq "" || [regexp $start_pattern $start]) && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      lassign [dict get $table $name] failing near worst
      if {$slack < 0} { incr failing }
      if {$slack < $margin} { incr near }
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      dict set table $name [list $failing $near $worst]
      break
    }
  }
}
puts [format "Path classes at %s, period %.0f ps, slow corner" $stage $clock_period]
puts [format "%-18s %8s %8s %9s" class failing "in 5%" "worst (to 25%)"]
dict for {name row} $table {
  lassign $row failing near worst
  puts [format "%-18s %8d %8d %9s" $name $failing $near [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
}
puts [format "Setup at %s: WNS %.1f ps" $stage [worst_slack -max]]
