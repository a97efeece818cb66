# Slew at every pin of the clock tree against the clock-path limit of the mode SDCs

source flow/settings.tcl
source scripts/clock_tables.tcl
set folder [lindex $argv 0]

# The limit as the SDCs set it (set_max_transition with -clock_path), in ps
set limit {}
foreach mode $modes {
  foreach file [concat constraints/$mode.sdc constraints/ports.sdc] {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> words] && [string match *-clock_path* $words]} {
        foreach word $words {
          if {[string is double -strict $word]} {
            set limit [expr {$limit eq "" ? $word : min($limit, $word)}]
          }
        }
      }
    }
    close $stream
  }
}

set failed {}
set worst {}
set over 0
foreach mode $modes {
  foreach corner $corners {
    set file $folder/clock_${mode}_$corner.tsv
    if {[catch {read_clock_table $file} table]} {
      lappend failed $table
      continue
    }
    foreach row [lindex $table 0] {
      set slew [dict get $row slew]
      if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew [dict get $row pin] $mode $corner]
      }
      if {$limit ne "" && $slew > $limit} {
        incr over
        puts [format "over: %s %s %s %.1f ps" $mode $corner [dict get $row pin] $slew]
      }
    }
  }
}

foreach reason $failed {
  puts "error: $reason"
}
if {[llength $failed] || $over} {
  set verdict FAIL
} else {
  set verdict PASS
}
if {$limit eq ""} {
  puts [format "%s clock slew: the mode SDCs set no clock-path limit; largest %.1f ps at %s (%s, %s)" $verdict {*}$worst]
} else {
  puts [format "%s clock slew %.1f ps at %s (%s, %s), limit %.1f ps, %d pins over" $verdict {*}$worst $limit $over]
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
