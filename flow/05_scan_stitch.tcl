# Scan stitch: sixteen chains by location
source flow/settings.tcl
set_thread_count $threads
read_db $results/04_global_place.odb
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_flow_sdc
source $platform/setRC.tcl
set_dont_use $place_dont_use

# Scan flops with their placed centres; the SRAMs have no scan pins and stay off the chains
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    lappend flops [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $inst]
}

# Cut the flops into equal bands from north to south. Each chain runs east along the upper half
# of its band and back west along the lower half, so both its ends lie near the west edge.
set flops [lsort -integer -decreasing -index 1 $flops]
set count [llength $flops]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    lappend chains [lmap flop [concat $outward $homeward] {lindex $flop 2}]
    set start $end
}

# Hop by hop: scan_in[i], then each flop's QN into the next SI, the last one's QN to scan_out[i]
file mkdir $results
set listing [open $results/scan_chains.tsv w]
puts $listing "chain\tposition\tflop"
set chain 0
foreach flops $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        puts $listing "$chain\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
    }

    # The RTL ties scan_out low; its tie cell gives way to the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    foreach pin [$tied getITerms] {
        set tie [$pin getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
    $port connect $previous
    incr chain
}
close $listing

set lengths [lmap flops $chains {llength $flops}]
puts "Scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

check_constraints

# scan_en reaches every scan flop and clock gate, so it gets its buffer tree here
repair_design
detailed_placement
global_connect

# Report the scan_en tree level by level
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set levels 0
set widest 0
while {[llength $nets]} {
    incr levels
    set next {}
    foreach net $nets {
        set loads 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            incr loads
            set inst [$pin getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend next [$out getNet] }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
}
puts "scan_en tree: $buffers buffers in $levels levels, at most $widest loads a net"

write_db $results/05_scan_stitch.odb
write_def $results/05_scan_stitch.def
write_verilog $results/05_scan_stitch.v
