# Share of the standard-cell area taken by hold buffers in the final layout (run in openroad)

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set limit 10.0

# A hold buffer is a delay cell (HB*), which only hold repair may use since the flow bars every *xp* cell
# elsewhere, or a buffer that hold repair named hold<number>.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match HB* $name] || ([regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* $name])} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold buffers: $::env(DEF) has no standard cells"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "%s hold buffers %.2f%% of the standard-cell area (%d cells, %.1f of %.1f um2; limit %.0f%%)" \
  $verdict $share $hold_cells $hold_area $cell_area $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
