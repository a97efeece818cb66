# The views stage's model check on a bad model (a session of the layout tool, as the views stage):
#   CASE=input   a setup table of the views stage's model lowered by 1 ps must be replaced by the
#                timer's figures, which equal the model's before the change within the check's
#                tolerance (the writer's figures may sit that far below the timer's)
#   CASE=output  an output arc's latest delays lowered by 1 ps must stop the check
# TEST_DIR is the folder for the changed copy; MODEL, if set, names the model in place of the
# views stage's. Prints PASS or FAIL and exits 0 or 1.

source flow/settings.tcl
set case $::env(CASE)
set test_dir $::env(TEST_DIR)
set corner slow
foreach lib [concat $corner_libs($corner) $repair_libs($corner)] {
  read_liberty $lib
}
read_db $results/12_final.odb
read_spef $results/$design.$corner.spef
set ::clock_tree_built 1
read_sdc $build_dir/be/views_sdc/func.sdc
set_propagated_clock [all_clocks]
source scripts/model_tables.tcl

set model $build_dir/be/model/${design}_$corner.lib
if {[info exists ::env(MODEL)]} {
  set model $::env(MODEL)
}
set copy $test_dir/${design}_$corner.lib
file mkdir $test_dir
set text [model_tables::read_text $model]
set tables [model_tables::tables $text]

proc lowered {text table} {
  set rows [lmap row [model_tables::table_values $text $table] {
    format {"%s"} [join [lmap value $row {model_tables::format_number [expr {$value - 1.0}]}] ,]
  }]
  return [string replace $text [lindex $table 5] [lindex $table 6] [join $rows ",\\\n "]]
}

proc finish {verdict message} {
  puts "$verdict timing model check on a bad model ($::case): $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

switch $case {
  input {
    set chosen [lsearch -inline -index 1 $tables setup_rising]
    lassign $chosen pin type related kind
    set stream [open $copy w]
    puts -nonewline $stream [lowered $text $chosen]
    close $stream
    if {[catch {model_tables_check $copy} replaced]} {
      finish FAIL "the check stopped: $replaced"
    }
    set after [model_tables::read_text $copy]
    set found [lsearch -inline -all -index 0 [model_tables::tables $after] $pin]
    set table [lsearch -inline -index 3 [lsearch -inline -all -index 1 $found setup_rising] $kind]
    set largest 0.0
    foreach row [model_tables::table_values $after $table] before [model_tables::table_values $text $chosen] {
      foreach value $row old $before {
        set largest [expr {max($largest, abs($value - $old))}]
      }
    }
    if {$replaced != 1 || $largest > $model_tables::tolerance} {
      finish FAIL "$replaced tables replaced; $pin $kind differs from the unchanged model by up to $largest ps"
    }
    finish PASS "$pin $kind lowered by 1 ps was replaced, and equals the unchanged model within [format %.2f $largest] ps"
  }
  output {
    set arcs [lsearch -inline -all -index 1 $tables rising_edge]
    set chosen [lsearch -inline -index 3 $arcs cell_rise]
    set pin [lindex $chosen 0]
    set both [lsearch -inline -all -index 3 [lsearch -inline -all -index 0 $arcs $pin] cell_rise]
    set latest [lindex [lsort -real -decreasing -index 1 [lmap table $both {
      list $table [lindex [model_tables::table_values $text $table] 0 0]}]] 0 0]
    set stream [open $copy w]
    puts -nonewline $stream [lowered $text $latest]
    close $stream
    if {![catch {model_tables_check $copy} message]} {
      finish FAIL "the check passed a model whose $pin rise arc is 1 ps early"
    }
    if {![string match "timing model check:*" $message] || [string first "$pin rise latest" $message] < 0} {
      finish FAIL "the check stopped for another reason: $message"
    }
    finish PASS "the check stopped on $pin's rise arc lowered by 1 ps"
  }
  default {
    finish FAIL "CASE must be input or output"
  }
}
