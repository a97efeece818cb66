# The hand-off model of one corner: the views stage's model with each input's setup and hold
# tables raised where the model, under the hand-off constraints, gives a port more slack than the
# netlist does (run in tclsh).
#
# The model writer times an input from an ideal ramp at the port and the model stands for the
# port's wire by its pin capacitance, so the reader drives a lumped load. Under the edge's driving
# cell the netlist sees the driver load the wire's resistance and capacitance instead, which moves
# both the driver's delay and the slews at the port and at the clock pin. Where the wire from a pin
# to its first cell is long, the model comes out optimistic: 3.3 ps of hold slack at the fast corner
# on the 16-bin ECO's refill_data[203], whose wire loads the port with 13.4 fF. The views stage's
# table check cannot see this, since it times the tables from the same ideal ramps.
#
# So each input port's worst slack for rising and falling data, setup and hold, is taken from the
# netlist and from this model in both modes under the hand-off constraints, and where the model's
# slack is the larger in either mode, the whole table is raised by the largest difference (rounded
# up to 0.01 ps). Tables are only raised: a model more pessimistic than the netlist is kept as it
# is. The raise holds for the driving cell of the hand-off constraints; another driver sees the
# wire differently.
#
#   tclsh scripts/model_port_wire.tcl MODEL OUT REPORT NETLIST_FIGURES... -- MODEL_FIGURES...
#
# MODEL is the views stage's model, OUT the hand-off model, REPORT a table of the raised tables;
# the figures are the files that scripts/handoff_readback.tcl writes with PORTS_OUT, one a mode in
# the same order on both sides.

source [file join [file dirname [info script]] model_tables.tcl]

proc fail {message} {
  puts "Model port correction: FAIL, $message"
  exit 1
}

proc read_port_figures {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  if {![string match "# * view, * mode, * corner: input port*" [lindex $lines 0]]} {
    fail "$file does not start with its header"
  }
  set figures {}
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      fail "$file holds a line that is no figure: '$line'"
    }
    lassign $fields port edge check slack
    if {$edge ni {rise fall} || $check ni {setup hold}
        || !([string is double -strict $slack] || $slack in {constant none})} {
      fail "$file holds a line that is no figure: '$line'"
    }
    dict set figures $port,$edge,$check $slack
  }
  if {![dict size $figures]} {
    fail "$file holds no figure"
  }
  return $figures
}

set separator [lsearch -exact $argv --]
if {[llength $argv] < 6 || $separator < 4} {
  fail "usage: model_port_wire.tcl MODEL OUT REPORT NETLIST_FIGURES... -- MODEL_FIGURES..."
}
lassign $argv model out report
set netlist_files [lrange $argv 3 [expr {$separator - 1}]]
set model_files [lrange $argv [expr {$separator + 1}] end]
if {[llength $netlist_files] != [llength $model_files]} {
  fail "[llength $netlist_files] netlist and [llength $model_files] model figure files"
}

set text [model_tables::read_text $model]
set tables [model_tables::tables $text]

# The largest optimism of each table over the modes; each setup and hold table needs a figure of
# both views in at least one mode
set raise {}
set timed {}
foreach netlist_file $netlist_files model_file $model_files {
  set netlist [read_port_figures $netlist_file]
  set modelled [read_port_figures $model_file]
  if {[lsort [dict keys $netlist]] ne [lsort [dict keys $modelled]]} {
    fail "$netlist_file and $model_file name different ports"
  }
  dict for {key slack} $netlist {
    set other [dict get $modelled $key]
    if {[string is double -strict $slack] && [string is double -strict $other]} {
      dict set timed $key 1
      set difference [expr {$other - $slack}]
      if {![dict exists $raise $key] || $difference > [dict get $raise $key]} {
        dict set raise $key $difference
      }
    } elseif {$slack ne $other && "constant" in [list $slack $other]} {
      fail "$key is constant in one view only ($netlist_file: $slack, $model_file: $other)"
    }
  }
}

set changes {}
set count 0
set largest 0.0
foreach table $tables {
  lassign $table pin type related kind template first last
  if {$type ni {setup_rising hold_rising}} continue
  set edge [expr {$kind eq "rise_constraint" ? "rise" : "fall"}]
  set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
  set key $pin,$edge,$check
  if {![dict exists $timed $key]} {
    fail "no mode times $pin's $edge $check in both views"
  }
  set difference [dict get $raise $key]
  if {$difference <= 0} continue
  set step [expr {ceil($difference * 100.0 - 1e-6) / 100.0}]
  set rows [lmap row [model_tables::table_values $text $table] {
    format {"%s"} [join [lmap value $row {model_tables::format_number [expr {$value + $step}]}] ,]
  }]
  lappend changes [list $first $last [join $rows ",\\\n "]]
  lappend lines [format "%s\t%s\t%s\t%.2f" $pin $edge $check $step]
  incr count
  set largest [expr {max($largest, $step)}]
}

foreach change [lsort -integer -decreasing -index 0 $changes] {
  lassign $change first last values
  set text [string replace $text $first $last $values]
}
set stream [open $out w]
puts -nonewline $stream $text
close $stream
set stream [open $report w]
puts $stream "# Tables of [file tail $model] raised for the port's wire: port, data edge, check, raise (ps)"
if {$count} {
  puts $stream [join $lines \n]
}
close $stream
puts [format "Model port correction: %d of %d setup and hold tables raised, by up to %.2f ps, in %s" \
  $count [dict size $timed] $largest $out]
