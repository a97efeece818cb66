# Reading the clock network tables of clock_network.tcl

set modes {func shift}

# Rows of one table as dicts (kind cell pin early late slew), with the notes in the header
proc read_clock_table {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set rows {}
  set notes {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^# note (.*)} $line -> note]} {
      lappend notes $note
      continue
    }
    if {[string match #* $line] || [string match "kind\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      error "$file: cannot read the line '$line'"
    }
    lassign $fields kind cell pin corner early late slew
    if {$early eq "-" && $kind ne "network"} {
      error "$file: no rising clock edge reaches $pin"
    }
    if {$early eq "-"} continue
    lappend rows [dict create kind $kind cell $cell pin $pin early $early late $late slew $slew]
  }
  close $stream
  if {![llength [lsearch -all -inline -index 1 $rows register]]} {
    error "$file has no register clock pin"
  }
  return [list $rows $notes]
}

# Mid arrival between early and late, as the port budgets count it
proc mid_arrival {row} {
  expr {([dict get $row early] + [dict get $row late]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Internal clock latency of each macro cell in ps, from the max_clock_tree_path arcs of its Liberty view, empty where it has none
proc macro_latencies {libs} {
  set found {}
  foreach lib $libs {
    set text [read [set stream [open $lib]]]
    close $stream
    if {![regexp {library\s*\(\s*"?([A-Za-z0-9_]+)} $text -> cell]} continue
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} $text -> cell
    set scale 1000.0
    if {[regexp {time_unit\s*:\s*"?1ps} $text]} {
      set scale 1.0
    }
    set latency {}
    foreach {match values} [regexp -all -inline {max_clock_tree_path.*?cell_rise[^\{]*\{[^\}]*values\s*\(([^)]*)\)} $text] {
      set numbers [regexp -all -inline {[0-9.]+} $values]
      set latency [expr {$scale * [tcl::mathfunc::max {*}$numbers]}]
    }
    dict set found $cell $latency
  }
  return $found
}

# Clock pins and timing arcs of each macro cell, read from its Liberty view:
# cell -> {file clock_pins timing_types {type count ...}}
proc macro_clock_views {libs} {
  set found {}
  foreach lib $libs {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)} $text -> cell]} {
      error "$lib: no cell group"
    }
    set starts [regexp -all -indices -inline {\n\s*(?:pin|bus)\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
    lappend starts [list [string length $text] [string length $text]]
    set clock_pins {}
    foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
      set group [string range $text [lindex $start 0] [expr {[lindex $next 0] - 1}]]
      regexp {(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)} $group -> pin
      if {[regexp {\n\s*clock\s*:\s*true\s*;} $group]} {
        lappend clock_pins $pin
      }
    }
    set timing_types {}
    foreach {match type} [regexp -all -inline {timing_type\s*:\s*"?([a-z_]+)} $text] {
      dict incr timing_types $type
    }
    dict set found $cell [dict create file $lib clock_pins $clock_pins timing_types $timing_types]
  }
  return $found
}
