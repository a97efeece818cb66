# Hand-off views of one corner: a Liberty timing model, and at the first corner the abstract LEF.
# The model goes to the model folder beside the hand-off folder, for the port correction.

source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set views $build_dir/be/handoff
if {[info exists ::env(HANDOFF_VIEWS)]} {
  set views $::env(HANDOFF_VIEWS)
}

# One corner alone in the session, so that the model takes no figure from the other
foreach lib [concat $corner_libs($corner) $repair_libs($corner)] {
  read_liberty $lib
}
read_db $results/12_final.odb
read_spef $results/$design.$corner.spef

# The model counts the clock port's driving cell into every arc, so the views are written from a
# copy of the constraints without the driving cells. One model serves both modes, so the copy
# also leaves scan_en free, and the model holds setup and hold arcs at scan_en for shift.
set constraints [file dirname $views]/views_sdc
file mkdir $constraints $views
foreach name {func.sdc ports.sdc} {
  set stream [open constraints/$name]
  set lines [lmap line [split [read $stream] \n] {
    set command [string trim $line]
    expr {[string match set_driving_cell* $command] || [string match {set_case_analysis * scan_en\]} $command] ? [continue] : $line}
  }]
  close $stream
  set stream [open $constraints/$name w]
  puts $stream [join $lines \n]
  close $stream
}
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]

# The writer's model, checked below; the hand-off model is made from it by scripts/model_port_wire.tcl
set model [file dirname $views]/model/${design}_$corner.lib
file mkdir [file dirname $model]
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Abstract. Every layer in use is blocked over the whole die, which for M9 would also cover the
# supply pins that the chip's grid must reach, and names the implant layers too. The block has
# nothing on M9 but those pins, so the abstract keeps the metal below it blocked and M9 open.
if {$corner eq [lindex $corners 0]} {
  set abstract $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set blocked {M1 M2 M3 M4 M5 M6 M7 M8}
  set stream [open $abstract]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set inside 0
  set keep 1
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set inside 1
    } elseif {$inside && $words eq "END"} {
      set inside 0
      set keep 1
    } elseif {$inside && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
      set keep [expr {$layer in $blocked}]
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set stream [open $abstract w]
  puts -nonewline $stream [join $kept \n]
  close $stream
}

# The model's port tables against the timer of this session; a table that the writer got
# optimistic is computed again (the script says why)
source scripts/model_tables.tcl
model_tables_check $model

# scan_en's checks, which the shift mode's hand-off constraints time
set types [lmap table [lsearch -all -inline -index 0 [model_tables::tables [model_tables::read_text $model]] scan_en] {
  lindex $table 1
}]
if {"setup_rising" ni $types || "hold_rising" ni $types} {
  error "$model has no setup or no hold arc at scan_en"
}
