# The ECO stage's clock check before routing, on the placed netlist and on a copy with a late leaf

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts "usage: tclsh tests/eco_clock/clock_before_routing.tcl ECO_TILE \[DELAY_BUFFERS\]"
  exit 2
}
set tile [lindex $argv 0]
set delay_buffers [expr {[llength $argv] == 2 ? [lindex $argv 1] : 8}]
set ::env(TILE) $tile
source flow/settings.tcl
if {![info exists start_dir]} {
  puts "FAIL eco clock check: $tile is not an ECO tile"
  exit 1
}
set placed $results/$design.placed.v
if {![file exists $placed]} {
  puts "FAIL eco clock check: $placed is missing (make TILE=$tile final)"
  exit 1
}

proc file_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# The stage's own block, read from the stage each time, so that the test runs what the stage runs
set stage [file_text eco/vertex_count.tcl]
set first [string first "# Clock before routing" $stage]
set last [string first "# Setup, hold and slew" $stage]
if {$first < 0 || $last < $first} {
  puts "FAIL eco clock check: the clock block of eco/vertex_count.tcl was not found"
  exit 1
}
set clock_block [string range $stage $first [expr {$last - 1}]]

# A chain of buffers ahead of the apply leaf, whose registers then clock late
proc write_late_leaf {source target count} {
  set text [file_text $source]
  set leaf {eco_vc_clkbuf_apply \(\.A\(([^)]+)\)}
  if {![regexp $leaf $text -> parent]} {
    error "$source has no leaf buffer eco_vc_clkbuf_apply"
  }
  set wires ""
  set cells ""
  set previous $parent
  for {set index 0} {$index < $count} {incr index} {
    set net eco_vc_clock_delay_$index
    append wires " wire $net;\n"
    append cells " BUFx2_ASAP7_75t_R eco_vc_clock_delay_buffer_$index (.A($previous),\n    .Y($net));\n"
    set previous $net
  }
  regsub $leaf $text "eco_vc_clkbuf_apply (.A($previous)" text
  if {[regsub { wire eco_vc_clk_apply;\n} $text "&$wires" text] != 1 || [regsub {\nendmodule} $text "\n${cells}endmodule" text] != 1} {
    error "$source is not a single flat module with the wire eco_vc_clk_apply"
  }
  set stream [open $target w]
  puts -nonewline $stream $text
  close $stream
  return $parent
}

# One run of the block in a fresh interpreter, with the stage's variables
proc run_block {folder} {
  set child [interp create]
  foreach name {design corners start_dir} {
    $child eval [list set $name [set ::$name]]
  }
  $child eval [list set results $folder]
  set stopped [catch {$child eval $::clock_block} message]
  set report [expr {[$child eval {info exists report}] ? [$child eval {set report}] : ""}]
  interp delete $child
  return [list $stopped $message $report]
}

set scratch build/eco_clock/$tile
file delete -force $scratch
file mkdir $scratch/placed $scratch/late_leaf
file copy $placed $scratch/placed/$design.placed.v
set parent [write_late_leaf $placed $scratch/late_leaf/$design.placed.v $delay_buffers]
puts "eco clock check: $delay_buffers buffers between $parent and eco_vc_clkbuf_apply in the late-leaf copy"

set failures {}
foreach {case expected} {placed pass late_leaf stop} {
  lassign [run_block $scratch/$case] stopped message report
  set folder $scratch/$case/reports/clock_placed
  foreach mode {func shift} {
    foreach corner $corners {
      set log $folder/clock_${mode}_$corner.log
      if {![file exists $log] || ![regexp {Clock network: \d+ pins} [file_text $log]]} {
        lappend failures "$case: the $mode $corner session wrote no clock table"
      }
    }
  }
  set verdict [lsearch -inline -regexp [split $report \n] {^(PASS|FAIL) clock skew}]
  puts "$case: [expr {$stopped ? "stage stopped ($message)" : "stage went on"}]"
  puts "  $verdict"
  if {$expected eq "pass" && ($stopped || ![string match PASS* $verdict])} {
    lappend failures "$case: the check did not pass on the released placed netlist"
  }
  if {$expected eq "stop"} {
    if {!$stopped || ![string match FAIL* $verdict]} {
      lappend failures "$case: the stage did not stop on its limits"
    }
    if {[regexp -line {^error: .*} $report reason]} {
      lappend failures "$case: the check stopped on a missing table, not on its limits ($reason)"
    }
    set table $folder/clock_func_slow.tsv
    if {![file exists $table] || ![string match *eco_vc_clock_delay_buffer_0/A* [file_text $table]]} {
      lappend failures "$case: the delay buffers are not on the clock network"
    }
  }
}

foreach failure $failures {
  puts "error: $failure"
}
if {[llength $failures]} {
  puts "FAIL eco clock check on $tile"
  exit 1
}
puts "PASS eco clock check on $tile: passes on the placed netlist, stops on the late leaf"
