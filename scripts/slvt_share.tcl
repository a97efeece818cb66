# Share of SLVT cells among the standard cells of the final layout (run in openroad)

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set limit [expr {100.0 * $max_slvt_share}]

# Fill, decap and tap cells are left out of the count, like the macros.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  puts "FAIL SLVT share: $::env(DEF) has no standard cells"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT %.1f%% of the standard cells (%d of %d; limit %.0f%%)" $verdict $share $slvt $cells $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
