# A placed compact layout with one fault planted, for the floorplan check to refuse
source flow/settings.tcl
read_db $results/06_place_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set single [$block findInst {g_bin\[4\].u_buffer.memory.macro}]
if {$single eq "NULL"} {
    error "no g_bin\[4\] bin buffer"
}
switch $::env(CASE) {
    turned {
        # The west north single turned to face away from the centre
        $single setPlacementStatus PLACED
        $single setOrient R0
        $single setPlacementStatus FIRM
    }
    stray {
        # Five of its staging group's cells 30 um into the centre section
        set moved 0
        foreach inst [$block getInsts] {
            if {![string match {g_bin\\\[4\\\].u_stage.*} [$inst getName]]} continue
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 30 * $dbu}] $y
            if {[incr moved] == 5} break
        }
        if {$moved != 5} {
            error "found $moved cells of g_bin\[4\].u_stage"
        }
    }
    default {
        error "unknown case $::env(CASE)"
    }
}
write_db $::env(TEST_DIR)/bad.odb
