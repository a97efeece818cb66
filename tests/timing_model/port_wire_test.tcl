# The model port correction on a bad model (tclsh): a hold table of the views stage's fast model
# lowered by 3 ps, which gives the port 3 ps more slack, must be raised by the slack that the
# lowered model then gives beyond the netlist (the unchanged model's excess plus 3 ps, or nothing
# if that is not positive), within the 0.01 ps rounding. Prints PASS or FAIL and exits 0 or 1.
#
# Environment: BACKEND (the tile's back-end folder), GATE_LIBERTY, TEST_DIR; the tile's views and
# hand-off models must be built.

source scripts/model_tables.tcl

proc finish {verdict message} {
  puts "$verdict model port correction on a bad model: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set backend $::env(BACKEND)
set test_dir $::env(TEST_DIR)
set design pinto_gas
set corner fast
set port refill_valid
file mkdir $test_dir

proc raise_of {report port edge check} {
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    lassign [split $line \t] name line_edge line_check value
    if {$name eq $port && $line_edge eq $edge && $line_check eq $check} {
      return $value
    }
  }
  return 0
}

# The bad copy: the port's hold table for rising data lowered by 3 ps
set model $backend/model/${design}_$corner.lib
set text [model_tables::read_text $model]
set tables [model_tables::tables $text]
set chosen ""
foreach table $tables {
  lassign $table pin type related kind
  if {$pin eq $port && $type eq "hold_rising" && $kind eq "rise_constraint"} {
    set chosen $table
  }
}
if {$chosen eq ""} {
  finish FAIL "$model has no hold table for $port"
}
set rows [lmap row [model_tables::table_values $text $chosen] {
  format {"%s"} [join [lmap value $row {model_tables::format_number [expr {$value - 3.0}]}] ,]
}]
set copy $test_dir/${design}_$corner.lib
set stream [open $copy w]
puts -nonewline $stream [string replace $text [lindex $chosen 5] [lindex $chosen 6] [join $rows ",\\\n "]]
close $stream

# The copy's port figures in both modes, and the correction with the netlist's figures
set netlist_files {}
set model_files {}
foreach mode {func shift} {
  set figures $test_dir/model_${mode}_$corner.tsv
  if {[catch {exec env VIEW=model MODE=$mode CORNER=$corner HANDOFF=$backend/handoff WORK=$test_dir \
      GATE_LIBERTY=$::env(GATE_LIBERTY) MODEL=$copy OUT=$test_dir/groups_$mode.tsv PORTS_OUT=$figures \
      sta -no_splash -exit scripts/handoff_readback.tcl > $test_dir/model_$mode.log 2>@1} message]} {
    finish FAIL "the model session of $mode stopped: $message"
  }
  lappend netlist_files $backend/port_figures/netlist_${mode}_$corner.tsv
  lappend model_files $figures
}
set report $test_dir/model_port_wire_$corner.tsv
if {[catch {exec tclsh scripts/model_port_wire.tcl $copy $test_dir/corrected.lib $report \
    {*}$netlist_files -- {*}$model_files} message]} {
  finish FAIL "the correction stopped: $message"
}

# The unchanged model's largest excess of slack over the netlist at that table, over the modes
proc slack_of {file port} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    lassign [split $line \t] name edge check slack
    if {$name eq $port && $edge eq "rise" && $check eq "hold"} {
      return $slack
    }
  }
  finish FAIL "$file has no rise hold figure of $port"
}
set excess ""
foreach mode {func shift} netlist_file $netlist_files {
  set difference [expr {[slack_of $backend/port_figures/model_${mode}_$corner.tsv $port] - [slack_of $netlist_file $port]}]
  if {$excess eq "" || $difference > $excess} {
    set excess $difference
  }
}
set expected [expr {max(0.0, $excess + 3.0)}]
set bad [raise_of $report $port rise hold]
if {abs($bad - $expected) > 0.015} {
  finish FAIL "$port's rise hold table was raised by $bad ps, where the unchanged model gives [format %.2f $excess] ps more slack than the netlist and the lowered one [format %.2f $expected] ps"
}
finish PASS "$port's rise hold table lowered by 3 ps was raised by $bad ps; the unchanged model gives [format %.2f $excess] ps more slack than the netlist there"
