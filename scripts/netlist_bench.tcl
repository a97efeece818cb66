# Shared by the netlist simulations: a copy of the netlist for the kit's cell models, its ports and the file list

source flow/settings.tcl

# The kit's behavioural models exist for RVT alone, so the copy names every flavour's cell by its
# RVT twin, which has the same function. Returns the ports and the count of scan flops.
proc prepare_netlist {netlist folder} {
  global design
  file mkdir $folder
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set text [regsub -all {_ASAP7_75t_(L|SL)\M} $text {_ASAP7_75t_R}]
  set stream [open $folder/netlist.v w]
  puts $stream $text
  close $stream

  # Only the declarations ahead of the first wire are read, since a large netlist defeats a regular
  # expression over the whole module.
  set start [string first "module $design (" $text]
  if {$start < 0} {
    error "$netlist has no module $design"
  }
  set end [string first "\n wire " $text $start]
  if {$end < 0} {
    set end [string first "endmodule" $text $start]
  }
  set body [string range $text $start $end]
  set ports {}
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:0\]\s+)?(\w+)\s*;} $body] {
    set width 1
    if {[regexp {\[(\d+):0\]} $range -> top]} {
      set width [expr {$top + 1}]
    }
    dict set ports $name [dict create direction $direction width $width]
  }
  foreach name {clk scan_en scan_in scan_out} {
    if {![dict exists $ports $name]} {
      error "$netlist has no port $name"
    }
  }
  set flops [llength [regexp -all -inline -line {^\s*SDF\w+\s+\S+\s*\(} $text]]
  if {!$flops} {
    error "$netlist has no scan flop"
  }
  return [list $ports $flops]
}

# A reg for each input, a wire for each output, and the design under test
proc port_declarations {ports} {
  global design
  set lines {}
  set connections {}
  dict for {name port} $ports {
    set range [expr {[dict get $port width] > 1 ? "\[[expr {[dict get $port width] - 1}]:0\] " : ""}]
    if {[dict get $port direction] eq "input"} {
      lappend lines "  reg $range$name = 0;"
    } else {
      lappend lines "  wire $range$name;"
    }
    lappend connections "    .$name\($name\)"
  }
  lappend lines "  $design dut (\n[join $connections ",\n"]\n  );"
  return [join $lines \n]
}

# The netlist copy, the kit's cell models, the SRAM models and the bench
proc write_file_list {folder bench} {
  global platform bin_buffer_master bank_master
  set models $platform/verilog/stdcell
  set stream [open $folder/files.f w]
  puts $stream [file normalize $folder/netlist.v]
  foreach file [lsort [glob $models/asap7sc7p5t_*_RVT_TT_*.v]] {
    puts $stream $file
  }
  puts $stream $models/empty.v
  foreach master [list $bin_buffer_master $bank_master] {
    puts $stream [file normalize models/$master.v]
  }
  puts $stream [file normalize $folder/$bench]
  close $stream
}
