# Sequential equivalence of an RTL block with a mutated copy, register file model included.
# "gates" only writes both as generic gates, for a proof outside the checker.
# tclsh tools/mutant_equivalence.tcl FOLDER TOP equivalent|different|gates ORIGINAL_FILES... -- MUTANT_FILES...
source flow/settings.tcl
lassign $argv folder top expect
set files [lrange $argv 3 end]
set split [lsearch -exact $files --]
if {$expect ni {equivalent different gates} || $split < 1 || $split == [llength $files] - 1} {
    puts stderr "usage: tclsh tools/mutant_equivalence.tcl FOLDER TOP equivalent|different|gates ORIGINAL... -- MUTANT..."
    exit 5
}
set original [lmap file [lrange $files 0 [expr {$split - 1}]] {file normalize $file}]
set mutant [lmap file [lrange $files [expr {$split + 1}] end] {file normalize $file}]

# eqcheck takes no path through a link and no input in its working folder
file delete -force $folder
file mkdir $folder/in
set folder [exec realpath $folder]

# The clock gate stays a library cell, and the register file model is built from registers
set nldm $platform/lib/NLDM
set gate_lib $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set map_libs [list $gate_lib $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]

# Both as generic gates, taken before any optimisation so that nothing of the mutation is lost
proc write_gates {folder name top files} {
    set script [open $folder/$name.tcl w]
    puts $script "read_liberty $::map_libs"
    puts $script "set_memory_limit 8192"
    puts $script "read_rtl -top $top $files"
    puts $script "synthesize -dump blast=$folder/in/$name.gates.v -stop_after blast"
    close $script
    if {[catch {exec gatesyn $folder/$name.tcl > $folder/$name.log 2>@1}]} {
        puts stderr "gates of the $name failed, see $folder/$name.log"
        exit 5
    }
}
write_gates $folder original $top $original
write_gates $folder mutant $top $mutant
if {$expect eq "gates"} {
    exit 0
}

# The original as word-level reference
if {[catch {exec gatesyn ref --top $top --lib $gate_lib --findings $folder/in/original.findings \
        -o $folder/in/original.v {*}$original > $folder/reference.log 2>@1}]} {
    puts stderr "reference of the original failed, see $folder/reference.log"
    exit 5
}

# Both start from one reset and from the same register file contents, whatever they are.
# An x of the original (a read of the word written on the same edge) must match every
# value, so a proof fails if such a read ever reaches an output.
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/original.v', 'in/original.v.boxes'\]"
puts $job "  - \['in/mutant.gates.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['$gate_lib'\]"
puts $job "mode: reset"
puts $job "registers: free"
puts $job "coarse_cells: true"
puts $job "fine_cells: both"
puts $job "clock: \['clk'\]"
puts $job "reset: {rst: 1}"
puts $job "reset_cycles: 4"
puts $job "unset_registers: coupled"
puts $job "golden_x: free"
puts $job "threads: 4"
puts $job "budget_wall_s: 3000"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "trace_vcd: 'difference.vcd'"
close $job

# Exit 0 is equivalent and 1 a difference; anything else (no answer, refused, no run) fails both ways
cd $folder
set code 0
if {[catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1} message options]} {
    set error [dict get $options -errorcode]
    set code [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : 5}]
}
set output [open eqcheck.out]
set lines [lsearch -all -inline -regexp [split [read $output] \n] {Verdict|difference|Found|claim}]
close $output
puts [join $lines \n]
if {($expect eq "equivalent" && $code == 0) || ($expect eq "different" && $code == 1)} {
    puts "$top: $expect as expected (exit $code)"
    exit 0
}
puts stderr "$top: expected $expect, the checker ended with exit $code ($folder/eqcheck.out)"
exit [expr {$code == 0 ? 1 : $code}]
