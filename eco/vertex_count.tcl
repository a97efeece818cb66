# Vertex count ECO on the routed database of the 12-bin or 16-bin tile

source flow/settings.tcl
source tools/layout_hooks.tcl
set_thread_count $threads
set started [clock seconds]

read_corner_libraries
read_db $start_dir/12_final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set delta_netlist $build_dir/delta/vertex_count_delta.v
set resynthesized $synth_netlist
file mkdir $results/reports

proc microns {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

# Names as the database holds them, with escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start cells by name, and the registers by their RTL names
set start_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  dict set start_cells [$inst getName] [list $master [$inst getLocation]]
  set plain [string map {\\ {}} [$inst getName]]
  if {[string first \$ $plain] > 0} {
    set register([lindex [split $plain \$] 0]) $inst
  }
}
puts "ECO: start database with [dict size $start_cells] cells"

proc register {name} {
  if {![info exists ::register($name)]} {
    error "the start database has no register $name"
  }
  return $::register($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Parasitics of the routed start, so that the clock and timing of the old nets are as signed off
foreach corner $corners {
  read_spef -corner $corner $start_dir/$design.$corner.spef
}

# Fill gives way to the new cells and comes back at the end
remove_fillers
global_route -start_incremental

# The added logic, synthesized alone: ports, wires and cells
set text [read [open $delta_netlist]]
set ports {}
foreach {match direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  dict set ports $name $direction
}
set cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
  if {$master in {module input output wire assign}} continue
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  lappend cells [list $master [string trimleft $name \\] $connections]
}
if {[regexp {\n\s*assign\s} $text]} {
  error "$delta_netlist has assignments, which the insertion does not handle"
}
puts "ECO: [llength $cells] cells in the added logic"

# Register names of the resynthesized netlist, so that each new register pairs with its RTL twin
set synthesized {}
foreach {match unit bit suffix} [regexp -all -inline {\\(u_ingress|u_apply)\.(\S+?)\$(\S+)} [read [open $resynthesized]]] {
  dict set synthesized $bit [list $unit "$unit.$bit\$$suffix"]
}

# Ports of the added logic onto the nets of the tile. Each register input takes the register's QN
# net, which carries the inverted value, as the added logic expects.
proc qn_net {name} {
  return [[[register $name] findITerm QN] getNet]
}
set port_nets {}
for {set bit 0} {$bit < 17} {incr bit} {
  dict set port_nets "head_data_n\[$bit\]" [qn_net "u_ingress.head_data\[[expr {128 + $bit}]\]"]
}
foreach {port name} {
  head_valid_n u_ingress.head_valid head_cfg_n u_ingress.head_cfg stop_n u_manager.stop
  pass_open_n u_ingress.pass_open pass_end_n u_control.pass_end rst_ingress_n u_control.rst_ingress
  rst_apply_n u_control.rst_apply word_arrived_n u_apply.word_arrived selecting_n u_apply.selecting
  select_final_n u_apply.select_final
} {
  dict set port_nets $port [qn_net $name]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set port_nets "vertex_n\[$bit\]" [qn_net "u_apply.vertex\[$bit\]"]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set port_nets "select_word_n\[$bit\]" [qn_net "u_apply.select_word\[$bit\]"]
  dict set port_nets "apply_read_word_n\[$bit\]" [qn_net "u_apply.apply_read_word\[$bit\]"]
}

# The mask goes behind the rank register, which keeps the adder's path as it was. The register's
# QN net keeps the register and its scan path; the beat registers' logic that read it moves to the
# mask's output. Repair has put buffers and inverter pairs on some of these nets, and the scan
# path can pass through one that also drives beat logic: such a cell keeps the scan path, and a
# copy of it on the masked net takes over its other loads.
proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}
proc reaches_scan {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    set reader [$iterm getInst]
    if {[buffer_like $reader] && [reaches_scan [[output_iterm $reader] getNet]]} {
      return 1
    }
  }
  return 0
}
proc reaches_logic {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set reader [$iterm getInst]
    if {![buffer_like $reader] || [reaches_logic [[output_iterm $reader] getNet]]} {
      return 1
    }
  }
  return 0
}
set split_cells {}
proc move_readers {old new} {
  set moved 0
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set reader [$iterm getInst]
    if {[buffer_like $reader] && [reaches_scan [[output_iterm $reader] getNet]]} {
      set output [[output_iterm $reader] getNet]
      if {![reaches_logic $output]} continue
      set copy [odb::dbInst_create $::block [$reader getMaster] "eco_vc_split_[llength $::split_cells]"]
      set copy_net [odb::dbNet_create $::block "eco_vc_split_[llength $::split_cells]"]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $new
      [output_iterm $copy] connect $copy_net
      lappend ::split_cells $copy $reader
      move_readers $output $copy_net
      dict set ::touched_nets [$output getName] $output
      incr moved
      continue
    }
    $iterm disconnect
    $iterm connect $new
    incr moved
  }
  return $moved
}
set touched_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
  set rank_net [qn_net "u_apply.rank\[$bit\]"]
  dict set port_nets "rank_n\[$bit\]" $rank_net
  set masked [odb::dbNet_create $block "eco_vc_rank_sent_n_$bit"]
  if {![move_readers $rank_net $masked]} {
    error "nothing reads the rank register's bit $bit apart from scan"
  }
  dict set port_nets "rank_sent_n\[$bit\]" $masked
  dict set touched_nets [$rank_net getName] $rank_net
}
puts "ECO: [expr {[llength $split_cells] / 2}] buffers of the rank registers' scan paths copied for the beat logic"

# Each clock source gets a new leaf buffer of its own, beside the leaf that drives the source's
# registers, so that no existing leaf gains load: the ingress on the free clock, apply under apply_gate
proc new_leaf {sample name} {
  set leaf [[[register $sample] findITerm CLK] getNet]
  set driver {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "the clock leaf of $sample is not driven by a buffer"
  }
  set parent [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $::block [$driver getMaster] "eco_vc_clkbuf_$name"]
  set net [odb::dbNet_create $::block "eco_vc_clk_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  puts "ECO: leaf buffer [$buffer getName] ([[$driver getMaster] getName]) on [$parent getName], beside [$driver getName]"
  return [list $buffer $net $parent]
}
lassign [new_leaf "u_ingress.head_data\[136\]" ingress] ingress_buffer ingress_clock ingress_parent
lassign [new_leaf "u_apply.select_word\[0\]" apply] apply_buffer apply_clock apply_parent
dict set port_nets clk $ingress_clock
dict set port_nets apply_clk $apply_clock
dict set touched_nets [$ingress_parent getName] $ingress_parent
dict set touched_nets [$apply_parent getName] $apply_parent

# Cells: registers become scan flops under their RTL names, the rest keep the added logic's names
array set scan_twin $scan_twins
set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
set new_flops {}
foreach cell $cells {
  lassign $cell master name connections
  if {[info exists scan_twin($master)]} {
    set bit [lindex [split $name \$] 0]
    if {![dict exists $synthesized $bit]} {
      error "the resynthesized netlist has no register $bit"
    }
    lassign [dict get $synthesized $bit] unit full_name
    set inst [odb::dbInst_create $block [$db findMaster $scan_twin($master)] [db_name $full_name]]
    lappend new_flops $inst $unit
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_vc[string trim $name _]"]
  }
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  dict for {pin net} $connections {
    if {[dict exists $port_nets $net]} {
      set target [dict get $port_nets $net]
    } elseif {[regexp {^_(\d+)_$} $net -> number]} {
      set target [$block findNet "eco_vc_net_$number"]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block "eco_vc_net_$number"]
      }
    } else {
      error "$name.$pin names $net, which is neither a port of the added logic nor one of its wires"
    }
    [$inst findITerm $pin] connect $target
  }
  lappend new_cells $inst
}
lappend new_cells $ingress_buffer $apply_buffer
foreach {copy original} $split_cells {
  lappend new_cells $copy
}
puts "ECO: [llength $new_cells] cells created, [expr {[llength $new_flops] / 2}] of them registers"

# Places: the registers of each source together near the registers that feed them, the logic at
# the centre of what it connects, and the leaf buffers at the centre of their registers
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set anchors(u_ingress) [centre_of [lmap bit {128 132 136 140 144} {register "u_ingress.head_data\[$bit\]"}]]
set anchors(u_apply) [centre_of [list [register "u_apply.select_word\[0\]"] [register "u_apply.vertex\[0\]"] \
  [register "u_apply.word_arrived"] [register "u_apply.rank\[0\]"]]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {inst unit} $new_flops {
  set at($inst) $anchors($unit)
}
foreach {copy original} $split_cells {
  set at($copy) [inst_centre $original]
}
proc place_at {inst point} {
  lassign $point x y
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation [expr {$x - $x % $::site_width}] [expr {$y - $y % $::row_height}]
  $inst setPlacementStatus PLACED
}
set logic {}
foreach inst $new_cells {
  if {[info exists at($inst)] || $inst in [list $ingress_buffer $apply_buffer]} continue
  lappend logic $inst
  set at($inst) $anchors(u_apply)
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $logic {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[info exists at($neighbour)]} {
          lassign $at($neighbour) nx ny
        } else {
          lassign [inst_centre $neighbour] nx ny
        }
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
    if {$count} {
      set at($inst) [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach {inst unit} $new_flops {
  place_at $inst $at($inst)
}
foreach inst $logic {
  place_at $inst $at($inst)
}
foreach {copy original} $split_cells {
  place_at $copy $at($copy)
}
foreach {buffer unit} [list $ingress_buffer u_ingress $apply_buffer u_apply] {
  place_at $buffer $anchors($unit)
}

# Only the new cells move in legalization
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
set far 0.0
foreach inst $new_cells {
  if {![info exists at($inst)]} continue
  lassign $at($inst) ax ay
  lassign [inst_centre $inst] x y
  set far [expr {max($far, [microns [expr {abs($x - $ax) + abs($y - $ay)}]])}]
}
puts [format "ECO: new cells legalized, at most %.1f um from their targets" $far]

# Leaf buffers at the centre of their registers, once these are placed
foreach {buffer net} [list $ingress_buffer $ingress_clock $apply_buffer $apply_clock] {
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  place_at $buffer [centre_of $sinks]
}
legalize

# Scan: each new register joins a chain, the shortest first, so that the chains stay within one flop
# of each other. It goes ahead of the chain's flop nearest to it, taking that flop's SI net and
# giving it its own QN. The SI net is mostly a register's functional QN net, so a buffer beside the
# chain's flop takes the new hop's long wire off it.
set chain_of {}
set listing [open $start_dir/scan_chains.tsv]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line \t] chain position flop
  dict lappend chain_of $chain [$block findInst [db_name $flop]]
}
close $listing
set lengths {}
dict for {chain flops} $chain_of {
  if {"NULL" in $flops} {
    error "chain $chain names a flop that the start database lacks"
  }
  dict set lengths $chain [llength $flops]
}
set stitched {}
foreach {flop unit} $new_flops {
  lassign [inst_centre $flop] fx fy
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set best {}
  set best_distance {}
  dict for {chain flops} $chain_of {
    if {[dict get $lengths $chain] != $shortest} continue
    foreach member $flops {
      lassign [inst_centre $member] mx my
      set distance [expr {abs($mx - $fx) + abs($my - $fy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $chain $member]
        set best_distance $distance
      }
    }
  }
  lassign $best chain next
  set si [$next findITerm SI]
  set previous [$si getNet]
  set hop [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_vc_scan_buffer_[llength $stitched]"]
  set hop_net [odb::dbNet_create $block "eco_vc_scan_[llength $stitched]"]
  [$hop findITerm A] connect $previous
  [$hop findITerm Y] connect $hop_net
  place_at $hop [inst_centre $next]
  lappend new_cells $hop
  [$flop findITerm SI] connect $hop_net
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  $si disconnect
  set own [[$flop findITerm QN] getNet]
  $si connect $own
  dict set lengths $chain [expr {[dict get $lengths $chain] + 1}]
  dict set touched_nets [$previous getName] $previous
  lappend stitched [list $chain [string map {\\ {}} [$flop getName]] [string map {\\ {}} [$next getName]] \
    [format %.1f [microns $best_distance]]]
}
legalize
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
puts "ECO: chains of $shortest to $longest flops"
if {$longest - $shortest > 1} {
  error "the chains differ by more than one flop"
}
set stream [open $results/reports/eco_scan.tsv w]
puts $stream "chain\tflop\tahead_of\tdistance_um"
foreach row $stitched {
  puts $stream [join $row \t]
}
close $stream

# Each leaf buffer is sized, and hung on its parent net or the one above it, so that its registers'
# mean arrival comes nearest the mean of all registers at the slow corner. New wires have no
# parasitics yet, and the rest carry the start's. In the mended 12-bin layout the ingress leaf on its
# parent came out 22 ps after the register mean once routed, the tile's latest registers.
set_propagated_clock [all_clocks]
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set registers [get_pins -hierarchical */CLK -filter "is_register_clock == 1"]
set register_mean [mean_arrival $registers]
set clock_sizes [lmap size {2 3 4 6f 8 12} {string cat BUFx${size}_ASAP7_75t_ $clock_flavour}]
foreach {buffer net} [list $ingress_buffer $ingress_clock $apply_buffer $apply_clock] {
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set pins [lmap inst $sinks {get_pins "[$inst getName]/CLK"}]
  set input [$buffer findITerm A]
  set parents [list [$input getNet]]
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend parents [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set best {}
  foreach parent $parents {
    $input disconnect
    $input connect $parent
    foreach size $clock_sizes {
      $buffer swapMaster [$db findMaster $size]
      set mean [mean_arrival $pins]
      puts [format "ECO: %s as %s on %s, its %d registers at %.1f ps, all registers at %.1f ps" [$buffer getName] $size \
        [$parent getName] [llength $pins] $mean $register_mean]
      if {$best eq "" || abs($mean - $register_mean) < [lindex $best 2]} {
        set best [list $size $parent [expr {abs($mean - $register_mean)}]]
      }
    }
  }
  lassign $best size parent
  $input disconnect
  $input connect $parent
  $buffer swapMaster [$db findMaster $size]
  if {$parent ne [lindex $parents 0]} {
    dict unset touched_nets [[lindex $parents 0] getName]
    dict set touched_nets [$parent getName] $parent
  }
  puts "ECO: [$buffer getName] as $size on [$parent getName]"
}
legalize

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Nets whose pins were added or moved, and those of the cells beside the new ones, whose pin
# access the new cells can change
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set row_cells {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  dict lappend row_cells [[$inst getBBox] yMin] $inst
}
set neighbours {}
foreach inst $new_cells {
  set box [$inst getBBox]
  set reach [expr {2 * $site_width}]
  if {![dict exists $row_cells [$box yMin]]} continue
  foreach other [dict get $row_cells [$box yMin]] {
    if {[dict exists $neighbours [$other getName]]} continue
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin]} continue
    if {[$obox xMax] + $reach < [$box xMin] || [$obox xMin] > [$box xMax] + $reach} continue
    dict set neighbours [$other getName] $other
  }
}
set neighbour_nets {}
dict for {name other} $neighbours {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
      dict set neighbour_nets [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched_nets] nets touched, [dict size $neighbour_nets] more beside the new cells"

write_db $results/15_eco_placed.odb
write_def $results/15_eco_placed.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/$design.placed.v
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  exit
}

# Clock before routing: the project's skew and insertion check on the placed netlist, with the
# start's parasitics for the old wires and none yet for the new ones. Over 80 ps of skew or 350 ps
# of insertion at either corner stops the stage.
set clock_folder $results/reports/clock_placed
file delete -force $clock_folder
file mkdir $clock_folder
set sessions {}
foreach mode {func shift} {
  foreach corner $corners {
    lappend sessions [exec env MODE=$mode CORNER=$corner NETLIST=$results/$design.placed.v \
      SPEF_PREFIX=$start_dir/$design OUT=$clock_folder/clock_${mode}_$corner.tsv \
      sta -no_splash -exit scripts/clock_network.tcl > $clock_folder/clock_${mode}_$corner.log 2>@1 &]
  }
}
proc running {pid} {
  if {[catch {open /proc/$pid/stat} stream]} {
    return 0
  }
  set state [lindex [split [read $stream]] 2]
  close $stream
  return [expr {$state ne "Z"}]
}
foreach session $sessions {
  while {[running $session]} {
    after 2000
  }
}
if {[catch {exec tclsh scripts/clock_skew.tcl $clock_folder} report]} {
  puts $report
  error "the clock before routing is outside its limits"
}
puts $report

# Setup, hold and slew of the touched paths. Start cells keep their masters and places, so repair
# can only add cells and size new ones.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set frozen {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}

proc report_misses {title} {
  puts [format "ECO: %s, setup %d ends (worst %.1f ps), hold %d ends (worst %.1f ps), slew %d pins" $title \
    [sta::endpoint_violation_count max] [worst_slack -max] \
    [sta::endpoint_violation_count min] [worst_slack -min] \
    [sta::max_slew_violation_count]]
  return [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] + [sta::max_slew_violation_count]}]
}

# Cells and nets that the edits touched, for the router
proc touched_by_edits {} {
  set nets $::touched_nets
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      if {[dict get $::start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Nets that no edit touched are held, so that repair reaches only the touched paths
proc repair {} {
  set open [touched_by_edits]
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $open [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_last_gasp \
    {*}$::eco_repair_options
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 5 {*}$::eco_repair_options
  set_dont_use $::place_dont_use
  foreach net $held {
    $net setDoNotTouch 0
  }
  legalize
}

report_misses "placed"
repair
report_misses "repaired"

# Routing of the touched nets. Should the router find a pin without access, the nets of the cells
# beside the new ones are routed again as well, since a new cell can change their pin access.
proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
}
proc route_touched {round} {
  set nets [touched_by_edits]
  destroy_wires $nets
  puts "ECO: routing round $round, [dict size $nets] nets routed again"
  global_route -end_incremental
  if {[catch {detailed_route -output_drc $::results/reports/eco_route_$round.rpt -droute_end_iter 64 -or_seed 1 -verbose 1} message]} {
    puts "ECO: the router stopped ($message); the nets beside the new cells are routed again too"
    set nets [dict merge $nets $::neighbour_nets]
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
    detailed_route -output_drc $::results/reports/eco_route_$round.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  }
  return $nets
}
set rerouted [route_touched 1]

# Extracted timing; a miss that is left gets one more round of repair and routing
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
extract_for_timing $results/15_eco_routed.spef
if {[report_misses "routed"]} {
  global_route -start_incremental
  repair
  set rerouted [dict merge $rerouted [route_touched 2]]
  extract_for_timing $results/15_eco_routed.spef
  report_misses "routed again"
}
check_placement

# What the ECO changed, by the start's names
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne $location} { incr moved }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $rerouted] nets routed again"

# Fill, then the final stage as for a full layout
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
foreach inst $frozen {
  $inst setDoNotTouch 0
}
write_db $results/11_fill.odb
puts "ECO: stage took [expr {[clock seconds] - $started}] s"
