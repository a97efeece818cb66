# For each tile named on the command line, the tiles whose build it starts a make of: its start tile
# (an ECO) and the tile whose views it is compared with (a drop-in). One "tile:needed" word each.
foreach tile $argv {
    set reader [interp create]
    $reader eval [list source flow/$tile.tcl]
    foreach name {start_tile view_reference} {
        if {[$reader eval [list info exists $name]]} {
            puts "$tile:[$reader eval [list set $name]]"
        }
    }
    interp delete $reader
}
