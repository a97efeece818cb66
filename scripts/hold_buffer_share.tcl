# Share of the standard-cell area taken by hold buffers in the final layout, and the paths they repair (run in openroad)

source flow/settings.tcl
set folder [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : ""}]
if {$folder eq "" || ![file isdirectory $folder]} {
  puts "FAIL hold buffers: no folder '$folder' for the class table (CHECKS)"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[catch {read_def $::env(DEF)} message]} {
  puts "FAIL hold buffers: cannot read the DEF '$::env(DEF)' ($message)"
  exit 1
}
set limit 10.0

# A hold buffer is a delay cell (HB*), which only hold repair may use since the flow bars every *xp* cell
# elsewhere, or a buffer that hold repair named hold<number>.
set cell_area 0.0
set hold_area 0.0
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match HB* $name] || ([regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* $name])} {
    set hold_area [expr {$hold_area + $area}]
    lappend hold_buffers $inst $area
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold buffers: $::env(DEF) has no standard cells"
  exit 1
}

# Cell roles
proc role {master} {
  set name [$master getName]
  if {![info exists ::roles($name)]} {
    if {[$master isBlock]} {
      set ::roles($name) macro
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $name]} {
      set ::roles($name) register
    } elseif {[string match TIE* $name]} {
      set ::roles($name) tie
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set ::roles($name) buffer
    } else {
      set ::roles($name) logic
    }
  }
  return $::roles($name)
}

proc signal_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm is${direction}Signal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# One step back from a net: the starts on it as {kind name}, and the nets behind its driver with
# the levels they add (buffers, inverters and delay cells add none, other logic one)
proc back_step {net} {
  set key [$net getId]
  if {![info exists ::back_steps($key)]} {
    set found {}
    set onward {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set role [role [$inst getMaster]]
      switch $role {
        macro - register - tie {
          lappend found [list [string map {macro sram} $role] [$inst getName]]
        }
        default {
          foreach input [signal_nets $inst Input] {
            lappend onward $input [expr {$role eq "logic"}]
          }
        }
      }
    }
    set ::back_steps($key) [list $found $onward]
  }
  return $::back_steps($key)
}

# One step forward: output ports, SRAM inputs, scan inputs and other register pins
proc forward_step {net} {
  set key [$net getId]
  if {![info exists ::forward_steps($key)]} {
    set found {}
    set onward {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list output [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set role [role [$inst getMaster]]
      switch $role {
        macro {
          lappend found [list sram [$inst getName]]
        }
        register {
          set kind [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
          lappend found [list $kind [$inst getName]]
        }
        tie {}
        default {
          foreach output [signal_nets $inst Output] {
            lappend onward $output [expr {$role eq "logic"}]
          }
        }
      }
    }
    set ::forward_steps($key) [list $found $onward]
  }
  return $::forward_steps($key)
}

# Walk one more logic level from a net, in the state {step seen frontier levels}
proc walk {state_name} {
  upvar $state_name state
  dict with state {
    set items {}
    set next {}
    set queue $frontier
    while {[llength $queue]} {
      set queue [lassign $queue net]
      lassign [$step $net] found onward
      lappend items {*}$found
      foreach {other cost} $onward {
        set id [$other getId]
        if {[dict exists $seen $id]} continue
        if {$cost} {
          lappend next $other
        } else {
          dict set seen $id 1
          lappend queue $other
        }
      }
    }
    set frontier {}
    foreach net $next {
      if {![dict exists $seen [$net getId]]} {
        dict set seen [$net getId] 1
        lappend frontier $net
      }
    }
    lappend levels $items
  }
}

proc level {state_name depth} {
  upvar $state_name state
  while {[llength [dict get $state levels]] <= $depth} {
    walk state
  }
  return [lindex [dict get $state levels] $depth]
}

proc path_class {start end} {
  if {$start eq "port"} {
    return "input ports"
  }
  switch $start,$end {
    sram,register - sram,scan { return "SRAM outputs to registers" }
    register,sram { return "registers to SRAM inputs" }
    register,scan { return "scan shift" }
    register,register { return "register to register" }
  }
  set names {sram "SRAM output" register register tie "tie cell" output "output port" scan "scan input"}
  set from [dict get $names $start]
  set to [expr {$end eq "sram" ? "SRAM input" : [dict get $names $end]}]
  return "other: $from to $to"
}

# Classes of the shortest paths through a buffer, in logic levels. Every enabled register feeds its
# output back through a mux into its own D. That loop is short, but one clock pin launches and
# captures it, so it counts only for a buffer that lies on no other path.
proc buffer_classes {input output max_levels} {
  set back [dict create step back_step seen [dict create [$input getId] 1] frontier [list $input] levels {}]
  set ahead [dict create step forward_step seen [dict create [$output getId] 1] frontier [list $output] levels {}]
  set loop_levels {}
  for {set total 0} {$total <= $max_levels} {incr total} {
    set classes {}
    for {set depth 0} {$depth <= $total} {incr depth} {
      set starts [level back $depth]
      if {![llength $starts]} continue
      set ends [level ahead [expr {$total - $depth}]]
      foreach start $starts {
        foreach end $ends {
          if {[lindex $start 0] eq "register" && [lindex $end 0] in {register scan}
              && [lindex $start 1] eq [lindex $end 1]} {
            if {$loop_levels eq ""} {
              set loop_levels $total
            }
            continue
          }
          lappend classes [path_class [lindex $start 0] [lindex $end 0]]
        }
      }
    }
    if {[llength $classes]} {
      return [list $total [lsort -unique $classes]]
    }
    if {![llength [dict get $back frontier]] && ![llength [dict get $ahead frontier]]
        && [llength [dict get $back levels]] > $total && [llength [dict get $ahead levels]] > $total} {
      break
    }
  }
  if {$loop_levels ne ""} {
    return [list $loop_levels {{register to register}}]
  }
  return {}
}

# Each hold buffer takes the class of the shortest path through it, since that is the path hold
# repair padded. Where several shortest paths differ in class, the buffer is shared equally among them.
set max_levels 40
set named {"input ports" "SRAM outputs to registers" "registers to SRAM inputs" "scan shift" "register to register"}
set cells {}
set areas {}
foreach class $named {
  dict set cells $class 0.0
  dict set areas $class 0.0
}
set unplaced {}
set unplaced_area 0.0
set shared 0
set through_logic 0
foreach {inst area} $hold_buffers {
  set inputs [signal_nets $inst Input]
  set outputs [signal_nets $inst Output]
  set found {}
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set found [buffer_classes [lindex $inputs 0] [lindex $outputs 0] $max_levels]
  }
  if {![llength $found]} {
    lappend unplaced [$inst getName]
    set unplaced_area [expr {$unplaced_area + $area}]
    continue
  }
  lassign $found levels classes
  if {$levels > 0} {
    incr through_logic
  }
  if {[llength $classes] > 1} {
    incr shared
  }
  set weight [expr {1.0 / [llength $classes]}]
  foreach class $classes {
    dict set cells $class [expr {([dict exists $cells $class] ? [dict get $cells $class] : 0.0) + $weight}]
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $weight * $area}]
  }
}

# Class table
set others [lsort [lsearch -all -inline -glob [dict keys $cells] other*]]
if {![llength $others]} {
  dict set cells other 0.0
  dict set areas other 0.0
  set others other
}
dict set cells unclassified [llength $unplaced]
dict set areas unclassified $unplaced_area
lappend others unclassified
set out $folder/hold_buffer_classes.tsv
set stream [open $out w]
puts $stream "# Hold buffers of $::env(DEF) by the path they repair"
puts $stream "# class of the shortest path through each buffer in logic levels (buffers, inverters and delay cells count none, a register's loop into itself only where the buffer lies on no other path), shared equally among classes that tie"
puts $stream "class\tcells\tarea_um2\tshare_pct"
puts [format "%-42s %8s %9s %7s" class cells "area um2" share]
foreach class [concat $named $others] {
  set share [expr {$hold_area > 0 ? 100.0 * [dict get $areas $class] / $hold_area : 0.0}]
  puts $stream [format "%s\t%.1f\t%.2f\t%.1f" $class [dict get $cells $class] [dict get $areas $class] $share]
  puts [format "%-42s %8.1f %9.2f %6.1f%%" $class [dict get $cells $class] [dict get $areas $class] $share]
}
close $stream
set hold_cells [expr {[llength $hold_buffers] / 2}]
puts "$hold_cells hold buffers: $through_logic lie on shortest paths through logic, $shared are shared among classes"
puts "Class table written to $out"

foreach name [lrange $unplaced 0 19] {
  puts "error: hold buffer $name lies on no path from a start to an end within $max_levels logic levels"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit && ![llength $unplaced] ? "PASS" : "FAIL"}]
set unclassified [expr {[llength $unplaced] ? ", [llength $unplaced] with no class" : ""}]
puts [format "%s hold buffers %.2f%% of the standard-cell area (%d cells, %.1f of %.1f um2; limit %.0f%%)%s" \
  $verdict $share $hold_cells $hold_area $cell_area $limit $unclassified]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
