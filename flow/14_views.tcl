# Hand-off views of one corner: abstract LEF and a Liberty timing model

source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set views build/be/handoff

# One corner alone in the session, so that the model takes no figure from the other
foreach lib [concat $corner_libs($corner) $repair_libs($corner)] {
  read_liberty $lib
}
read_db $results/12_final.odb
read_spef $results/$design.$corner.spef

# The model counts the clock port's driving cell into every arc, so the views are written from a
# copy of the constraints without the driving cells.
set constraints build/be/views_sdc
file mkdir $constraints $views
foreach name {func.sdc ports.sdc} {
  set stream [open constraints/$name]
  set lines [lmap line [split [read $stream] \n] {expr {[string match set_driving_cell* [string trim $line]] ? [continue] : $line}}]
  close $stream
  set stream [open $constraints/$name w]
  puts $stream [join $lines \n]
  close $stream
}
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
