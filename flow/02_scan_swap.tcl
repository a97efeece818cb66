# Scan swap: every plain flop becomes its scan twin
source flow/settings.tcl
read_db $results/01_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} { lappend flops $inst }
}

# The pins differ, so each flop is rebuilt under its own name rather than swapped in place.
# SE goes to scan_en now, and SI waits for the stitch after placement.
foreach flop $flops {
    set name [$flop getName]
    set twin [$db findMaster [dict get $scan_twins [[$flop getMaster] getName]]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
set swapped [llength $flops]

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "Scan swap: $swapped flops now scan flops, $left plain flops left"
if {$left} {
    error "$left flops have no scan twin"
}

write_db $results/02_scan_swap.odb
write_def $results/02_scan_swap.def
