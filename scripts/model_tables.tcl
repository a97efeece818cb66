# Port tables of a written timing model against the timer of the same session (sourced by the
# views stage after the model is written; run in the layout tool's timer).
#
# The model writer leaves out paths that leave a cell through an arc from another of its outputs:
# the kit's full adders time SN from CON, and the writer's search does not follow that arc. An
# input whose worst path runs through it gets a setup or hold table that is too optimistic (the
# 900 MHz grade's spill_ready, 2.9 ps at the slow corner). So every setup and hold table is
# compared with the timer at every point of the table (the clock's and the port's slew at each
# pair of indices), under the session's constraints with the ports' delays at zero, as the writer
# computes them. A table that the timer finds more constraining by more than 0.05 ps at any
# point is replaced by the timer's figures. On some other ports the writer's setup figures fall
# below the timer's at the larger data slews only (up to 3.9 ps at the last index in the grade;
# the cause was not traced), and the same replacement covers them. The writer keeps the derates in its checks but
# leaves them out of the output arcs (the reader applies them to the model), so output arcs are
# compared at every point with the derates at 1. An optimistic output arc, a table without a
# timer figure or a timer figure without a table stops the stage: nothing here corrects those.
#
#   model_tables_check FILE   rewrites FILE where a table is corrected, returns the count

namespace eval model_tables {
  # Tolerances (ps). The writer's input tables equal the timer's to 0.01 ps where it saw the path;
  # its output arcs differ by up to 0.10 ps at some load indices (the grade's slow views). A path
  # that the writer leaves out costs a cell's delay, several ps.
  variable tolerance 0.05
  variable output_tolerance 0.25

  proc read_text {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
  }

  proc numbers {list} {
    return [lmap value [split [string map {" " "" "\"" "" "\\" "" "\n" ""} $list] ,] {expr {double($value)}}]
  }

  # Templates: name -> {variable_1 variable_2 index_1 index_2}
  proc templates {text} {
    set found {}
    foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
      set variables {}
      set indices {}
      foreach {all variable} [regexp -all -inline {variable_\d : (\w+);} $body] {
        lappend variables $variable
      }
      foreach {all values} [regexp -all -inline {index_\d\("([^"]*)"\);} $body] {
        lappend indices [numbers $values]
      }
      dict set found $name [list $variables $indices]
    }
    return $found
  }

  # Capacitance of each pin
  proc capacitances {text} {
    set found {}
    foreach {all pin value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : \w+;(?:\s*\w+ : [^;\n]*;)*?\s*capacitance : ([-\d.]+);} $text] {
      dict set found $pin $value
    }
    return $found
  }

  # Tables of the cell's pins: a list of {pin type related kind template first last} with the
  # character range of the values (first .. last) in the text
  proc tables {text} {
    set pins [regexp -all -indices -inline {pin\("([^"]+)"\) \{} $text]
    set found {}
    set count [expr {[llength $pins] / 2}]
    for {set n 0} {$n < $count} {incr n} {
      lassign [lindex $pins [expr {2 * $n}]] start
      lassign [lindex $pins [expr {2 * $n + 1}]] name_first name_last
      set pin [string range $text $name_first $name_last]
      set end [expr {$n + 1 < $count ? [lindex $pins [expr {2 * $n + 2}] 0] - 1 : [string length $text] - 1}]
      set groups [regexp -all -indices -inline {timing\(\) \{} [string range $text $start $end]]
      lappend groups [list [expr {$end - $start + 1}] 0]
      for {set g 0} {$g + 1 < [llength $groups]} {incr g} {
        set first [expr {$start + [lindex $groups $g 0]}]
        set last [expr {$start + [lindex $groups [expr {$g + 1}] 0] - 1}]
        set group [string range $text $first $last]
        if {![regexp {timing_type : (\w+);} $group -> type]} {
          error "timing model check: a timing group of pin $pin has no type"
        }
        set related ""
        regexp {related_pin : "([^"]+)";} $group -> related
        foreach {all kind template values} [regexp -all -indices -inline {(\w+)\((\w+)\) \{\s*values\(([^;]*)\);} $group] {
          lappend found [list $pin $type $related [string range $group {*}$kind] [string range $group {*}$template] \
            [expr {$first + [lindex $values 0]}] [expr {$first + [lindex $values 1]}]]
        }
      }
    }
    return $found
  }

  proc table_values {text table} {
    lassign $table pin type related kind template first last
    set rows [regexp -all -inline {"[^"]*"} [string range $text $first $last]]
    return [lmap row $rows {numbers $row}]
  }

  # The timer's margin of one input edge against the clock, as the writer defines it (ps):
  # setup, data delay less the clock's delay plus the check; hold, the clock's delay less the
  # data delay plus the check; the largest over the register and clock-gate ends.
  proc margin {port edge side} {
    set best ""
    foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[string first / [get_full_name [get_property $end endpoint]]] < 0} continue
      set data [$end data_arrival_time]
      set clock [$end target_clk_delay]
      set check [$end margin]
      set value [expr {($side eq "max" ? $data - $clock + $check : $clock - $data + $check) * 1e12}]
      if {$best eq "" || $value > $best} {
        set best $value
      }
    }
    return $best
  }

  proc format_number {value} {
    set text [format %.2f $value]
    regsub {\.?0+$} $text "" text
    if {$text in {"" "-"} || $text eq "-0"} {
      set text 0
    }
    return $text
  }
}

proc model_tables_check {file} {
  variable ::model_tables::tolerance
  variable ::model_tables::output_tolerance
  set text [model_tables::read_text $file]
  set templates [model_tables::templates $text]
  set tables [model_tables::tables $text]
  set capacitances [model_tables::capacitances $text]
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "timing model check: [llength $clocks] clocks, one expected"
  }
  set clock_ports [get_property [lindex $clocks 0] sources]
  set clock_name [get_full_name $clock_ports]
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ne $clock_name} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output"]

  # Constraint tables by port, edge and side; one clock index for all, one data index a port
  set checks {}
  set clock_index ""
  set data_index {}
  foreach table $tables {
    lassign $table pin type related kind template
    if {$type ni {setup_rising hold_rising}} continue
    if {$related ne $clock_name || $kind ni {rise_constraint fall_constraint}} {
      error "timing model check: pin $pin has a $type table $kind against $related"
    }
    lassign [dict get $templates $template] variables indices
    if {$variables ne {related_pin_transition constrained_pin_transition}} {
      error "timing model check: template $template of pin $pin has variables $variables"
    }
    if {$clock_index eq ""} {
      set clock_index [lindex $indices 0]
    } elseif {[lindex $indices 0] ne $clock_index} {
      error "timing model check: the tables differ in their clock slews"
    }
    if {[dict exists $data_index $pin] && [dict get $data_index $pin] ne [lindex $indices 1]} {
      error "timing model check: the tables of $pin differ in their data slews"
    }
    dict set data_index $pin [lindex $indices 1]
    dict set checks $pin,[string map {_constraint ""} $kind],[expr {$type eq "setup_rising" ? "max" : "min"}] \
      [list $table [model_tables::table_values $text $table]]
  }
  set width [llength [lindex [dict values $data_index] 0]]
  dict for {pin index} $data_index {
    if {[llength $index] != $width} {
      error "timing model check: the tables of $pin have [llength $index] data slews, not $width"
    }
  }

  # The timer at every pair of indices
  set_input_delay 0 -clock [lindex $clocks 0] $inputs
  set failures {}
  set figures {}
  set worse {}
  for {set row 0} {$row < [llength $clock_index]} {incr row} {
    set_input_transition [lindex $clock_index $row] $clock_ports
    for {set column 0} {$column < $width} {incr column} {
      dict for {pin index} $data_index {
        set_input_transition [lindex $index $column] [get_ports $pin]
      }
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach side {max min} {
            set timer [model_tables::margin $port $edge $side]
            set key $name,$edge,$side
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            if {![dict exists $checks $key]} {
              if {$timer ne ""} {
                lappend failures "$name $edge $check: the timer finds a path, the model has no table"
              }
              continue
            }
            if {$timer eq ""} {
              lappend failures "$name $edge $check: a table, but the timer finds no path"
              continue
            }
            dict lappend figures $key [model_tables::format_number $timer]
            set model [lindex [dict get $checks $key] 1 $row $column]
            if {$timer - $model > $tolerance && (![dict exists $worse $key] || $timer - $model > [dict get $worse $key])} {
              dict set worse $key [expr {$timer - $model}]
            }
          }
        }
      }
    }
  }
  if {[llength $failures]} {
    error "timing model check: [join [lsort -unique $failures] {; }]"
  }

  # Tables that the timer finds more constraining, replaced by its figures
  set replaced {}
  dict for {key most} $worse {
    lassign [dict get $checks $key] table values
    set flat [dict get $figures $key]
    set rows {}
    for {set row 0} {$row < [llength $clock_index]} {incr row} {
      lappend rows "\"[join [lrange $flat [expr {$row * $width}] [expr {$row * $width + $width - 1}]] ,]\""
    }
    lappend replaced [list [lindex $table 5] [lindex $table 6] [join $rows ",\\\n "]]
    lassign [split $key ,] name edge side
    puts [format "Timing model: %s %s %s table replaced by the timer's, which is up to %.2f ps more constraining" \
      $name $edge [expr {$side eq "max" ? "setup" : "hold"}] $most]
  }

  # Output arcs at every pair of indices, derates at 1
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach cell [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_128x64}] {
    set_timing_derate -cell_delay -early 1.0 $cell
    set_timing_derate -cell_delay -late 1.0 $cell
  }
  set input_points [expr {[llength $clock_index] * $width}]
  set arcs {}
  foreach table $tables {
    lassign $table pin type related kind template
    if {$type ne "rising_edge" || $kind ni {cell_rise cell_fall}} continue
    if {$related ne $clock_name} {
      error "timing model check: pin $pin has an arc from $related"
    }
    lassign [dict get $templates $template] variables indices
    if {$variables ne {input_net_transition total_output_net_capacitance}} {
      error "timing model check: template $template of pin $pin has variables $variables"
    }
    if {abs([lindex $indices 1 0] - [dict get $capacitances $pin]) > 0.0005} {
      error "timing model check: the first load of $pin's arcs is not the pin's own capacitance"
    }
    dict lappend arcs $pin,[string map {cell_ ""} $kind] [list [lindex $indices 1] [model_tables::table_values $text $table] [lindex $indices 0]]
  }
  set compared 0
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      if {![dict exists $arcs $name,$edge] && [llength [find_timing_paths -to $port -${edge}_to $port -path_delay max]]} {
        lappend failures "$name $edge: the timer finds a path, the model has no arc"
      }
    }
  }
  # The arc with the larger delay stands for the latest path, the other for the earliest; a single
  # arc for both. Sweeps go by edge, side, number of loads and clock slews, since the writer may give
  # an arc clock slews of its own, and each output is swept at its own loads.
  set sweeps {}
  dict for {key groups} $arcs {
    lassign [split $key ,] name edge
    set groups [lsort -decreasing -command {apply {{a b} {
      expr {[lindex $a 1 0 0] < [lindex $b 1 0 0] ? -1 : [lindex $a 1 0 0] > [lindex $b 1 0 0] ? 1 : 0}}}} $groups]
    if {[llength $groups] > 2} {
      error "timing model check: $name has [llength $groups] $edge arcs"
    }
    foreach side {max min} group [list [lindex $groups 0] [lindex $groups end]] {
      lassign $group loads values slews
      dict lappend sweeps $edge,$side,[llength $loads],$slews [list $name $loads $values]
    }
  }
  dict for {sweep members} $sweeps {
    lassign [split $sweep ,] edge side columns clock_index
    for {set row 0} {$row < [llength $clock_index]} {incr row} {
      set_input_transition [lindex $clock_index $row] $clock_ports
      for {set column 0} {$column < $columns} {incr column} {
        set_load 0 $outputs
        foreach member $members {
          lassign $member name loads
          set_load [expr {max(0.0, [lindex $loads $column] - [dict get $capacitances $name])}] [get_ports $name]
        }
        foreach member $members {
          lassign $member name loads values
          set arrival ""
          foreach end [find_timing_paths -to [get_ports $name] -${edge}_to [get_ports $name] -path_delay $side \
                         -group_path_count 1 -endpoint_path_count 1] {
            set value [expr {[$end data_arrival_time] * 1e12}]
            if {$arrival eq "" || ($side eq "max" ? $value > $arrival : $value < $arrival)} {
              set arrival $value
            }
          }
          if {$arrival eq ""} {
            lappend failures "$name $edge: an arc, but the timer finds no path"
            continue
          }
          set model [lindex $values $row $column]
          incr compared
          if {($side eq "max" ? $arrival - $model : $model - $arrival) > $output_tolerance} {
            lappend failures [format "%s %s %s at indices %d,%d: model %.2f ps, timer %.2f" $name $edge \
              [expr {$side eq "max" ? "latest" : "earliest"}] $row $column $model $arrival]
          }
        }
      }
    }
  }
  if {[llength $failures]} {
    error "timing model check: [join [lsort -unique $failures] {; }]"
  }

  foreach range [lsort -integer -decreasing -index 0 $replaced] {
    lassign $range first last values
    set text [string replace $text $first $last $values]
  }
  if {[llength $replaced]} {
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
  }
  puts "Timing model: [dict size $checks] input tables at $input_points points and\
    $compared output points compared with the timer, [llength $replaced] tables replaced"
  return [llength $replaced]
}
