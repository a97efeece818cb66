# ECO on the routed database for the setup, hold and slew misses left after routing

source flow/settings.tcl
set_thread_count $threads

read_corner_libraries
read_db $results/09_detail_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics of the routed wires
# ASAP7 has one set of extraction rules, so both corners read the same file. Shorts and opens that the
# router left do not stop the extraction; the routing check of sign-off judges them.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc report_misses {title} {
  puts [format "ECO: %s, setup %d ends (worst %.1f ps), hold %d ends (worst %.1f ps), slew %d pins" $title \
    [sta::endpoint_violation_count max] [worst_slack -max] \
    [sta::endpoint_violation_count min] [worst_slack -min] \
    [sta::max_slew_violation_count]]
  return [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] + [sta::max_slew_violation_count]}]
}

extract_for_timing $results/10_eco_routed.spef
set misses [report_misses "routed database"]

if {$misses} {
  # Cells and their places before the edits
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  unset_dont_use $hold_cells
  # Hold is repaired here for the first time since the clock tree, with 5 ps kept for the
  # difference between this extraction and sign-off's.
  repair_timing -hold -hold_margin 5
  set_dont_use $place_dont_use

  # Only new and resized cells move, so the rest of the routing stays where it is
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Rip up every net whose pins were added, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[$block getInsts] eq "" ? 0 : [llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $results/10_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  check_placement

  extract_for_timing $results/10_eco.spef
  report_misses "after the ECO"
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $results/10_eco.odb
write_def $results/10_eco.def
