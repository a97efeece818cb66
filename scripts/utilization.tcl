# Utilization of the core: the synthesized netlist as the outline was sized, and the final layout (run in openroad)

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set tolerance 1.0

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Final layout: cells, taps and macros, without fill and decap
set final_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set final_area [expr {$final_area + [master_area $master]}]
}

# Synthesized netlist: every instance whose cell the LEFs know
set synth_area 0.0
set instances 0
set stream [open $::env(NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell] || [regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(\s*\.} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL" && $master ne ""} {
      set synth_area [expr {$synth_area + [master_area $master]}]
      incr instances
    }
  }
}
close $stream
if {!$instances} {
  puts "FAIL utilization: no cell of $::env(NETLIST) is known to the LEFs"
  exit 1
}

set start [expr {100.0 * $synth_area / $core_area}]
set final [expr {100.0 * $final_area / $core_area}]
if {![info exists outline_rule] || $outline_rule ne "compact"} {
  set verdict [expr {abs($start - 100.0 * $utilization) <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "%s utilization %.1f%% from the synthesized netlist (%d cells, target %.0f%% within %.0f), %.1f%% in the final layout, core %.0f um2" \
    $verdict $start $instances [expr {100.0 * $utilization}] $tolerance $final $core_area]
} else {
  # The compact outline departs from 52% and 5:1 by design; its own rule is the 12-bin tile's height
  # and the die-area goal, and both departures are reported
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set die_area [expr {$die_width * $die_height}]
  set ratio [expr {[ord::dbu_to_microns [$core dx]] / [ord::dbu_to_microns [$core dy]]}]
  set verdict [expr {$die_area <= $max_die_area && abs($die_height - 106.92) < 0.0005 ? "PASS" : "FAIL"}]
  puts [format "%s utilization %.1f%% from the synthesized netlist (%d cells), %+.1f points from the %.0f%% of the 12-bin and 16-bin outlines, %.1f%% in the final layout; core %.2f:1 against %.0f:1; die %.3f x %.3f um = %.0f um2 (goal at most %.0f)" \
    $verdict $start $instances [expr {$start - 100.0 * $utilization}] [expr {100.0 * $utilization}] $final \
    $ratio $aspect_ratio $die_width $die_height $die_area $max_die_area]
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
