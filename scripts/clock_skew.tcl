# Clock skew and insertion delay over every register and SRAM clock pin, each mode and corner

source flow/settings.tcl
source scripts/clock_tables.tcl
set folder [lindex $argv 0]
set max_skew 80.0
set max_insertion 350.0

# Macro latency from the Liberty views
set internal [macro_latencies $macro_libs]
dict for {cell latency} $internal {
  if {$latency eq ""} {
    puts "note: $cell has no internal clock latency in its Liberty view, so its pins count as they are"
    dict set internal $cell 0.0
  } else {
    puts "note: $cell adds an internal clock latency of $latency ps"
  }
}

puts [format "%-6s %-5s %8s %9s %9s %9s %7s %9s %9s %8s %10s" mode corner registers "reg min" "reg mean" "reg max" macros "mac min" "mac max" skew insertion]
set worst_skew 0.0
set worst_insertion 0.0
set failed {}
set mode_notes {}
foreach mode $modes {
  foreach corner $corners {
    set file $folder/clock_${mode}_$corner.tsv
    if {[catch {read_clock_table $file} table]} {
      lappend failed $table
      continue
    }
    lassign $table rows notes
    foreach note $notes {
      dict set mode_notes "$mode: $note" 1
    }
    set registers {}
    set macros {}
    foreach row $rows {
      switch [dict get $row kind] {
        register {
          lappend registers [mid_arrival $row]
        }
        macro {
          lappend macros [expr {[mid_arrival $row] + [dict get $internal [dict get $row cell]]}]
        }
      }
    }
    if {![llength $macros]} {
      lappend failed "$file has no SRAM clock pin"
      continue
    }
    set all [concat $registers $macros]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set insertion [tcl::mathfunc::max {*}$all]
    puts [format "%-6s %-5s %8d %9.1f %9.1f %9.1f %7d %9.1f %9.1f %8.1f %10.1f" $mode $corner [llength $registers] \
      [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers] \
      [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] $skew $insertion]
    set worst_skew [expr {max($worst_skew, $skew)}]
    set worst_insertion [expr {max($worst_insertion, $insertion)}]
  }
}
puts "Arrivals are midway between the early and late arrival (ps), as the port budgets count them."
foreach note [dict keys $mode_notes] {
  puts "note: $note"
}

foreach reason $failed {
  puts "error: $reason"
}
if {[llength $failed] || $worst_skew > $max_skew || $worst_insertion > $max_insertion} {
  set verdict FAIL
} else {
  set verdict PASS
}
puts [format "%s clock skew %.1f ps (limit %.0f), insertion delay %.1f ps (limit %.0f), worst over the modes and corners" \
  $verdict $worst_skew $max_skew $worst_insertion $max_insertion]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
