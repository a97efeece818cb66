# Equivalence of a layout netlist with the RTL: gatesyn writes the reference, eqcheck proves it
# tclsh tools/eqcheck.tcl NETLIST FOLDER RTL...
source flow/settings.tcl
lassign $argv netlist folder
set rtl [lrange $argv 2 end]

# eqcheck takes no path through a link and no input in its working folder
file delete -force $folder
file mkdir $folder/in
set folder [exec realpath $folder]

# Reference without the scan outputs, which the RTL ties low and the layout stitches
set libs [concat [cell_libs L SS] [cell_libs R SS] [cell_libs SL SS] $macro_libs]
exec gatesyn ref --top $design {*}[concat {*}[lmap lib $libs {list --lib $lib}]] --remove-port scan_out \
    {*}[concat {*}[lmap define $rtl_defines {list -D $define}]] \
    --findings $folder/in/reference.findings -o $folder/in/reference.v {*}$rtl 2>@ stderr

# The same port comes off a copy of the netlist: scan_out becomes an inner wire
set source [open $netlist]
set text [read $source]
close $source
if {![regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\s*([,)])} $text {\1\2} text]
    || ![regsub {\n\s*output\s+(\[\d+:0\]\s+)?scan_out;} $text "\n wire \\1scan_out;" text]} {
    error "$netlist has no scan_out port to take off"
}
set copy [open $folder/in/netlist.v w]
puts -nonewline $copy $text
close $copy
file copy $synth_dir/stages $folder/in/stages

# x in the reference may take any value only where the RTL leaves it open
set golden_x free
set findings [open $folder/in/reference.findings]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {rst_n: 0}"
puts $job "reset_cycles: 16"
puts $job "ignored_cells: \['TAPCELL*'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 900"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Exit 0 is the only pass; 1 is a difference, 2 no answer, and a checker that cannot run gives 5
cd $folder
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    puts stderr $message
    exit [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
