# Pinto-GAS flow settings, shared by synthesis and every layout stage

# Tile: what differs between the 12-bin tile and the 16-bin derivative stands in its own file
set tile pinto_gas
if {[info exists ::env(TILE)]} {
    set tile $::env(TILE)
}
source flow/$tile.tcl

# Design and folders
set design pinto_gas
set platform $::env(FLOW_HOME)/platforms/asap7
set synth_dir $build_dir/synth
set synth_netlist $synth_dir/$design.v
set results $build_dir/flow
if {[info exists ::env(FLOW_RESULTS)]} {
    set results $::env(FLOW_RESULTS)
}
set threads 8

# Libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set bin_buffer_master fakeram7_64x256
set bank_master fakeregfile_128x64
set macro_lefs [list $platform/lef/$bin_buffer_master.lef $platform/lef/$bank_master.lef]

# The macros have one typical view, which serves every corner under a 10% derate
set macro_libs [list $platform/lib/NLDM/$bin_buffer_master.lib $platform/lib/NLDM/$bank_master.lib]

# Standard-cell Liberty of one flavour (L, R or SL) at one corner (SS, TT or FF).
# Flops and clock gates come in LVT alone.
proc cell_libs {flavour corner} {
    set folder $::platform/lib/NLDM
    set files [list \
        $folder/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
        $folder/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
        $folder/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
        $folder/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz]
    if {$flavour eq "L"} { lappend files $folder/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib }
    return $files
}

# Corners of the layout; SLVT is read only from placement repair on
set corners {slow fast}
set corner_libs(slow) [concat [cell_libs L SS] [cell_libs R SS] $macro_libs]
set corner_libs(fast) [concat [cell_libs L FF] [cell_libs R FF] $macro_libs]
set repair_libs(slow) [cell_libs SL SS]
set repair_libs(fast) [cell_libs SL FF]
set max_slvt_share 0.28

# Liberty of every layout corner, with SLVT for repair
proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [concat $::corner_libs($corner) $::repair_libs($corner)] {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints. The layout times scan_en against the clock with this input delay (ps).
set flow_sdc constraints/flow.sdc
if {![info exists scan_enable_delay]} {
    set scan_enable_delay 500
}

# A name in the constraints that matches nothing stops the stage
proc read_flow_sdc {} {
    with_output_to_variable messages { read_sdc $::flow_sdc }
    puts -nonewline $messages
    if {[regexp {not found|does nothing} $messages]} {
        error "$::flow_sdc names objects that the design lacks"
    }
}

# So do unconstrained endpoints, unclocked registers, loops and ports without delays
proc check_constraints {} {
    with_output_to_variable findings { check_setup -verbose }
    if {[regexp {Warning: There (is|are) } $findings]} {
        puts $findings
        error "the constraints leave gaps"
    }
}

# Synthesis, LVT first, since the first library sets the units. The xp cells crowd their pins,
# DFFHQx4 has no scan twin, and the scan flops come in at the scan swap.
set synth_libs [concat [cell_libs L SS] [cell_libs R SS] $macro_libs]
if {![info exists extra_dont_use]} {
    set extra_dont_use {}
}
set synth_dont_use [concat {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*} $extra_dont_use]

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set utilization 0.52
set aspect_ratio 5.0
set die_margin 1.08

set macro_halo 2.16

# A column's pin channel takes its four staging groups, about 1,100 um2 of cells at a third of
# its rows, and the 1,000 M4 pins of the two macros that face it
set bin_channel 30.24

# Each gap between banks holds an accumulator, about 630 um2, and stays wide enough for taps
set bank_channel 19.98

# A bank's pin edge keeps this far from the M5 straps, whose vias onto the bank's supply
# stripes would otherwise crowd its pins
set bank_strap_clearance 1.0

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# M1 holds the cell pins and rails, so signals start on M2
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 16
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Power grid. The M8 straps lie in the gaps between M6 pairs, where the M5-to-M8 stacks find
# room for their M6 pads.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.35}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 1.35}
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 3.586}
set m9_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}

# Placement
set place_density 0.60
set place_dont_use [concat {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*} $extra_dont_use]

# Clock tree: an SRAM branch is padded while its pin is more than this far (ps) ahead of the latest
# register at the slow corner, as the placement estimate has it
if {![info exists macro_slow_spread]} {
    set macro_slow_spread 55.0
}

# SRAM clock trunk: macro columns within this span (um) share a node, the trunk's buffer size, and
# whether the farthest group on each side gets a chain of its own from the trunk's root
if {![info exists macro_group_span]} {
    set macro_group_span 100.0
}
if {![info exists macro_trunk_size]} {
    set macro_trunk_size 16f
}
if {![info exists macro_far_chain]} {
    set macro_far_chain 0
}

# Hold buffers, which the dont-use list above bars outside hold repair
if {![info exists hold_cells]} {
    set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}
