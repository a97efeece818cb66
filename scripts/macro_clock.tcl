# Clock arrival at each SRAM against the spread of register arrivals, each mode and corner

source flow/settings.tcl
source scripts/clock_tables.tcl
set folder [lindex $argv 0]
set max_skew 80.0

set internal [macro_latencies $macro_libs]
dict for {cell latency} $internal {
  if {$latency eq ""} {
    puts "note: $cell has no internal clock latency in its Liberty view, so its pins count as they are"
    dict set internal $cell 0.0
  }
}

# A macro should see its clock ahead of the register mean, for its input hold, and no further ahead of the
# latest register than the skew limit.
set failed {}
set least_lead {}
set most_lead {}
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
    puts [format "  %-36s %9s %12s %14s" pin arrival "ahead of mean" "behind latest"]
    set macros 0
    foreach row $rows {
      if {[dict get $row kind] ne "macro"} continue
      incr macros
      set arrival [expr {[mid_arrival $row] + [dict get $internal [dict get $row cell]]}]
      set lead [expr {$middle - $arrival}]
      set spread [expr {$last - $arrival}]
      puts [format "  %-36s %9.1f %12.1f %14.1f" [dict get $row pin] $arrival $lead $spread]
      if {$least_lead eq "" || $lead < [lindex $least_lead 0]} {
        set least_lead [list $lead [dict get $row pin] $mode $corner]
      }
      if {$most_lead eq "" || $spread > [lindex $most_lead 0]} {
        set most_lead [list $spread [dict get $row pin] $mode $corner]
      }
    }
    if {!$macros} {
      lappend failed "$file has no SRAM clock pin"
    }
  }
}

foreach reason $failed {
  puts "error: $reason"
}
if {[llength $failed] || [lindex $least_lead 0] < 0 || [lindex $most_lead 0] > $max_skew} {
  set verdict FAIL
} else {
  set verdict PASS
}
puts [format "%s SRAM clock arrival at least %.1f ps ahead of the register mean (%s, %s %s), at most %.1f ps ahead of the latest register (%s, %s %s, limit %.0f)" \
  $verdict {*}$least_lead {*}$most_lead $max_skew]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
