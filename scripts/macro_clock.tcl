# Clock arrival at each SRAM against the spread of register arrivals, each mode and corner

source flow/settings.tcl
source scripts/clock_tables.tcl
set folder [lindex $argv 0]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
if {![file exists $netlist]} {
  puts "FAIL SRAM clock arrival: no netlist '$netlist' to list the macros (NETLIST)"
  exit 1
}
set max_skew 80.0
set failed {}

# Clock pins and internal latency from the Liberty views
set views [macro_clock_views $macro_libs]
set internal [macro_latencies $macro_libs]
set latency_notes {}
foreach master [list $bin_buffer_master $bank_master] {
  if {![dict exists $views $master] || ![llength [dict get $views $master clock_pins]]} {
    lappend failed "no clock pin of $master in the Liberty views"
    continue
  }
  set arcs [join [lmap {type count} [dict get $views $master timing_types] {string cat "$count $type"}] ", "]
  puts "Liberty view of $master: [dict get $views $master file]"
  puts "  clock pins [join [dict get $views $master clock_pins] {, }]; timing arcs $arcs"
  if {[dict get $internal $master] eq ""} {
    set note "$master has no internal clock latency in its Liberty view (no clock tree path arc), so its pin arrival is taken as the array's clock (latency 0)"
    dict set internal $master 0.0
  } else {
    set note "$master has an internal clock latency of [dict get $internal $master] ps in its Liberty view, which is added to its pin arrival"
  }
  puts "note: $note"
  lappend latency_notes $note
}

# Every clock pin of every macro in the netlist must have a row in each table
set stream [open $netlist]
set text [read $stream]
close $stream
set expected {}
foreach master [list $bin_buffer_master $bank_master] {
  set instances [regexp -all -inline -line "^\\s*$master\\s+\\\\?(\\S+)\\s*\\(" $text]
  if {![llength $instances]} {
    lappend failed "$netlist has no $master"
  }
  foreach {match instance} $instances {
    foreach pin [expr {[dict exists $views $master] ? [dict get $views $master clock_pins] : {}}] {
      dict set expected $instance/$pin [list $instance $master $pin]
    }
  }
}
unset text
puts "[dict size $expected] macro clock pins in $netlist"

# A macro should see its clock ahead of the register mean, for its input hold, and no further ahead of the
# latest register than the skew limit.
set least_lead {}
set most_lead {}
set lines {}
foreach mode $modes {
  foreach corner $corners {
    set file $folder/clock_${mode}_$corner.tsv
    if {[catch {read_clock_table $file} table]} {
      lappend failed $table
      continue
    }
    set rows [lindex $table 0]
    set registers [lmap row $rows {expr {[dict get $row kind] eq "register" ? [mid_arrival $row] : [continue]}}]
    set first [tcl::mathfunc::min {*}$registers]
    set middle [mean $registers]
    set last [tcl::mathfunc::max {*}$registers]
    puts [format "%s at %s: registers min %.1f mean %.1f max %.1f ps" $mode $corner $first $middle $last]
    puts [format "  %-46s %7s %7s %8s %8s %9s" pin early late arrival "on mean" "on latest"]
    set seen {}
    foreach row $rows {
      if {[dict get $row kind] ne "macro"} continue
      set pin [dict get $row pin]
      if {![dict exists $expected $pin]} {
        lappend failed "$file: $pin is no clock pin of a macro in the netlist"
        continue
      }
      dict set seen $pin $row
    }
    foreach pin [lsort -dictionary [dict keys $expected]] {
      if {![dict exists $seen $pin]} {
        lappend failed "$file: no clock arrival at $pin"
        continue
      }
      set row [dict get $seen $pin]
      lassign [dict get $expected $pin] instance master clock_pin
      set latency [dict get $internal $master]
      set early [expr {[dict get $row early] + $latency}]
      set late [expr {[dict get $row late] + $latency}]
      set arrival [expr {[mid_arrival $row] + $latency}]
      set lead [expr {$middle - $arrival}]
      set spread [expr {$last - $arrival}]
      puts [format "  %-46s %7.1f %7.1f %8.1f %8.1f %9.1f" $pin $early $late $arrival $lead $spread]
      lappend lines [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" \
        $mode $corner $instance $master $clock_pin $early $late $arrival $first $middle $last $lead $spread]
      if {$least_lead eq "" || $lead < [lindex $least_lead 0]} {
        set least_lead [list $lead $pin $mode $corner]
      }
      if {$most_lead eq "" || $spread > [lindex $most_lead 0]} {
        set most_lead [list $spread $pin $mode $corner]
      }
    }
  }
}

# Table
set out $folder/macro_clock.tsv
set stream [open $out w]
puts $stream "# Clock arrival at each SRAM clock pin against the register clock pins, from the clock tables in $folder"
foreach note $latency_notes {
  puts $stream "# $note"
}
puts $stream "# arrival_ps and the register figures are mid arrivals, (early + late) / 2"
puts $stream "# lead_mean_ps and lead_latest_ps are the register mean and the latest register less the macro's arrival"
puts $stream [join {mode corner macro cell clock_pin early_ps late_ps arrival_ps reg_min_ps reg_mean_ps reg_max_ps lead_mean_ps lead_latest_ps} \t]
puts $stream [join $lines \n]
close $stream
set rows_due [expr {[dict size $expected] * [llength $modes] * [llength $corners]}]
puts "[llength $lines] of $rows_due rows written to $out"
if {[llength $lines] != $rows_due} {
  lappend failed "$out has [llength $lines] rows, not $rows_due"
}

foreach reason $failed {
  puts "error: $reason"
}
if {[llength $failed] || $least_lead eq ""} {
  puts "FAIL SRAM clock arrival: [llength $failed] errors, so the leads are incomplete"
  exit 1
}
if {[lindex $least_lead 0] < 0 || [lindex $most_lead 0] > $max_skew} {
  set verdict FAIL
} else {
  set verdict PASS
}
puts [format "%s SRAM clock arrival at least %.1f ps ahead of the register mean (%s, %s %s), at most %.1f ps ahead of the latest register (%s, %s %s, limit %.0f)" \
  $verdict {*}$least_lead {*}$most_lead $max_skew]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
